# ----------------------------------------------------------------------------
# outline.tcl  Frozen die and core outline
# ----------------------------------------------------------------------------

# The outline was fixed at the RTL freeze: 54% utilization of the frozen
# netlist's cells (27,590.9 um2) and macros (9,831.4 um2) at an aspect of 1.5,
# on the site and row grid, with a 2.16 um ring around the core. It is given
# as numbers, so that a new synthesis moves neither the die, the macros nor
# the pins. The derivation is in the plan's floorplan section.
set ::env(CORE_AREA) "2.160 2.160 217.080 324.540"
set ::env(DIE_AREA)  "0.000 0.000 219.240 326.700"

puts "Outline: die 219.240 x 326.700 um, core 214.920 x 322.380 um"
