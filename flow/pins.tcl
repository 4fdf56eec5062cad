# ----------------------------------------------------------------------------
# pins.tcl  Pin placement from the committed pin order
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

set pin_length    0.384
set strap_clear   0.100
set group_gap     2.016
set south_start   [expr {$core_left + 2.0}]

# ============================================================================
# Pin order
# ============================================================================

proc expand_names {word} {
    if {[regexp {^(.+)/(.+)$} $word -> first second]} {
        set names {}
        foreach a [expand_names $first] b [expand_names $second] { lappend names $a $b }
        return $names
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base low high]} {
        set names {}
        for {set i $low} {$i <= $high} {incr i} { lappend names "$base\[$i\]" }
        return $names
    }
    return [list $word]
}

set order_file [file join [file dirname [info script]] pin_order.cfg]
set lines {}
set handle [open $order_file]
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set layers {}
    set words [lassign $line edge]
    while {[regexp {^M\d$} [lindex $words 0]]} { set words [lassign $words layer]; lappend layers $layer }
    set words [lassign $words pitch]
    set names {}
    foreach word $words { lappend names {*}[expand_names $word] }
    lappend lines [list $edge $layers $pitch $names]
}
close $handle

set listed {}
foreach entry $lines {
    foreach name [lindex $entry 3] {
        if {[$block findBTerm $name] eq "NULL"} { error "pin_order.cfg names $name, which is not a port" }
        if {[dict exists $listed $name]} { error "pin_order.cfg lists $name twice" }
        dict set listed $name 1
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} { error "port [$bterm getName] is missing from pin_order.cfg" }
}

# ============================================================================
# Supply straps and tracks
# ============================================================================

# Intervals across the strap direction of every supply shape on a layer, so
# that no pin is put on a track that a strap blocks at the core edge.
proc strap_intervals {block layer_name axis dbu} {
    set intervals {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                if {$axis eq "y"} {
                    lappend intervals [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
                } else {
                    lappend intervals [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
                }
            }
        }
    }
    return [lsort -unique $intervals]
}

proc blocked {position intervals clearance} {
    foreach interval $intervals {
        lassign $interval low high
        if {$position > $low - $clearance && $position < $high + $clearance} { return 1 }
    }
    return 0
}

proc on_track {block layer_name axis position dbu} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set origin [expr {double([lindex $tracks 0]) / $dbu}]
    set step   [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
    return [expr {$origin + round(($position - $origin) / $step) * $step}]
}

# ============================================================================
# West and east band
# ============================================================================

foreach entry $lines {
    lassign $entry edge layers pitch names
    if {$edge eq "west"} { set west $entry }
    if {$edge eq "east"} { set east $entry }
}
lassign $west edge band_layers band_pitch west_names
set east_names [lindex $east 3]
if {[llength $west_names] != [llength $east_names] || [lindex $east 1] ne $band_layers || [lindex $east 2] != $band_pitch} {
    error "pin_order.cfg: the west and east lines differ in length, layers or pitch"
}

set middle [expr {$die_height / 2.0}]
set window 80.0
set layer_count [llength $band_layers]
set straps {}
set slots {}
for {set index [expr {-int($window / $band_pitch)}]} {$index <= int($window / $band_pitch)} {incr index} {
    set layer [lindex $band_layers [expr {$index % $layer_count}]]
    set y [on_track $block $layer y [expr {$middle + $index * $band_pitch}] $dbu]
    if {![dict exists $straps $layer]} { dict set straps $layer [strap_intervals $block $layer y $dbu] }
    if {[blocked $y [dict get $straps $layer] $strap_clear]} continue
    lappend slots [list $y $layer]
}

set count [llength $west_names]
set best -1
for {set first 0} {$first + $count <= [llength $slots]} {incr first} {
    set centre [expr {([lindex $slots $first 0] + [lindex $slots [expr {$first + $count - 1}] 0]) / 2.0}]
    if {$best < 0 || abs($centre - $middle) < $best_offset} {
        set best $first
        set best_offset [expr {abs($centre - $middle)}]
    }
}
if {$best < 0} { error "the west and east pins do not fit in the band" }

foreach west_name $west_names east_name $east_names slot [lrange $slots $best [expr {$best + $count - 1}]] {
    lassign $slot y layer
    set width [[$tech findLayer $layer] getWidth]
    set size [list $pin_length [expr {double($width) / $dbu}]]
    place_pin -pin_name $west_name -layer $layer -location [list 0 $y] -pin_size $size -force_to_die_boundary
    place_pin -pin_name $east_name -layer $layer -location [list $die_width $y] -pin_size $size -force_to_die_boundary
}

# ============================================================================
# South edge
# ============================================================================

set cursor $south_start
foreach entry $lines {
    lassign $entry edge layers pitch names
    if {$edge ne "south"} continue
    set layer [lindex $layers 0]
    if {![dict exists $straps $layer]} { dict set straps $layer [strap_intervals $block $layer x $dbu] }
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set cursor [on_track $block $layer x $cursor $dbu]
    foreach name $names {
        while {[blocked $cursor [dict get $straps $layer] $strap_clear]} {
            set cursor [expr {$cursor + $pitch}]
        }
        place_pin -pin_name $name -layer $layer -location [list $cursor 0] \
            -pin_size [list $width $pin_length] -force_to_die_boundary
        set cursor [expr {$cursor + $pitch}]
    }
    set cursor [expr {$cursor - $pitch + $group_gap}]
}
if {$cursor > $core_right} { error "the south pins run past the core's east edge" }
