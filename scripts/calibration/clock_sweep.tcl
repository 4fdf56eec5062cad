# ----------------------------------------------------------------------------
# clock_sweep.tcl  clk_core arrival against clock wire RC
# ----------------------------------------------------------------------------

# SS libraries
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [lsort [glob $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*.lib*]] { read_liberty $library }
foreach macro {fakeram_256x128 fakeram_256x64} { read_liberty $library_dir/$macro.lib }

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/fuxin_sd_func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

proc arrivals {clock} {
    sta::worst_slack_cmd max
    set values {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path ne "NULL"} { lappend values [expr {[$path arrival] * 1e12}] }
    }
    return [format "mean %6.1f max %6.1f min %6.1f" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
}

# Sweep
foreach setting $::env(SETTINGS) {
    lassign $setting resistance capacitance
    if {$resistance eq "M6" || $resistance eq "M5"} {
        set_wire_rc -clock -layer $resistance
    } else {
        set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    }
    estimate_parasitics -placement
    puts [format "clock %-22s clk_core %s  clk_cfg %s" $setting [arrivals clk_core] [arrivals clk_cfg]]
    flush stdout
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    puts [format "clock %-22s clk_core %s  clk_cfg %s" SPEF [arrivals clk_core] [arrivals clk_cfg]]
}
