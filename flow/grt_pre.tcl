# ----------------------------------------------------------------------------
# grt_pre.tcl  Hold on port-fed endpoints before global routing
# ----------------------------------------------------------------------------

# The hold repair of the clock-tree stage stops on endpoints that a port
# feeds straight (RSZ-0064), such as the first flop of each scan chain. Each
# such endpoint gets delay buffers in front of its pin, round by round, until
# no hold slack is below the target at either corner. Port-fed endpoints are
# held to 15 ps: on run r10 one of them (scan_in[0] into the first register
# of a clk_cfg chain) ended 36.5 ps short at SS after extraction, where the
# placement estimate had left it 17 ps short after eight rounds of one buffer.
# A round now puts one buffer for each 10 ps missing, up to four.
set ::clock_tree_built 1
read_sdc $::env(FUXIN_SDC)
estimate_parasitics -placement

set delay_cell  BUFx2_ASAP7_75t_R
set port_target 15.0
set inserted    0

proc fed_by_port {path} {
    set start [get_property $path startpoint]
    return [expr {[llength [get_ports -quiet [get_full_name $start]]] > 0}]
}

for {set round 0} {$round < 12} {incr round} {
    set wanted {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $port_target] {
        set slack [get_property $path slack]
        set target [expr {[fed_by_port $path] ? $port_target : 0.0}]
        if {$slack >= $target} continue
        set count [expr {min(4, max(1, int(ceil(($target - $slack) / 10.0))))}]
        lappend wanted [list [get_property $path endpoint] $count]
    }
    if {[llength $wanted] == 0} { break }
    puts "Hold round $round: [llength $wanted] endpoints below target"

    # Output ports are located by their pin shapes.
    set skipped {}
    foreach item $wanted {
        lassign $item pin count
        set object [sta::sta_to_db_pin $pin]
        if {$object eq "NULL"} { set object [[ord::get_db_block] findBTerm [get_full_name $pin]] }
        if {$object eq "NULL"} {
            lappend skipped [get_full_name $pin]
            continue
        }
        set box [$object getBBox]
        set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        for {set copy 0} {$copy < $count} {incr copy} {
            set net [get_nets -of_objects $pin]
            if {[catch {insert_buffer -buffer_cell $delay_cell -net $net -load_pins [list $pin] -location $location \
                            -buffer_name hold_port_$inserted} message]} {
                lappend skipped [get_full_name $pin]
                break
            }
            incr inserted
        }
    }
    if {[llength $skipped]} { puts "Hold round $round: no buffer before [llength $skipped] endpoints: [lrange $skipped 0 9]" }
    if {[llength $skipped] == [llength $wanted]} { break }
    detailed_placement
    estimate_parasitics -placement
}
puts "Hold: $inserted delay buffers on port-fed endpoints"

report_worst_slack -min
report_worst_slack -max
