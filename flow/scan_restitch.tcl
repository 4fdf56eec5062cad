# ----------------------------------------------------------------------------
# scan_restitch.tcl  Restitch scan chains along the clock leaves
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set chain_limit  400
set chain_count  [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]

# A step to the next lowest branch costs as much as this many microns of
# scan wire, so that chains leave a branch only when its leaves are done.
set ::scan_branch_cost 10.0

# ============================================================================
# Net tracing
# ============================================================================

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc scan_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# Back through buffers and inverters to the port or output pin that drives
# the net. Clock gates pass their CLK input on.
proc scan_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [scan_driver $net]
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set inputs [scan_inputs $inst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [list pin $driver]
        }
    }
    return {}
}

# Back through single-input cells to a scan flop's QN or an input port.
# Returns the origin and the cells passed.
proc scan_origin {net} {
    set passed {}
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $passed] }
        }
        set driver [scan_driver $net]
        if {$driver eq ""} { return [list none {} $passed] }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [list flop $inst $passed]
        }
        set inputs [scan_inputs $inst]
        if {[llength $inputs] != 1} { return [list pin $driver $passed] }
        lappend passed $inst
        set net [[lindex $inputs 0] getNet]
    }
    return [list none {} $passed]
}

# Clock tree instances above a leaf driver, nearest first
proc scan_ancestors {inst} {
    set ancestors {}
    while 1 {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set input [$inst findITerm CLK]
        } else {
            set inputs [scan_inputs $inst]
            if {[llength $inputs] != 1} break
            set input [lindex $inputs 0]
        }
        set net [$input getNet]
        if {$net eq "NULL"} break
        set driver [scan_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend ancestors [$inst getName]
    }
    return $ancestors
}

# ============================================================================
# Geometry
# ============================================================================

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Points are {x y} lists. The cost of a step from point i to point j is the
# distance plus an optional penalty from the level matrix.
proc scan_cost {points levels i j} {
    set cost [scan_distance [lindex $points $i] [lindex $points $j]]
    if {$levels ne ""} { set cost [expr {$cost + $::scan_branch_cost * [lindex $levels $i $j]}] }
    return $cost
}

# Open path from point 0 to the last point through all others: nearest
# neighbour first, then 2-opt moves with both ends held.
proc scan_path {points {levels ""}} {
    set count [llength $points]
    if {$count <= 3} { return [lsearch -all $points *] }
    set last [expr {$count - 1}]
    set order {0}
    set left [lrange [lsearch -all $points *] 1 end-1]
    while {[llength $left]} {
        set here [lindex $order end]
        set best 0
        set best_cost Inf
        for {set k 0} {$k < [llength $left]} {incr k} {
            set cost [scan_cost $points $levels $here [lindex $left $k]]
            if {$cost < $best_cost} { set best $k; set best_cost $cost }
        }
        lappend order [lindex $left $best]
        set left [lreplace $left $best $best]
    }
    lappend order $last

    set improved 1
    set passes 0
    while {$improved && $passes < 20} {
        set improved 0
        incr passes
        for {set i 0} {$i < $last - 1} {incr i} {
            set a [lindex $order $i]
            set b [lindex $order $i+1]
            set ab [scan_cost $points $levels $a $b]
            for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
                set c [lindex $order $j]
                set d [lindex $order $j+1]
                set change [expr {[scan_cost $points $levels $a $c] + [scan_cost $points $levels $b $d] \
                                  - $ab - [scan_cost $points $levels $c $d]}]
                if {$change < -1e-6} {
                    set order [concat [lrange $order 0 $i] [lreverse [lrange $order $i+1 $j]] [lrange $order $j+1 end]]
                    set b [lindex $order $i+1]
                    set ab [scan_cost $points $levels $a $b]
                    set improved 1
                }
            }
        }
    }
    return $order
}

