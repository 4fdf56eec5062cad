# ----------------------------------------------------------------------------
# cts_post.tcl  clk_cfg balance, port budgets and repair after CTS
# ----------------------------------------------------------------------------

# ============================================================================
# Constraints with the built tree
# ============================================================================

# The port budgets count from the mean register clock arrival, which exists
# only now, so the SDC is read again, after the wire estimate, since the
# reference register of the budgets is chosen when the SDC is read.
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUXIN_SDC)

# ============================================================================
# clk_cfg balance
# ============================================================================

# Every clk_cfg register is near the pins, so its tree is about 290 ps
# shorter than clk_core's. Buffers are added at the clk_cfg pin until the
# mean late arrivals agree within half a buffer, because every path between
# the two clocks is timed with both arrivals.
#
# On the routed, extracted database of run r12, clk_cfg arrived 3.5 ps
# earlier against clk_core than the calibrated estimate (wire_rc.tcl) gives,
# so the balance aims clk_cfg that much late.
set estimate_offset -3.5
proc mean_arrival {clock} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set total [expr {$total + [$path arrival]}]
        incr count
    }
    return [expr {$total / $count * 1e12}]
}

set delay_cell   BUFx4f_ASAP7_75t_SL
set delay_count  0
set difference [expr {[mean_arrival clk_core] - [mean_arrival clk_cfg] - $estimate_offset}]
while {$difference > 12.5 && $delay_count < 40} {
    for {set step [expr {max(1, int($difference / 25.0))}]} {$step > 0} {incr step -1} {
        set pin_net [[[ord::get_db_block] findBTerm clk_cfg] getNet]
        insert_buffer -buffer_cell $delay_cell -net [get_nets [$pin_net getName]] \
            -location {8.0 4.0} -buffer_name clkdelay_clk_cfg_$delay_count
        incr delay_count
    }
    estimate_parasitics -placement
    set difference [expr {[mean_arrival clk_core] - [mean_arrival clk_cfg] - $estimate_offset}]
}
puts [format "CTS: %d delay buffers on clk_cfg; its estimated mean arrival is %.1f ps after clk_core's" \
          $delay_count [expr {-($difference + $estimate_offset)}]]

# ============================================================================
# Scan chains and scan enable
# ============================================================================

# The chains were stitched at global placement, before the clock gates were
# copied, so neighbours in a chain hung on different leaf drivers and needed
# hold buffers. They are stitched again along the leaves, and scan_en gets a
# buffer tree of its own by region, which the clock-gate copies share with
# the scan flops around them.
source [file join [file dirname [info script]] scan_restitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
estimate_parasitics -placement

# ============================================================================
# Electrical repair
# ============================================================================

# The clock-gate copies of cts_pre.tcl join the enable nets of their
# originals, which the placement repair had buffered for one gate each, so
# those nets are repaired here, before timing repair. Clock nets are left
# alone. Nets of over 64 loads are split (LLR-unit inputs of 106 loads were
# 0.54 ns against the 0.32 ns slew limit once routed on run r11); the limit
# is the flow's own and is not in the sign-off constraints.
set_max_fanout 64 [current_design]
repair_design_helper

# ============================================================================
# Timing repair
# ============================================================================

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
