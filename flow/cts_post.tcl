# ----------------------------------------------------------------------------
# cts_post.tcl  clk_cfg balance, port budgets and repair after CTS
# ----------------------------------------------------------------------------

# ============================================================================
# Constraints with the built tree
# ============================================================================

# The port budgets count from the mean register clock arrival, which exists
# only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FUXIN_SDC)
estimate_parasitics -placement

# ============================================================================
# clk_cfg balance
# ============================================================================

# Every clk_cfg register is near the pins, so its tree is about 290 ps
# shorter than clk_core's. Buffers are added at the clk_cfg pin until the
# mean late arrivals agree within half a buffer, because every path between
# the two clocks is timed with both arrivals.
#
# The estimate overstates clk_core's long tree more than clk_cfg's short
# one. On run r11, with the M6 estimate on its tree-stage database, clk_core
# came out 29.2 ps and clk_cfg 7.9 ps above their routed, extracted means at
# SS, so clk_cfg is balanced to arrive that 21.3 ps earlier in the estimate.
# (r11 balanced to the M5 estimate with no offset, and its routed clk_cfg
# arrived 48.9 ps after clk_core, against the limit of 30.)
set estimate_offset 21.3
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
# Electrical repair
# ============================================================================

# The clock-gate copies of cts_pre.tcl join the enable and test enable nets
# of their originals, which the placement repair had buffered for one gate
# each. Left so, 1,940 test-enable pins of the copies were over the slew
# limit on the routed database of run r10. The copies' nets are repaired
# here, before timing repair; clock nets are left alone.
#
# Two nets of over 80 loads (a clock gate's copies' test enables, 83 loads,
# and LLR-unit inputs, 106) passed this repair at the placement estimate and
# were 0.54 ns against the 0.32 ns slew limit once routed on run r11. The
# repair splits every net of more than 64 loads; the limit is the flow's
# own and is not in the sign-off constraints. 169 nets had that many loads
# on r11's tree-stage database.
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