# Units are {flops x y weight} lists; a synchronizer pair is one unit.
# Split in two along the longer side at the given share of the weight.
proc scan_halves {units share} {
    set xs [lmap unit $units { lindex $unit 1 }]
    set ys [lmap unit $units { lindex $unit 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $units]
    set target [expr {[tcl::mathop::+ {*}[lmap unit $sorted { lindex $unit 3 }]] * $share}]
    set sum 0
    set cut 1
    set best Inf
    set position 1
    foreach unit [lrange $sorted 0 end-1] {
        incr sum [lindex $unit 3]
        if {abs($sum - $target) < $best} { set best [expr {abs($sum - $target)}]; set cut $position }
        if {$sum >= $target} break
        incr position
    }
    return [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]]
}

# ============================================================================
# Scan flops, leaf drivers and clock domains
# ============================================================================

set flops {}
set leaf_of {}
set centre_of {}
set leaf_domain {}
set leaf_ancestors {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [expr {$clock_net eq "NULL" ? "" : [scan_driver $clock_net]}]
    if {$driver eq ""} { error "scan flop [$inst getName] has no clock driver" }
    set leaf [$driver getInst]
    if {![dict exists $leaf_domain $leaf]} {
        lassign [scan_source $clock_net] kind clock
        if {$kind ne "port"} { error "scan flop [$inst getName] has no clock port behind it" }
        dict set leaf_domain $leaf $clock
        dict set leaf_ancestors $leaf [scan_ancestors $leaf]
    }
    lappend flops $inst
    dict set leaf_of $inst $leaf
    dict set centre_of $inst [scan_centre $inst]
}
set flop_total [llength $flops]

# A synchronizer's first stage is the flop whose D comes from a reset port.
# Its second stage follows it in the chain, so that the first stage feeds
# nothing but the second.
set second_of {}
set first_of {}
foreach inst $flops {
    lassign [scan_source [[$inst findITerm D] getNet]] kind origin
    if {$kind eq "pin" && [[$origin getMTerm] getName] eq "QN"} {
        set driver [$origin getInst]
        if {![dict exists $leaf_of $driver]} continue
        lassign [scan_source [[$driver findITerm D] getNet]] driver_kind driver_origin
        if {$driver_kind eq "port" && [string match rst_* $driver_origin]} {
            dict set second_of $driver $inst
            dict set first_of $inst $driver
        }
    }
}

# ============================================================================
# Present chains
# ============================================================================

proc scan_port_point {block index} {
    set points {}
    foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
        set box [[$block findBTerm $name] getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    }
    lassign $points x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Leaf changes, flop-to-flop and port wire length of a list of chains
proc scan_statistics {block chains leaf_of centre_of} {
    set rows {}
    set index 0
    foreach chain $chains {
        set crossings 0
        set wire 0.0
        for {set k 1} {$k < [llength $chain]} {incr k} {
            set previous [lindex $chain $k-1]
            set current [lindex $chain $k]
            if {[dict get $leaf_of $previous] ne [dict get $leaf_of $current]} { incr crossings }
            set wire [expr {$wire + [scan_distance [dict get $centre_of $previous] [dict get $centre_of $current]]}]
        }
        set port [scan_port_point $block $index]
        set port_wire [expr {[scan_distance $port [dict get $centre_of [lindex $chain 0]]] \
                             + [scan_distance $port [dict get $centre_of [lindex $chain end]]]}]
        lappend rows [list [llength $chain] $crossings $wire $port_wire]
        incr index
    }
    return $rows
}

# Every flop's present predecessor, and the cells on its SI net
set previous_of {}
set next_of {}
set scan_cells {}
foreach inst $flops {
    lassign [scan_origin [[$inst findITerm SI] getNet]] kind origin passed
    lappend scan_cells {*}$passed
    if {$kind eq "flop"} {
        dict set next_of $origin $inst
    } elseif {$kind eq "port"} {
        dict set next_of $origin $inst
    }
}

set before_chains {}
set before_valid 1
for {set index 0} {$index < $chain_count} {incr index} {
    set chain {}
    set current "scan_in\[$index\]"
    while {[dict exists $next_of $current] && [llength $chain] <= $flop_total} {
        set current [dict get $next_of $current]
        lappend chain $current
    }
    if {[llength $chain] == 0} { set before_valid 0; break }
    lappend before_chains $chain
}
if {$before_valid && [tcl::mathop::+ {*}[lmap chain $before_chains { llength $chain }]] != $flop_total} {
    set before_valid 0
}
set before_rows [expr {$before_valid ? [scan_statistics $block $before_chains $leaf_of $centre_of] : {}}]

# ============================================================================
# Old connections
# ============================================================================

# Buffers that earlier repair put between the flops, or around the port
# buffers, are removed once they drive nothing. A buffer that also drives
# functional loads stays.
set port_buffers {}
for {set index 0} {$index < $chain_count} {incr index} {
    set port_buffer [$block findInst "scan_out_buffer_$index"]
    if {$port_buffer eq "NULL"} { error "no scan_out_buffer_$index" }
    lappend port_buffers $port_buffer
    set input [$port_buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        lassign [scan_origin [$input getNet]] kind origin passed
        lappend scan_cells {*}$passed
        $input disconnect
    }

    set output_net [[$port_buffer findITerm Y] getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block "scan_out_${index}_port"]
        [$port_buffer findITerm Y] connect $output_net
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set port_net [$scan_out getNet]
    if {$port_net ne $output_net} {
        if {$port_net ne "NULL"} {
            lassign [scan_origin $port_net] kind origin passed
            lappend scan_cells {*}$passed
        }
        $scan_out disconnect
        $scan_out connect $output_net
    }
}

foreach inst $flops { [$inst findITerm SI] disconnect }

set removed 0
# In name order: handles sorted as strings follow their memory addresses,
# which change from run to run, and the order in which cells are removed
# sets where the database puts later objects.
set candidates [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scan_cells]
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach inst $candidates {
        set output ""
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
        set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
        set loads 0
        if {$net ne "NULL"} {
            incr loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        }
        if {$loads > 0} { lappend kept $inst; continue }
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
    }
    set candidates $kept
}

