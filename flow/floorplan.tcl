# ----------------------------------------------------------------------------
# floorplan.tcl  SRAM placement, keep-outs and scan flop swap
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set die_middle  [expr {double([$die yMax]) / $dbu / 2.0}]

proc microns {value} { return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}] }

# Shift a placed macro down onto the M4 track grid, so that its M4 pins sit
# on tracks.
proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [microns $x] [microns $y]
    set box [[$inst findITerm clk] getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set grid_y [$tracks getGridY]
    set step [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
    set shift [expr {($pin_y - [lindex $grid_y 0]) % $step}]
    $inst setLocation [microns $x] [expr {[microns $y] - $shift}]
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Find the SRAMs
# ============================================================================

set matrix {}
set buffer {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128" && [regexp {u_matrix_store.*bank(\d).*slice(\d)} $name -> bank slice]} {
        dict set matrix $slice $bank $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {u_re_buffer.*u_(low|high)} $name -> half]} {
        dict set buffer $half $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro $name ($master) has no place in the floorplan"
    }
}
foreach slice {0 1 2} {
    foreach bank {0 1} {
        if {![dict exists $matrix $slice $bank]} { error "no SRAM found for bank $bank slice $slice" }
    }
}
foreach half {low high} {
    if {![dict exists $buffer $half]} { error "no RE buffer SRAM found for the $half half" }
}

# ============================================================================
# Matrix store row
# ============================================================================

# Bank 0 is turned by 180 degrees and bank 1 mirrored about the x axis, so
# that both have their pins facing the channel and their clock and address
# pins at the south end.
set store_master [[dict get $matrix 0 0] getMaster]
set store_width  [expr {double([$store_master getWidth]) / $dbu}]
set store_height [expr {double([$store_master getHeight]) / $dbu}]
set channel      12.0
set pair_width   [expr {2 * $store_width + $channel}]
set pair_gap     [expr {($core_right - $core_left - 3 * $pair_width) / 2.0}]
if {$pair_gap < 4.0} { error [format "core is too narrow for the SRAM row (gap %.2f um)" $pair_gap] }

set row_bottom [expr {$core_top - $store_height}]
set pair_left  {}
foreach slice {0 2 1} {
    set x [expr {$core_left + [llength $pair_left] * ($pair_width + $pair_gap)}]
    set x [expr {floor($x / 0.054) * 0.054}]
    lappend pair_left $x
    place_macro_at [dict get $matrix $slice 0] $x $row_bottom R180
    place_macro_at [dict get $matrix $slice 1] [expr {$x + $store_width + $channel}] $row_bottom MX
}

# ============================================================================
# RE buffer
# ============================================================================

# The pair is stacked against the west edge with its pins facing east. Its
# top stays clear of the bus band, whose half-height is taken with an
# allowance for slots skipped at straps.
set buffer_master [[dict get $buffer low] getMaster]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set handle [open [file join [file dirname [info script]] pin_order.cfg]]
regexp -line {^west\s+(?:M\d\s+)+([\d.]+)} [read $handle] -> band_pitch
close $handle
set band_pins 0
foreach bterm [$block getBTerms] {
    if {[string match bus_in_* [$bterm getName]]} { incr band_pins }
}
# The two SRAMs stand 1.08 um (four rows) apart. Abutted, each snapped onto
# the M4 track grid on its own, and their M4 shapes met at the shared edge
# closer than the M4 spacing rule (one routing violation in run r10). The gap
# lies inside the macro halo, so no row is cut into it.
set band_half     [expr {$band_pins * $band_pitch * 1.2 / 2.0}]
set buffer_gap    1.08
set buffer_top    [expr {$die_middle - $band_half - 4.0}]
set buffer_bottom [expr {$buffer_top - 2 * $buffer_height - $buffer_gap}]
if {$buffer_bottom < $core_bottom} { error "the RE buffer does not fit below the bus band" }

place_macro_at [dict get $buffer low]  $core_left $buffer_bottom R180
place_macro_at [dict get $buffer high] $core_left [expr {$buffer_bottom + $buffer_height + $buffer_gap}] R180
set low_top     [[[dict get $buffer low] getBBox] yMax]
set high_bottom [[[dict get $buffer high] getBBox] yMin]
if {$high_bottom - $low_top < [microns 1.0]} { error "the RE buffer SRAMs stand closer than 1 um" }

# ============================================================================
# Keep-outs
# ============================================================================

# Soft blockages keep the global placer out of the pin channels, so that no
# flop lands there and the channels stay free for the read buses. The gaps
# between pairs are blocked too when they are narrow enough to become
# congested notches.
set row_boxes {}
foreach slice {0 2 1} {
    lappend row_boxes [[dict get $matrix $slice 0] getBBox] [[dict get $matrix $slice 1] getBBox]
}
foreach {left right} $row_boxes {
    set blockage [odb::dbBlockage_create $block [$left xMax] [expr {min([$left yMin], [$right yMin])}] \
                      [$right xMin] [$core yMax]]
    $blockage setSoft
}
set gaps {}
if {$pair_gap < 20.0} { set gaps [lrange $row_boxes 1 end-1] }
foreach {left right} $gaps {
    set blockage [odb::dbBlockage_create $block [$left xMax] [expr {min([$left yMin], [$right yMin])}] \
                      [$right xMin] [$core yMax]]
    $blockage setSoft
}

# ============================================================================
# Scan flops
# ============================================================================

source [file join [file dirname [info script]] scan_swap.tcl]
