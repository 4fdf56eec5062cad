# ----------------------------------------------------------------------------
# check_pins.tcl  West and east bus pins at equal offsets
# ----------------------------------------------------------------------------

set expected_pairs 141
set failures 0

proc result {name ok detail} {
    puts [format "%-36s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

# ============================================================================
# Pin shapes from the database
# ============================================================================

# Each pin becomes a sorted list of {layer xMin yMin xMax yMax} in database
# units, and the outline is {xMin yMin xMax yMax}.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set sources [dict create database [dict create outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]]

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match bus_* $name]} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set sources database pins $name [lsort $shapes]
}

# ============================================================================
# Pin shapes from the abstract view
# ============================================================================

if {[info exists ::env(CHECK_LEF)] && $::env(CHECK_LEF) ne ""} {
    set handle [open $::env(CHECK_LEF)]
    set outline {}
    set lef_pins {}
    set pin ""
    set layer ""
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE {
                set outline [list 0 0 [expr {round([lindex $words 1] * $units)}] [expr {round([lindex $words 3] * $units)}]]
            }
            PIN   { set pin [lindex $words 1] }
            LAYER { set layer [lindex $words 1] }
            RECT {
                if {[string match bus_* $pin]} {
                    dict lappend lef_pins $pin [list $layer {*}[lmap value [lrange $words 1 4] { expr {round($value * $units)} }]]
                }
            }
            END { if {[lindex $words 1] eq $pin} { set pin "" } }
        }
    }
    close $handle
    if {$outline eq ""} { error "no SIZE statement in $::env(CHECK_LEF)" }
    set view [dict create outline $outline pins [dict map {name shapes} $lef_pins { lsort $shapes }]]
    dict set sources abstract $view
}

# ============================================================================
# Pairs
# ============================================================================

proc um {value} { return [format "%.3f" [expr {double($value) / $::units}]] }

dict for {source view} $sources {
    lassign [dict get $view outline] die_x0 die_y0 die_x1 die_y1
    set pins [dict get $view pins]
    set pairs 0
    foreach west [lsort -dictionary [dict keys $pins bus_in_*]] {
        set east [string map {bus_in_ bus_out_} $west]
        set label "$source $west"
        if {![dict exists $pins $east]} {
            result $label 0 "no partner $east"
            continue
        }
        incr pairs
        set west_shapes [dict get $pins $west]
        set east_shapes [dict get $pins $east]
        set problems {}
        if {[llength $west_shapes] == 0 || [llength $west_shapes] != [llength $east_shapes]} {
            lappend problems "[llength $west_shapes] west and [llength $east_shapes] east shapes"
        }
        foreach west_shape $west_shapes east_shape $east_shapes {
            lassign $west_shape west_layer wx0 wy0 wx1 wy1
            lassign $east_shape east_layer ex0 ey0 ex1 ey1
            if {$wx0 != $die_x0} { lappend problems "west shape not on the west edge" }
            if {$ex1 != $die_x1} { lappend problems "east shape not on the east edge" }
            if {$west_layer ne $east_layer} { lappend problems "layers $west_layer and $east_layer" }
            if {$wy0 != $ey0} { lappend problems "offsets [um $wy0] and [um $ey0]" }
            set west_size "[um [expr {$wx1 - $wx0}]] x [um [expr {$wy1 - $wy0}]]"
            set east_size "[um [expr {$ex1 - $ex0}]] x [um [expr {$ey1 - $ey0}]]"
            if {$west_size ne $east_size} { lappend problems "sizes $west_size and $east_size um" }
        }
        lassign [lindex $west_shapes 0] layer x0 y0 x1 y1
        set detail [expr {[llength $problems] ? [join [lsort -unique $problems] ", "] : \
                          "$layer at [um $y0] um, [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um"}]
        result $label [expr {[llength $problems] == 0}] $detail
    }
    set unpaired [llength [lmap east [dict keys $pins bus_out_*] {
        expr {[dict exists $pins [string map {bus_out_ bus_in_} $east]] ? [continue] : $east}
    }]]
    result "$source pairs" [expr {$pairs == $expected_pairs && $unpaired == 0}] \
        "$pairs pairs of $expected_pairs, $unpaired east pins without a west partner"
}

puts "check_pins: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures > 0}]
