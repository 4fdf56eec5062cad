# ----------------------------------------------------------------------------
# endpoint_slacks.tcl  Endpoint slacks and clock arrivals to CSV
# ----------------------------------------------------------------------------

set corner $::env(CORNER)
set out    $::env(OUT)

# One corner's libraries per session
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach library [lsort [glob -nocomplain $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${corner}_nldm_*.lib*]] {
    if {![string match *250407* $library]} { lappend libraries $library }
}
if {[llength $libraries] != 15} { error "expected 15 $corner cell libraries, found [llength $libraries]" }
foreach library $libraries { read_liberty $library }
foreach macro {fakeram_256x128 fakeram_256x64} { read_liberty $library_dir/$macro.lib }

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/fuxin_sd_func.sdc
set_propagated_clock [all_clocks]

# Parasitics
set start [clock seconds]
if {$::env(PARASITICS) eq "estimate"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M6
    if {[info exists ::env(SIGNAL_RC)]} {
        lassign $::env(SIGNAL_RC) resistance capacitance
        set_wire_rc -signal -resistance $resistance -capacitance $capacitance
    }
    if {[info exists ::env(CLOCK_RC)]} {
        lassign $::env(CLOCK_RC) resistance capacitance
        set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    }
    if {[info exists ::env(EST_SPEF)]} {
        estimate_parasitics -placement -spef_file $::env(EST_SPEF)
    } else {
        estimate_parasitics -placement
    }
} else {
    read_spef $::env(PARASITICS)
}
puts "parasitics: [expr {[clock seconds] - $start}] s"

# Every timing endpoint
set start [clock seconds]
sta::worst_slack_cmd max
set endpoints [sta::endpoints]

set file [open $out w]
puts $file "endpoint,kind,setup,hold"
foreach pin $endpoints {
    set name [get_full_name $pin]
    set kind [expr {[string match */SI $name] ? "SI" : ([string match */SE $name] ? "SE" : "data")}]
    puts $file "$name,$kind,[get_property $pin slack_max],[get_property $pin slack_min]"
}
close $file
puts "slacks: [llength $endpoints] endpoints, [expr {[clock seconds] - $start}] s"

# clk_core arrival at register clock pins
set file [open [file rootname $out]_clock.csv w]
puts $file "pin,late,early"
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} continue
    puts $file "[get_full_name $pin],[expr {[$late arrival] * 1e12}],[expr {[$early arrival] * 1e12}]"
}
close $file
puts "done"
