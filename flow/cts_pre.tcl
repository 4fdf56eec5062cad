# ----------------------------------------------------------------------------
# cts_pre.tcl  Own clock trees from the southwest pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

source [file join [file dirname [info script]] wire_rc.tcl]

# Every register group gets its own leaf driver: a local copy of its clock
# gate, or a buffer for ungated registers and SRAMs. Above the leaves, a tree
# of four-way splits is built to equal depth, and a repeated trunk joins its
# root to the pin. The flow's tree builder is not used on these nets, because
# it balances gated branches only coarsely and adds levels.
set gate_master   [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set leaf_master   [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set ::branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set ::upper_master  [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set trunk_master  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
# A leaf group holds at most 30 registers within 45 um. The ASAP7 kit holds
# register clock pins to 60 ps of slew at TT, and the leaf nets run on M2 and
# M3, whose resistance the tree's wire estimate leaves out (it is fitted to
# the trunk and branches on M6 and M7). On the routed, extracted database of
# run r18, with groups of up to 40, the worst leaf net of 31 to 40 registers
# reached 65.1 ps at TT and the worst of at most 30 reached 45.0 ps, among
# 925 such nets.
set group_limit   30
set group_span    45.0
set branch_limit  10
set trunk_step    100.0

# A group is also halved, again and again, while its estimated slew at TT
# (leaf_slew) is over 42 ps. On run r22 (1,615
# leaf nets, one run) the routed, extracted slew exceeded the estimate by up
# to 17.2 ps, and 60 ps less that error, rounded down, gives the limit. No
# leaf of that build was over it.
set ::leaf_slew_limit 42.0

# ============================================================================
# Geometry
# ============================================================================

# Items are lists of {iterm x y}, in microns.
proc item_of {iterm} {
    set box [$iterm getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc centroid {items} {
    set count [llength $items]
    return [list [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count}] \
                 [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / $count}]]
}

proc halves {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

proc span {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_group {items limit width} {
    if {[llength $items] <= $limit && [span $items] <= $width} { return [list $items] }
    set groups {}
    foreach half [halves $items] { lappend groups {*}[split_group $half $limit $width] }
    return $groups
}

# ============================================================================
# Leaf slew
# ============================================================================

# Length of a rectilinear spanning tree (Prim) over the loads and a driver
# at their centroid, in um.
proc tree_length {items} {
    lassign [centroid $items] x y
    set points [lmap item $items { lrange $item 1 2 }]
    set distances [lmap point $points { expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)} }]
    set length 0.0
    while {[llength $points] > 0} {
        set nearest [lsearch -exact -real $distances [tcl::mathfunc::min {*}$distances]]
        set length [expr {$length + [lindex $distances $nearest]}]
        lassign [lindex $points $nearest] x y
        set points [lreplace $points $nearest $nearest]
        set distances [lmap point $points distance [lreplace $distances $nearest $nearest] {
            expr {min($distance, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}
        }]
    }
    return $length
}

# Routed slew at TT of the worst clock pin on a leaf net, in ps, fitted to
# the 1,615 leaf nets of run r22 (commit ed41d78). The driver type
# (ICGx8DC or BUFx12f) moved the fit by 0.2 ps and is left out. An SRAM
# clock pin loads the net 50 times as much as a register's.
proc leaf_slew {items} {
    set macros 0
    foreach item $items {
        if {[[[[lindex $item 0] getInst] getMaster] isBlock]} { incr macros }
    }
    set registers [expr {[llength $items] - $macros}]
    return [expr {2.90 + 0.494 * $registers + 16.7 * $macros + 0.206 * [tree_length $items]}]
}

proc split_slow {items} {
    if {[llength $items] < 2 || [leaf_slew $items] <= $::leaf_slew_limit} { return [list $items] }
    set groups {}
    foreach half [halves $items] { lappend groups {*}[split_slow $half] }
    return $groups
}

# Every group of one clock net over the slew limit is split, with a line
# for each.
proc slew_groups {groups name} {
    set result {}
    foreach group $groups {
        set parts [split_slow $group]
        set estimates [lmap part $parts { leaf_slew $part }]
        set ::slew_highest [tcl::mathfunc::max $::slew_highest {*}$estimates]
        if {[llength $parts] > 1} {
            lassign [centroid $group] x y
            set sizes [join [lmap part $parts estimate $estimates { format "%d (%.1f ps)" [llength $part] $estimate }] ", "]
            puts [format "CTS: leaf of %s at %.1f %.1f, %d loads, %.1f ps at TT estimated, split into %s" \
                      $name $x $y [llength $group] [leaf_slew $group] $sizes]
            incr ::slew_split_total
            incr ::slew_added [expr {[llength $parts] - 1}]
        }
        lappend result {*}$parts
    }
    return $result
}

# ============================================================================
# Netlist edits
# ============================================================================

proc place_at {inst x y} {
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc move_loads {items net} {
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# A buffer at the centre of its loads, which returns its own input as an item.
proc drive {master name items} {
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    set net [clock_net "${name}_net"]
    [$buffer findITerm Y] connect $net
    move_loads $items $net
    place_at $buffer {*}[centroid $items]
    return [item_of [$buffer findITerm A]]
}

# Four-way splits, to the given depth, above groups of about branch_limit
# leaf drivers.
proc build_branch {items name depth} {
    if {$depth == 0} { return [drive $::branch_master $name $items] }
    set children {}
    set index 0
    foreach half [halves $items] {
        foreach quarter [halves $half] {
            lappend children [build_branch $quarter ${name}_$index [expr {$depth - 1}]]
            incr index
        }
    }
    return [drive $::upper_master $name $children]
}

# ============================================================================
# Trees
# ============================================================================

set leaf_total 0
set clone_total 0
set ::slew_split_total 0
set ::slew_added 0
set ::slew_highest 0.0
foreach port {clk_core clk_cfg} {
    set port_net [[$block findBTerm $port] getNet]
    set port_box [[$block findBTerm $port] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2000.0}]

    # Leaf drivers
    set gates {}
    set ungated {}
    foreach iterm [$port_net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        } else {
            lappend ungated [item_of $iterm]
        }
    }

    set leaves {}
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm getInst] ne $gate} { lappend sinks [item_of $iterm] }
        }
        $gate swapMaster $gate_master
        set index 0
        foreach group [slew_groups [split_group $sinks $group_limit $group_span] [$gated_net getName]] {
            if {$index == 0} {
                set clone $gate
            } else {
                set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
                foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
                set net [clock_net "[$gated_net getName]_clone$index"]
                [$clone findITerm GCLK] connect $net
                move_loads $group $net
                incr clone_total
            }
            place_at $clone {*}[centroid $group]
            lappend leaves [item_of [$clone findITerm CLK]]
            incr index
        }
    }

    set index 0
    foreach group [slew_groups [split_group $ungated $group_limit $group_span] "ungated $port"] {
        lappend leaves [drive $leaf_master "clkleaf_${port}_$index" $group]
        incr index
    }
    incr leaf_total [llength $leaves]

    # Branches, then a trunk from the pin to the root
    set depth [expr {max(0, int(ceil(log([llength $leaves] / double($branch_limit)) / log(4))))}]
    set root [build_branch $leaves "clkbranch_$port" $depth]
    lassign $root root_pin root_x root_y
    set distance [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
    set steps [expr {max(1, int(ceil($distance / $trunk_step)))}]
    set load $root
    for {set step $steps} {$step > 0} {incr step -1} {
        set fraction [expr {($step - 1.0) / $steps}]
        set name "clktrunk_${port}_$step"
        set buffer [odb::dbInst_create $block $trunk_master $name]
        set net [clock_net "${name}_net"]
        [$buffer findITerm Y] connect $net
        move_loads [list $load] $net
        place_at $buffer [expr {$port_x + $fraction * ($root_x - $port_x)}] [expr {$port_y + $fraction * ($root_y - $port_y)}]
        set load [item_of [$buffer findITerm A]]
    }
    [lindex $load 0] disconnect
    [lindex $load 0] connect $port_net
    puts [format "CTS: %s root at %.1f %.1f, trunk of %d buffers over %.1f um" $port $root_x $root_y $steps $distance]
}
puts "CTS: $leaf_total leaf drivers, $clone_total of them new copies of clock gates"
puts [format "CTS: %d leaves over %.1f ps of estimated clock-pin slew at TT split, %d leaf drivers added; highest estimate %.1f ps" \
          $::slew_split_total $::leaf_slew_limit $::slew_added $::slew_highest]
