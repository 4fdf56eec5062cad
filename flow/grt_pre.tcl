# ----------------------------------------------------------------------------
# grt_pre.tcl  Hold on port-fed endpoints before global routing
# ----------------------------------------------------------------------------

# The hold repair of the tree stage works to one margin, and stops on
# endpoints that a port feeds straight (RSZ-0064). Here each endpoint gets
# delay buffers in front of its pin, round by round, up to a target that
# follows the error of the placement estimate for its kind of path. On the
# routed, extracted database of run r12, hold at FF came out below the
# calibrated estimate by these amounts (0.1th percentile, or worst where
# noted):
#
#   launch and capture on one leaf driver    8.0 ps    tree stage margin, 10 ps
#   launch and capture on different leaves  17.0 ps    target here, 26 ps
#   fed by an input port                    34.5 ps    target here, 35 ps (worst)
#
# The other-leaf target was 20 ps up to run r14. On r14's routed database,
# extracted, 24 endpoints missed hold at FF by up to 4.3 ps (an error of
# 24.3 ps on an endpoint left at 20), and one of them, a shift step between
# two leaf drivers, could not be mended by a Vt swap. The target is now the
# worst error seen there, 24.3 ps, rounded up to 26.
#
# A round puts one buffer for each 10 ps missing, up to four. An internal
# endpoint gets only as many buffers as its setup slack allows, at 25 ps each
# with 10 ps left over. This stage is a new session, so the calibrated wire
# figures of the tree stage are set again, and the estimate is made before
# the constraints are read, since the port budgets count from the clock
# arrival of a reference register chosen when they are read.
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUXIN_SDC)

# ============================================================================
# Strong clock cells at rail ends
# ============================================================================

# A row's M1 and M2 rails reach the grid only where an M5 strap crosses
# them, and next to the SRAM halos a rail can run 5 um past its last strap.
# On run r12 a BUFx12f leaf buffer at such an end (4.4 um from the strap)
# set the block's IR peak at 1.00% of VDD. Within the 2.7 um that the strap
# pitch allows, such a cell stays under about 0.6%. Strong clock cells
# farther than 3 um from the nearest VDD stack on their rail are moved
# beside it, then legalized.
set stack_limit 3.0
set stacks {}
foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
        lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
}
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUFx12f|BUFx16f|BUFx24|ICGx8DC)_} [$master getName]]} continue
    if {![string match clk* [$inst getName]] && ![string match ICG* [$master getName]]} continue
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set nearest ""
    foreach stack $stacks {
        lassign $stack stack_x stack_y
        if {$stack_y < [$box yMin] / 1000.0 - 0.05 || $stack_y > [$box yMax] / 1000.0 + 0.05} continue
        if {$nearest eq "" || abs($stack_x - $centre_x) < abs($nearest - $centre_x)} { set nearest $stack_x }
    }
    if {$nearest eq "" || abs($nearest - $centre_x) <= $stack_limit} continue
    set x [expr {round(($nearest - [$master getWidth] / 2000.0) / 0.054) * 54}]
    $inst setLocation $x [$box yMin]
    incr moved
}
puts "Rail ends: $moved strong clock cells moved beside a grid stack"
if {$moved} {
    detailed_placement
    estimate_parasitics -placement
}

# ============================================================================
# Hold before global routing
# ============================================================================

set delay_cell   BUFx2_ASAP7_75t_R
set port_target  35.0
set leaf_target  26.0
set buffer_delay 25.0
set setup_spare  10.0
set inserted     0
set setup_bound  0

proc fed_by_port {start} {
    return [expr {[llength [get_ports -quiet $start]] > 0}]
}

# The clock net of the register that owns a pin
proc leaf_of {pin_name} {
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} { return "" }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
    return [[$clock getNet] getName]
}

for {set round 0} {$round < 12} {incr round} {
    # Paths are read in full before any other timing query, which would
    # invalidate them.
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $port_target] {
        lappend found [list [get_property $path endpoint] [get_property $path slack] \
                           [get_full_name [get_property $path startpoint]]]
    }
    set below {}
    foreach item $found {
        lassign $item pin slack start
        set end [get_full_name $pin]
        if {[fed_by_port $start]} {
            set target $port_target
        } elseif {[leaf_of $start] ne [leaf_of $end]} {
            set target $leaf_target
        } else {
            set target 0.0
        }
        if {$slack >= $target} continue
        set count [expr {min(4, max(1, int(ceil(($target - $slack) / 10.0))))}]
        lappend below [list $pin $count [fed_by_port $start]]
    }
    set found $below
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
