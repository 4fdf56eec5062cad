# ----------------------------------------------------------------------------
# cts_pre.tcl  Clock wire model and SRAM clock pins before CTS
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and M6, so it is estimated with the M5 figures.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off here and joined to
# the register tree after it is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    dict set ::sram_clock_nets [$inst getName] [$net getName]
    $pin disconnect
}
puts "CTS: [dict size $::sram_clock_nets] SRAM clock pins held back"