# ============================================================================
# Chain counts by clock domain
# ============================================================================

set units_of_leaf {}
foreach inst $flops {
    if {[dict exists $first_of $inst]} continue
    set members [list $inst]
    if {[dict exists $second_of $inst]} { lappend members [dict get $second_of $inst] }
    dict lappend units_of_leaf [dict get $leaf_of $inst] [list $members {*}[dict get $centre_of $inst] [llength $members]]
}

set domain_size {}
dict for {inst leaf} $leaf_of { dict incr domain_size [dict get $leaf_domain $leaf] }
set domains [lsort -command {apply {{a b} {expr {[string equal $b clk_core] - [string equal $a clk_core]}}}} [dict keys $domain_size]]

# Chains are shared out by flop count, so that the longest chain, which sets
# the shift time, stays short.
set chains_of {}
set remaining $chain_count
foreach domain [lrange $domains 1 end] {
    set size [dict get $domain_size $domain]
    set count [expr {max(int(ceil(double($size) / $chain_limit)), round(double($chain_count) * $size / $flop_total))}]
    dict set chains_of $domain $count
    incr remaining -$count
}
dict set chains_of [lindex $domains 0] $remaining
dict for {domain count} $chains_of {
    if {$count < 1 || [dict get $domain_size $domain] > $count * $chain_limit} {
        error "[dict get $domain_size $domain] flops on $domain do not fit in $count chains of $chain_limit"
    }
}

# ============================================================================
# Regions
# ============================================================================

# Leaf groups are the pieces of the partition. A group over the chain limit
# is split by location first.
proc scan_pieces {leaf units limit} {
    set weight [tcl::mathop::+ {*}[lmap unit $units { lindex $unit 3 }]]
    if {$weight <= $limit} {
        set x [expr {[tcl::mathop::+ {*}[lmap unit $units { expr {[lindex $unit 1] * [lindex $unit 3]} }]] / $weight}]
        set y [expr {[tcl::mathop::+ {*}[lmap unit $units { expr {[lindex $unit 2] * [lindex $unit 3]} }]] / $weight}]
        return [list [list $leaf $x $y $weight $units]]
    }
    set pieces {}
    foreach half [scan_halves $units 0.5] { lappend pieces {*}[scan_pieces $leaf $half $limit] }
    return $pieces
}

