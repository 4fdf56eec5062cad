# ----------------------------------------------------------------------------
# grt_pre.tcl  Hold on port-fed endpoints before global routing
# ----------------------------------------------------------------------------

# The hold repair of the clock-tree stage stops on endpoints that a port
# feeds straight (RSZ-0064), such as the first flop of each scan chain. Each
# such endpoint gets a delay buffer in front of its pin per round, until no
# hold slack is negative at either corner.
set ::clock_tree_built 1
read_sdc $::env(FUXIN_SDC)
estimate_parasitics -placement

set delay_cell BUFx2_ASAP7_75t_R
set inserted   0
for {set round 0} {$round < 8} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        lappend pins [get_property $path endpoint]
    }
    if {[llength $pins] == 0} { break }
    puts "Hold round $round: [llength $pins] endpoints below 0 ps"

    # Output ports are located by their pin shapes.
    set skipped {}
    foreach pin $pins {
        set net [get_nets -of_objects $pin]
        set object [sta::sta_to_db_pin $pin]
        if {$object eq "NULL"} { set object [[ord::get_db_block] findBTerm [get_full_name $pin]] }
        if {$object eq "NULL"} {
            lappend skipped [get_full_name $pin]
            continue
        }
        set box [$object getBBox]
        set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        if {[catch {insert_buffer -buffer_cell $delay_cell -net $net -load_pins [list $pin] -location $location \
                        -buffer_name hold_port_$inserted} message]} {
            lappend skipped [get_full_name $pin]
            continue
        }
        incr inserted
    }
    if {[llength $skipped]} { puts "Hold round $round: no buffer before [llength $skipped] endpoints: [lrange $skipped 0 9]" }
    if {[llength $skipped] == [llength $pins]} { break }
    detailed_placement
    estimate_parasitics -placement
}
puts "Hold: $inserted delay buffers on port-fed endpoints"

report_worst_slack -min
report_worst_slack -max
