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
#
# This stage is a new session, in which the platform estimates clock wires
# at 51 ohm/um, 2.7 times M5's and 4.3 times M6's. On run r11 that estimate
# inflated the clock skews seen here, and 2,159 buffers (mostly in front of
# internal endpoints that the tree stage had left on purpose for setup) took
# the estimated setup slack from +16.7 ps to -18.4 ps. The clock is now
# estimated as in the tree stage (M6), the port-fed target is 25 ps (r11
# still missed 14.9 ps at FF after extraction on 10 scan inputs), and an
# internal endpoint gets only as many buffers as its setup slack allows, at
# 25 ps each with 10 ps left over.
set ::clock_tree_built 1
read_sdc $::env(FUXIN_SDC)
set_wire_rc -clock -layer M6
estimate_parasitics -placement

set delay_cell   BUFx2_ASAP7_75t_R
set port_target  25.0
set buffer_delay 25.0
set setup_spare  10.0
set inserted     0
set setup_bound  0

proc fed_by_port {path} {
    set start [get_property $path startpoint]
    return [expr {[llength [get_ports -quiet [get_full_name $start]]] > 0}]
}

for {set round 0} {$round < 12} {incr round} {
    # Paths are read in full before any other timing query, which would
    # invalidate them.
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $port_target] {
        set slack [get_property $path slack]
        set port_fed [fed_by_port $path]
        set target [expr {$port_fed ? $port_target : 0.0}]
        if {$slack >= $target} continue
        set count [expr {min(4, max(1, int(ceil(($target - $slack) / 10.0))))}]
        lappend found [list [get_property $path endpoint] $count $port_fed]
    }
    set wanted {}
    set bound 0
    foreach item $found {
        lassign $item pin count port_fed
        if {!$port_fed && [llength [get_pins -quiet [get_full_name $pin]]]} {
            set setup [get_property [get_pins [get_full_name $pin]] slack_max]
            set allowed [expr {int(floor(($setup - $setup_spare) / $buffer_delay))}]
            if {$allowed < $count} {
                incr bound
                set count $allowed
            }
        }
        if {$count > 0} { lappend wanted [list $pin $count] }
    }
    incr setup_bound $bound
    puts "Hold round $round: [llength $found] endpoints below target, $bound held back by setup,\
          [llength $wanted] to buffer"
    if {[llength $wanted] == 0} { break }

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
puts "Hold: $inserted delay buffers; $setup_bound endpoint rounds held back by setup slack"

report_worst_slack -min
report_worst_slack -max