set regions {}
foreach domain $domains {
    set groups {}
    dict for {leaf units} $units_of_leaf {
        if {[dict get $leaf_domain $leaf] ne $domain} continue
        lappend groups {*}[scan_pieces $leaf $units $chain_limit]
    }

    # Groups are bisected as weighted units {index x y weight}, into
    # regions of equal flop count.
    set members {}
    set position 0
    foreach group $groups {
        lappend members [list $position {*}[lrange $group 1 3]]
        incr position
    }
    set pending [list [list [dict get $chains_of $domain] $members]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item count members
        if {$count == 1} {
            set weight [tcl::mathop::+ {*}[lmap member $members { lindex $member 3 }]]
            if {$weight > $chain_limit} { error "a $domain region of $weight flops exceeds the chain limit" }
            lappend regions [list $domain [lmap member $members { lindex $groups [lindex $member 0] }]]
            continue
        }
        if {[llength $members] < $count} { error "$domain has fewer leaf groups than its $count chains" }
        set lower [expr {$count / 2}]
        lassign [scan_halves $members [expr {double($lower) / $count}]] first second
        lappend pending [list $lower $first] [list [expr {$count - $lower}] $second]
    }
}

# Chain i takes the region i-th from the west, so that the port wires,
# whose ports run west to east with the index, do not cross.
proc scan_region_x {region} {
    set weight 0
    set sum 0.0
    foreach group [lindex $region 1] {
        incr weight [lindex $group 3]
        set sum [expr {$sum + [lindex $group 1] * [lindex $group 3]}]
    }
    return [expr {$sum / $weight}]
}
set regions [lsort -command {apply {{a b} {
    set difference [expr {[scan_region_x $a] - [scan_region_x $b]}]
    expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}
}}} $regions]

# ============================================================================
# Chain order
# ============================================================================

# Groups are visited on a path from the ports through the region and back,
# with a penalty for each tree level between consecutive leaf drivers.
# Inside a group the flops follow a path from the last group's exit towards
# the next group.
set chains {}
set index 0
foreach region $regions {
    lassign $region domain groups
    set port [scan_port_point $block $index]

    set points [list $port]
    foreach group $groups { lappend points [lrange $group 1 2] }
    lappend points $port
    set levels {}
    set nodes [concat [list ""] [lmap group $groups { lindex $group 0 }] [list ""]]
    foreach a $nodes {
        set row {}
        foreach b $nodes {
            if {$a eq "" || $b eq "" || $a eq $b} { lappend row 0; continue }
            set above_a [dict get $leaf_ancestors $a]
            set above_b [dict get $leaf_ancestors $b]
            set level [llength $above_a]
            for {set k 0} {$k < [llength $above_a]} {incr k} {
                if {[lindex $above_a $k] in $above_b} { set level $k; break }
            }
            lappend row $level
        }
        lappend levels $row
    }
    set order [scan_path $points $levels]

    set chain {}
    set entry $port
    set visits [lrange $order 1 end-1]
    for {set k 0} {$k < [llength $visits]} {incr k} {
        set group [lindex $groups [lindex $visits $k]-1]
        set target [lindex $points [lindex $order $k+2]]
        set units [lindex $group 4]
        set unit_points [concat [list $entry] [lmap unit $units { lrange $unit 1 2 }] [list $target]]
        foreach position [lrange [scan_path $unit_points] 1 end-1] {
            lappend chain {*}[lindex $units $position-1 0]
        }
        set entry [dict get $centre_of [lindex $chain end]]
    }
    lappend chains $chain
    incr index
}

# ============================================================================
# Connections
# ============================================================================

set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[string map {/ _ . _} [$inst getName]]_q"]
            $output connect $previous
        }
    }

    # The port buffer stands at its pin, so that the port net is short. With
    # the buffer beside the chain's last register (r12), the hand-off model
    # missed the port wire, and the Liberty pair was up to 10.3 ps off the
    # flat pair on scan_out.
    set port_buffer [lindex $port_buffers $index]
    [$port_buffer findITerm A] connect $previous
    set pin_box [[$block findBTerm "scan_out\[$index\]"] getBBox]
    set core [$block getCoreArea]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$port_buffer getMaster] getWidth] / 2}]
    $port_buffer setLocation [expr {max([$core xMin], $pin_x)}] [$core yMin]
    $port_buffer setPlacementStatus PLACED
    incr index
}

