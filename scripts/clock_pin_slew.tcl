# ----------------------------------------------------------------------------
# clock_pin_slew.tcl  Register clock pins above a slew, with their drivers
# ----------------------------------------------------------------------------

# A report, not a check: it lists every register clock pin whose rising
# slew at one corner exceeds SLEW_REPORT_PS, with the net, its driver and
# the net's pin count, for finding the nets that sign-off's clock-pin slew
# rule (60 ps at TT on ASAP7) would fail. It reads one corner's libraries,
# the database and an extraction of it, then the functional constraints.
#
#   SLEW_DB=build/flow/final.odb SLEW_SPEF=build/views/fuxin_sd_tt.spef SLEW_CORNER=TT \
#   SLEW_REPORT_PS=55 openroad -no_init -no_splash -exit scripts/clock_pin_slew.tcl

set corner  [expr {[info exists ::env(SLEW_CORNER)] ? $::env(SLEW_CORNER) : "TT"}]
set above   [expr {[info exists ::env(SLEW_REPORT_PS)] ? $::env(SLEW_REPORT_PS) : 55}]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
        set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2{11120,20122,20123}.lib*]
        if {[llength $found] != 1} { error "expected one $group $vt $corner library, found [llength $found]" }
        read_liberty [lindex $found 0]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64} { read_liberty $library_dir/$macro.lib }
foreach name {SLEW_DB SLEW_SPEF} {
    if {![file readable $::env($name)]} { error "$name: no file $::env($name)" }
}
read_db $::env(SLEW_DB)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/fuxin_sd_func_mode.sdc

set rows {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew]} { error "no slew at [get_full_name $pin]" }
    if {$slew > $above} { lappend rows [list $slew [get_full_name $pin]] }
}
puts "clock pins above $above ps at $corner: [llength $rows]"
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row slew name
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    puts [format "%7.2f %-70s net %s driver %s (%s), %d pins" $slew $name [get_full_name $net] \
              [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] \
              [llength [get_pins -of_objects $net]]]
}
