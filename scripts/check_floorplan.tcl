# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, pin and scan targets on a placed database
# ----------------------------------------------------------------------------

set failures 0

proc result {name ok detail} {
    puts [format "%-28s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

proc um {value} { return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ============================================================================
# Outline
# ============================================================================

# The utilization is taken from the synthesized netlist, as the outline was.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CHECK_SYNTH)
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect      [expr {$core_height / $core_width}]
result "utilization" [expr {abs($utilization - 0.54) <= 0.003}] \
    [format "%.4f (cells %.1f um2, macros %.1f um2, core %.3f x %.3f um)" \
         $utilization $cell_area $macro_area $core_width $core_height]
result "aspect" [expr {abs($aspect - 1.5) <= 0.01}] [format "%.4f" $aspect]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
result "die area" [expr {$die_area >= 71300.0 && $die_area <= 71700.0}] \
    [format "%.1f um2 (goal 71,300 to 71,700)" $die_area]

# ============================================================================
# Macros
# ============================================================================

set store {}
set buffer {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {u_matrix_store.*bank(\d).*slice(\d)} $name -> bank slice]} { dict set store $slice $bank $inst }
    if {[regexp {u_re_buffer.*u_(low|high)} $name -> half]} { dict set buffer $half $inst }
}

set planned {0 R180 1 MX}
foreach slice {0 1 2} {
    foreach bank {0 1} {
        if {![dict exists $store $slice $bank]} {
            result "sram bank $bank slice $slice" 0 "not found"
            continue
        }
        set inst [dict get $store $slice $bank]
        set box [$inst getBBox]
        set north [expr {[$core yMax] - [$box yMax] <= 100}]
        set orient [expr {[$inst getOrient] eq [dict get $planned $bank]}]
        result "sram bank $bank slice $slice" [expr {$north && $orient}] \
            [format "%s at %.3f %.3f, top %.3f below core" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
                 [um [expr {[$core yMax] - [$box yMax]}]]]
    }
    if {[dict exists $store $slice 0] && [dict exists $store $slice 1]} {
        set gap [um [expr {[[[dict get $store $slice 1] getBBox] xMin] - [[[dict get $store $slice 0] getBBox] xMax]}]]
        result "channel slice $slice" [expr {$gap >= 10.0 && $gap <= 14.0}] [format "%.3f um" $gap]
        dict set channel $slice [list [[[dict get $store $slice 0] getBBox] xMax] [[[dict get $store $slice 0] getBBox] yMin] \
                                      [[[dict get $store $slice 1] getBBox] xMin] [[[dict get $store $slice 1] getBBox] yMax]]
    }
}
if {[dict size $store] == 3} {
    set west [[[dict get $store 0 0] getBBox] xMin]
    set middle [[[dict get $store 2 0] getBBox] xMin]
    set east [[[dict get $store 1 0] getBBox] xMin]
    result "slice order" [expr {$west < $middle && $middle < $east}] "slice 0 west, 2 middle, 1 east"
}

# ============================================================================
# Pins
# ============================================================================

proc pin_shape {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set mismatched {}
set off_edge {}
set band_low {}
set band_high {}
set band_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match bus_in_* $name]} continue
    set east_name [string map {bus_in_ bus_out_} $name]
    lassign [pin_shape $bterm] layer x0 y0 x1 y1
    lassign [pin_shape [$block findBTerm $east_name]] east_layer ex0 ey0 ex1 ey1
    if {$layer ne $east_layer || $y0 != $ey0 || $y1 != $ey1} { lappend mismatched $name }
    if {$x0 != [$die xMin] || $ex1 != [$die xMax]} { lappend off_edge $name }
    dict incr band_layers $layer
    set band_low  [expr {$band_low eq ""  ? $y0 : min($band_low, $y0)}]
    set band_high [expr {$band_high eq "" ? $y1 : max($band_high, $y1)}]
}
result "bus pin offsets" [expr {[llength $mismatched] == 0}] \
    "[llength $mismatched] west and east pins differ [lrange $mismatched 0 3]"
result "bus pin edges" [expr {[llength $off_edge] == 0}] "[llength $off_edge] off the west or east edge"
result "bus pin layers" [expr {[lsort [dict keys $band_layers]] eq {M4 M6}}] $band_layers
set band_centre [um [expr {($band_low + $band_high) / 2}]]
set die_middle [um [expr {[$die yMax] / 2}]]
result "bus band" [expr {abs($band_centre - $die_middle) <= 2.0}] \
    [format "%.3f to %.3f um, centre %.3f, die middle %.3f" [um $band_low] [um $band_high] $band_centre $die_middle]