# ============================================================================
# Report
# ============================================================================

set after_rows [scan_statistics $block $chains $leaf_of $centre_of]
set report [expr {[info exists ::env(REPORTS_DIR)] ? [open $::env(REPORTS_DIR)/scan_restitch.txt w] : "stdout"}]

puts $report "Scan restitch: $flop_total flops in [llength $chains] chains, $removed buffers removed from scan paths"
puts $report ""
puts $report "Leaf changes count the steps between flops on different leaf drivers. Wire is"
puts $report "the Manhattan length between flop centres, port to first flop and last flop to port."
puts $report ""
puts $report [format "%5s  %-8s  %13s  %12s  %13s  %12s  %15s  %14s" chain clock \
                  "flops before" "flops after" "leaf changes" "after" "wire before um" "after um"]
set totals {0 0 0.0 0.0 0.0 0.0}
for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $after_rows $index] length crossings wire port_wire
    lassign [expr {$before_valid ? [lindex $before_rows $index] : {- - - -}}] old_length old_crossings old_wire old_port_wire
    set domain [dict get $leaf_domain [dict get $leaf_of [lindex $chains $index 0]]]
    puts $report [format "%5d  %-8s  %13s  %12d  %13s  %12d  %15s  %14.1f" $index $domain \
                      [expr {$before_valid ? $old_length : "-"}] $length \
                      [expr {$before_valid ? $old_crossings : "-"}] $crossings \
                      [expr {$before_valid ? [format %.1f [expr {$old_wire + $old_port_wire}]] : "-"}] \
                      [expr {$wire + $port_wire}]]
    if {$before_valid} {
        lset totals 0 [expr {[lindex $totals 0] + $old_crossings}]
        lset totals 2 [expr {[lindex $totals 2] + $old_wire}]
        lset totals 4 [expr {[lindex $totals 4] + $old_port_wire}]
    }
    lset totals 1 [expr {[lindex $totals 1] + $crossings}]
    lset totals 3 [expr {[lindex $totals 3] + $wire}]
    lset totals 5 [expr {[lindex $totals 5] + $port_wire}]
}
set lengths [lmap chain $chains { llength $chain }]
puts $report ""
puts $report [format "%-34s  %12s  %12s" "" before after]
if {$before_valid} {
    puts $report [format "%-34s  %12d  %12d" "leaf driver changes along chains" [lindex $totals 0] [lindex $totals 1]]
    puts $report [format "%-34s  %12.1f  %12.1f" "flop to flop wire (um)" [lindex $totals 2] [lindex $totals 3]]
    puts $report [format "%-34s  %12.1f  %12.1f" "port to chain end wire (um)" [lindex $totals 4] [lindex $totals 5]]
} else {
    puts $report "present chains could not be traced, no before figures"
    puts $report [format "%-34s  %12s  %12d" "leaf driver changes along chains" - [lindex $totals 1]]
    puts $report [format "%-34s  %12s  %12.1f" "flop to flop wire (um)" - [lindex $totals 3]]
    puts $report [format "%-34s  %12s  %12.1f" "port to chain end wire (um)" - [lindex $totals 5]]
}
puts $report [format "%-34s  %12s  %12d" "longest chain (flops)" \
                  [expr {$before_valid ? [tcl::mathfunc::max {*}[lmap chain $before_chains { llength $chain }]] : "-"}] \
                  [tcl::mathfunc::max {*}$lengths]]
puts $report [format "%-34s  %12d  %12d" "cells on scan paths" [llength [lsort -unique $scan_cells]] 0]
puts $report "$removed of these cells were removed; [llength $candidates] drive functional loads as well and were kept"
if {$report ne "stdout"} { close $report }
puts "Scan restitch: $flop_total flops in [llength $chains] chains, longest [tcl::mathfunc::max {*}$lengths], $removed buffers removed"
