# ----------------------------------------------------------------------------
# check_clocks.tcl  Clock insertion, skew and balance at SS
# ----------------------------------------------------------------------------

set insertion_limit 350.0
set skew_limit      80.0
set balance_limit   30.0
set clocks          {clk_core clk_cfg}
set failures        0

proc result {name ok detail} {
    puts [format "%-24s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

# ============================================================================
# Design, SS libraries and constraints
# ============================================================================

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [lsort [glob -nocomplain $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib*]]
if {[llength $libraries] != 15} { error "expected 15 SS cell libraries in $library_dir, found [llength $libraries]" }
foreach library $libraries { read_liberty $library }
foreach macro {fakeram_256x128 fakeram_256x64} { read_liberty $library_dir/$macro.lib }

read_db $::env(CHECK_DB)

# The SDC derates late arrivals by 5%.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/fuxin_sd_func.sdc"}]
set_propagated_clock [all_clocks]

# Without SPEF the wires are estimated from placement, with clock wires on M5
# as the tree builder saw them.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "from $::env(CHECK_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts [format "%-24s %-4s %s" "corner" "" "SS libraries, parasitics $parasitics"]

# ============================================================================
# Sink latencies
# ============================================================================

# Every edge-triggered register and every SRAM clock pin is a sink. Clock
# gates are not.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] { dict set sinks [get_full_name $pin] $pin }
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [sta::find_pin "[$inst getName]/clk"]
    if {$pin eq "NULL"} { error "no clk pin on [$inst getName]" }
    dict set sinks [get_full_name $pin] $pin
}

set latency {}
set early_latency {}
set srams {}
set unclocked {}
dict for {name pin} $sinks {
    set clock_names [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clock_names] != 1 || [lindex $clock_names 0] ni $clocks} {
        lappend unclocked "$name ($clock_names)"
        continue
    }
    set clock [lindex $clock_names 0]
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
        lappend unclocked "$name (no arrival)"
        continue
    }
    dict lappend latency $clock [expr {[$late arrival] * 1e12}]
    dict lappend early_latency $clock [expr {[$early arrival] * 1e12}]
    if {[string match */clk $name]} { dict incr srams $clock }
}
result "sinks" [expr {[llength $unclocked] == 0}] \
    [string trim "[dict size $sinks] register and SRAM clock pins, [llength $unclocked] without one of $clocks [lrange $unclocked 0 2]"]

# ============================================================================
# Insertion, skew and balance
# ============================================================================

# Insertion, skew and balance are judged on late arrivals. The spread from
# the earliest early arrival, which adds the derate, is reported beside.
set mean {}
foreach clock $clocks {
    if {![dict exists $latency $clock]} {
        result "$clock insertion" 0 "no sinks"
        continue
    }
    set values [dict get $latency $clock]
    set latest   [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    dict set mean $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set count "[llength $values] sinks, [expr {[dict exists $srams $clock] ? [dict get $srams $clock] : 0}] SRAMs"
    result "$clock insertion" [expr {$latest <= $insertion_limit}] \
        [format "max %.1f ps, min %.1f, mean %.1f (%s, limit %.0f)" $latest $earliest [dict get $mean $clock] $count $insertion_limit]
    set spread [expr {$latest - [tcl::mathfunc::min {*}[dict get $early_latency $clock]]}]
    result "$clock skew" [expr {$latest - $earliest <= $skew_limit}] \
        [format "%.1f ps between late arrivals (limit %.0f), %.1f from the earliest early arrival" \
             [expr {$latest - $earliest}] $skew_limit $spread]
}

if {[dict size $mean] == 2} {
    set difference [expr {[dict get $mean clk_cfg] - [dict get $mean clk_core]}]
    result "clk_cfg to clk_core" [expr {abs($difference) <= $balance_limit}] \
        [format "mean insertion differs by %+.1f ps (limit %.0f)" $difference $balance_limit]
} else {
    result "clk_cfg to clk_core" 0 "a clock has no sinks"
}

puts "check_clocks: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures > 0}]
