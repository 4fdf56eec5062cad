# ----------------------------------------------------------------------------
# outline.tcl  Die and core outline from the synthesized netlist
# ----------------------------------------------------------------------------

set utilization 0.54
set aspect      1.5
set margin      2.16

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set dbu   [$tech getDbUnitsPerMicron]

# ============================================================================
# Cell and macro area
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ============================================================================
# Core size on the site and row grid
# ============================================================================

set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width     [expr {sqrt($core_area / $aspect)}]
set width     [expr {round($width / $site_width) * $site_width}]
set height    [expr {round($core_area / $width / $row_height) * $row_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 \
                          [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.4f, aspect %.4f" \
          $cell_area $macro_area $width $height \
          [expr {($cell_area + $macro_area) / ($width * $height)}] [expr {$height / $width}]]
