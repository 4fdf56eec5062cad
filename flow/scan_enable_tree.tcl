# ----------------------------------------------------------------------------
# scan_enable_tree.tcl  Regional buffer tree for scan_en
# ----------------------------------------------------------------------------

namespace eval ::scan_enable_tree {}

# ============================================================================
# Geometry
# ============================================================================

# Items are lists of {iterm x y}, in microns.
proc ::scan_enable_tree::item_of {iterm} {
    set box [$iterm getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc ::scan_enable_tree::centroid {items} {
    set count [llength $items]
    return [list [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count}] \
                 [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / $count}]]
}

proc ::scan_enable_tree::span {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc ::scan_enable_tree::halves {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

proc ::scan_enable_tree::split_group {items limit width} {
    if {[llength $items] <= $limit && [span $items] <= $width} { return [list $items] }
    set groups {}
    foreach half [halves $items] { lappend groups {*}[split_group $half $limit $width] }
    return $groups
}

# ============================================================================
# Netlist edits
# ============================================================================

proc ::scan_enable_tree::place_at {inst x y} {
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
}

# A new cell at the given point, whose output net takes the items as loads.
# Returns the cell's input as an item.
proc ::scan_enable_tree::drive {master name items x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType SIGNAL
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    set input  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    place_at $inst $x $y
    incr ::scan_enable_tree::count([lindex [split $name _] 4])
    return [item_of $input]
}

# Repeaters every step along the straight line from the item towards the
# point, so that no net of the tree is longer than one step there.
proc ::scan_enable_tree::repeat {master name item x y step} {
    lassign $item iterm item_x item_y
    set distance [expr {abs($x - $item_x) + abs($y - $item_y)}]
    set count [expr {int(ceil($distance / $step)) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        set item [drive $master ${name}_$index [list $item] \
                      [expr {$item_x + $fraction * ($x - $item_x)}] [expr {$item_y + $fraction * ($y - $item_y)}]]
    }
    return $item
}

# One level of the tree: every group gets a driver at its centroid, and
# loads farther than a step from it are reached through repeaters.
proc ::scan_enable_tree::level {groups master prefix step} {
    set inputs {}
    set index 0
    foreach group $groups {
        if {[llength $group] == 1} {
            lappend inputs [lindex $group 0]
            continue
        }
        lassign [centroid $group] x y
        set loads {}
        set arm 0
        foreach item $group {
            lappend loads [repeat $master ${prefix}_${index}_arm$arm $item $x $y $step]
            incr arm
        }
        lappend inputs [drive $master ${prefix}_$index $loads $x $y]
        incr index
    }
    return $inputs
}

# ============================================================================
# Sinks of scan_en
# ============================================================================

# Every load reached through buffers and inverters is a sink, with the
# number of inverters before it (mod 2) as its polarity.
set block     [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_net  [$scan_port getNet]

set sinks          [dict create 0 {} 1 {}]
set old_cells      {}
set old_nets       {}
set frontier       [list [list $scan_net 0]]
while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] net polarity
    set frontier [lrange $frontier 1 end]
    if {[llength [$net getBTerms]] > ($net eq $scan_net ? 1 : 0)} {
        error "scan_en tree: net [$net getName] reaches an output port"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        set buffer   [expr {$cell ne "NULL" && [$cell is_buffer]}]
        set inverter [expr {$cell ne "NULL" && [$cell is_inverter]}]
        if {$buffer || $inverter} {
            lappend old_cells $inst
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                lappend old_nets [$output getNet]
                lappend frontier [list [$output getNet] [expr {$polarity ^ $inverter}]]
            }
        } else {
            dict lappend sinks $polarity [::scan_enable_tree::item_of $iterm]
        }
    }
}

# Old buffers and inverters
foreach inst $old_cells { odb::dbInst_destroy $inst }

# ============================================================================
# Tree
# ============================================================================

# Leaf groups mix scan flops and clock-gate copies. The limits below keep
# every net at or under 0.14 ns and a quarter of its driver's capacitance
# limit at SS on the placement estimate, because nets that met 0.32 ns on
# the estimate have reached 0.54 ns once routed. Branch spans double
# at every level, and longer arms get repeaters, since the wire resistance
# rather than the driver sets the slew of long nets on ASAP7.
set leaf_limit     32
set leaf_span      40.0
set branch_limit   12
set branch_span    60.0
set repeat_step    120.0
set leaf_master    [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set branch_master  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set invert_master  [[ord::get_db] findMaster INVx8_ASAP7_75t_L]

array unset ::scan_enable_tree::count
set port_box [$scan_port getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2000.0}]
set roots    {}
set levels   0
set max_loads 0
foreach polarity {0 1} {
    set items [dict get $sinks $polarity]
    if {[llength $items] == 0} continue
    set tag [expr {$polarity ? "n" : "p"}]

    # Leaves
    set groups [::scan_enable_tree::split_group $items $leaf_limit $leaf_span]
    foreach group $groups { set max_loads [expr {max($max_loads, [llength $group])}] }
    set items [::scan_enable_tree::level $groups $leaf_master scan_en_tree_${tag}_l1 $repeat_step]
    set depth 1

    # Branches up to one root, with the span doubled at every level
    set span $branch_span
    while {[llength $items] > 1} {
        set groups [::scan_enable_tree::split_group $items $branch_limit $span]
        set span [expr {2 * $span}]
        if {[llength $groups] == [llength $items]} continue
        incr depth
        set items [::scan_enable_tree::level $groups $branch_master scan_en_tree_${tag}_l$depth $repeat_step]
    }
    set levels [expr {max($levels, $depth)}]
    set root [lindex $items 0]

    # The inverted sinks keep their polarity through one inverter at the root.
    if {$polarity} {
        set root [::scan_enable_tree::drive $invert_master scan_en_tree_n_invert [list $root] \
                      [lindex $root 1] [lindex $root 2]]
    }

    # Trunk from the pin, with its first buffer at the pin
    set root [::scan_enable_tree::repeat $branch_master scan_en_tree_${tag}_trunk $root $port_x $port_y $repeat_step]
    lappend roots [::scan_enable_tree::drive $branch_master scan_en_tree_${tag}_trunk_0 [list $root] $port_x $port_y]
}
foreach item $roots { [lindex $item 0] connect $scan_net }

# Old nets left without loads, in name order: a list of object handles
# sorted as strings follows their memory addresses, which change from run to
# run, and the order of deletion sets where the database puts later objects.
set removed_nets 0
foreach net [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $old_nets] {
    if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] { $iterm disconnect }
        odb::dbNet_destroy $net
        incr removed_nets
    }
}

set per_level {}
foreach key [lsort -dictionary [array names ::scan_enable_tree::count]] {
    lappend per_level "$key=$::scan_enable_tree::count($key)"
}
puts [format "scan_en tree: %d sinks (%d inverted), %d levels, buffers per level %s, at most %d loads per leaf, %d old buffers and inverters and %d nets removed" \
          [expr {[llength [dict get $sinks 0]] + [llength [dict get $sinks 1]]}] [llength [dict get $sinks 1]] \
          $levels [join $per_level " "] $max_loads [llength $old_cells] $removed_nets]