set south {}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [string match bus_* $name]} continue
    lassign [pin_shape $bterm] layer x0 y0 x1 y1
    if {$layer ne "M5" || $y0 != [$die yMin]} { lappend wrong $name }
    lappend south [list $x0 $name]
}
result "south pins" [expr {[llength $wrong] == 0}] "[llength $south] pins, [llength $wrong] off the south edge or M5 [lrange $wrong 0 3]"
set first [lmap pin [lrange [lsort -integer -index 0 $south] 0 3] { lindex $pin 1 }]
result "clock corner" [expr {[lsort $first] eq [lsort {clk_core clk_cfg rst_core_n rst_cfg_n}]}] \
    "westmost south pins: $first"

foreach half {low high} {
    if {![dict exists $buffer $half]} {
        result "re buffer $half" 0 "not found"
        continue
    }
    set inst [dict get $buffer $half]
    set box [$inst getBBox]
    set ok [expr {[$box xMin] == [$core xMin] && [$box yMax] < $band_low && [$inst getOrient] eq "R180"}]
    result "re buffer $half" $ok [format "%s at %.3f %.3f, top %.3f under band %.3f" [$inst getOrient] \
                                      [um [$box xMin]] [um [$box yMin]] [um [$box yMax]] [um $band_low]]
}

# ============================================================================
# Keep-outs
# ============================================================================

set uncovered {}
set flops_inside 0
dict for {slice box} $channel {
    lassign $box x0 y0 x1 y1
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [$area xMin] <= $x0 && [$area xMax] >= $x1 && [$area yMin] <= $y0 + 100} { set covered 1 }
    }
    if {!$covered} { lappend uncovered $slice }
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set cell [$inst getBBox]
        set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} { incr flops_inside }
    }
}
result "channel blockages" [expr {[llength $uncovered] == 0}] "uncovered slices: $uncovered"
result "channel flops" [expr {$flops_inside == 0}] "$flops_inside flops inside the channels"

set halo_rows 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] &&
            [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} { incr halo_rows }
    }
}
result "macro halos" [expr {$halo_rows == 0}] "$halo_rows rows under a macro"

# ============================================================================
# Layers
# ============================================================================

set handle [open [file join [file dirname [info script]] .. flow config.mk]]
set settings [read $handle]
close $handle
regexp -line {MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> min_layer
regexp -line {MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer
result "routing layers" [expr {$min_layer eq "M2" && $max_layer eq "M7"}] "$min_layer to $max_layer"

set high_shapes 0
set supply_pin_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[[$wire getTechLayer] getRoutingLevel] > 7} { incr high_shapes }
        }
    }
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] { dict incr supply_pin_layers [[$box getTechLayer] getName] }
            }
        }
    }
}
result "supply top layer" [expr {$high_shapes == 0 && [dict keys $supply_pin_layers] eq "M7"}] \
    "$high_shapes grid shapes above M7, supply pins on [dict keys $supply_pin_layers]"

# ============================================================================
# Scan chains
# ============================================================================

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

# Trace back through buffers, inverters and clock gates to a port or to the
# output of a multi-input cell.
proc source_of {net} {
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind ne "pin"} { return [list $kind $driver] }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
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

# The SI pins and scan outputs that a net reaches through buffers.
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
                continue
            }
            set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
            set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend queue [[lindex $outputs 0] getNet]
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

set chains 0
set chained 0
set longest 0
set bad {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} { lappend bad "chain $index forks or stops after $length"; break }
        set load [lindex $loads 0]
        if {[$load getName] eq "scan_out\[$index\]"} { set ended 1; break }
        if {[string match "scan_out*" [$load getName]]} { lappend bad "chain $index ends on [$load getName]"; break }
        set last [$load getInst]
        incr length
        dict set clocks [lindex [source_of [[$last findITerm CLK] getNet]] 1] 1
        set net [[$last findITerm QN] getNet]
    }
    if {!$ended} {
        if {[llength $bad] == 0 || ![string match "chain $index *" [lindex $bad end]]} {
            lappend bad "chain $index is not stitched"
        }
        continue
    }
    incr chains
    incr chained $length
    set longest [expr {max($longest, $length)}]
    if {[dict size $clocks] != 1} { lappend bad "chain $index mixes [dict keys $clocks]" }
    lassign [source_of [[$last findITerm D] getNet]] kind origin
    if {$kind eq "port" && [string match rst_* $origin]} { lappend bad "chain $index ends on synchronizer [$last getName]" }
}
result "scan chains" [expr {$index > 0 && $chains == $index && [llength $bad] == 0}] "$chains of $index stitched, [lrange $bad 0 2]"
result "scan chain length" [expr {$longest <= 400 && $longest > 0}] "longest $longest flops"
result "scan coverage" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on chains"

# ============================================================================
# Threshold voltage
# ============================================================================

set logic 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr logic
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
result "slvt share" [expr {$share <= 32.0}] [format "%.1f%% of %d cells" $share $logic]

puts [format "check_floorplan: %d failed" $failures]
exit [expr {$failures > 0}]
