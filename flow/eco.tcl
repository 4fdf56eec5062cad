# ----------------------------------------------------------------------------
# eco.tcl  Timing and electrical ECO on the routed database
# ----------------------------------------------------------------------------

set step     $::env(ECO_STEP)
set reports  $::env(ECO_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

# Margins over the flow's own extraction, which gave the same setup and
# slew misses as sign-off on the routed database of run r12
set setup_margin 5.0
set hold_margin  3.0

# Every endpoint still below the hold margin after the Vt swaps gets delay
# buffers. The routing step then routes only the nets that the repair
# changed, so a buffer no longer moves the slack of unrelated paths.
set hold_floor   $hold_margin

# Register clock pins are held to 60 ps of slew at TT. Leaf nets whose worst
# clock pin is above clock_slew_limit are split.
set clock_slew_limit 57.0

# ============================================================================
# Libraries, design and parasitics
# ============================================================================

proc load_design {database corners} {
    global platform
    set library_dir $platform/lib/NLDM
    define_corners {*}$corners
    foreach corner $corners {
        set tag [string toupper $corner]
        set libraries [lsort [glob -nocomplain $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${tag}_nldm_2{11120,20122,20123}.lib*]]
        if {[llength $libraries] != 15} { error "expected 15 $tag cell libraries, found [llength $libraries]" }
        foreach library $libraries { read_liberty -corner $corner $library }
        foreach macro {fakeram_256x128 fakeram_256x64} { read_liberty -corner $corner $library_dir/$macro.lib }
    }
    read_db $database
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M6
}

# The extraction runs in a session of its own (step extract), because
# extract_parasitics rewrites the wires of the database it runs on (run
# r18: a sample of 4,338 nets held 200,584 wire codes in the routed database
# and 37,997 after the extraction, and sign-off's drc found 34,568
# V1.M2.EN.2 markers on a database written after it). The repair session
# then keeps the router's wires and can write its database.
proc extract {spef} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}

# The extraction is read once for each corner: read once without a corner,
# it reached the slow corner only, and on run r16's final database the
# clock's mean arrival then read 4.7 ps early at TT and 9.7 ps early at FF.
# The constraints are read after it, since their port budgets take as
# reference the register nearest the mean clock arrival, and chosen before
# the parasitics that register stood 4.3 ps later at FF than sign-off's
# (r16: the input hold path scan_in[18] to off_im[2][11] stayed above the
# 3 ps hold margin here and read -2.5 ps at sign-off; read this way, the
# same session reads -2.49 ps, as sign-off does).
proc read_parasitics {spef corners} {
    if {![file exists $spef]} { error "no extraction $spef; run the extract step first" }
    foreach corner $corners { read_spef -corner $corner $spef }
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
}

# Worst setup and hold for each corner, and the electrical misses. The
# checker counts are valid only after report_check_types.
proc figures {label} {
    set out [open $::reports/figures.txt a]
    foreach scene [sta::scenes] {
        set line [format "%-14s %-3s" $label $scene]
        foreach kind {max min} {
            set worst [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1 -sort_by_slack]
            set worst [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
            set failing [llength [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 100000 \
                                      -endpoint_path_count 1 -slack_max 0]]
            append line [format "  %s %7s ps, %5d failing" [expr {$kind eq "max" ? "setup" : "hold"}] $worst $failing]
        }
        puts $line
        puts $out $line
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/electrical_[string map {" " _} $label].txt
    set line [format "%-14s all  slew %d, capacitance %d, fanout %d" $label [sta::max_slew_violation_count] \
                  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    puts $line
    puts $out $line
    close $out
}

# The port budgets take one reference register for all three corners, the
# one nearest the mean clock arrival at every corner, while sign-off loads one
# corner at a time and takes the register nearest that corner's mean. Input
# and output paths here are therefore off by the difference between the two
# registers' arrivals at each corner, which is written to the figures.
proc reference_offsets {} {
    set out [open $::reports/figures.txt a]
    foreach clock {clk_core clk_cfg} {
        lassign [::clock_arrival::measure $clock] name pins means
        set chosen [lindex [array get ::clock_arrival::chosen $clock,*] 1]
        if {$chosen eq ""} { error "no reference register chosen for $clock" }
        set rising [dict get [::clock_arrival::at_vertex [lindex [$chosen vertices] 0] rise 1] $clock]
        dict for {corner mean} $means {
            set nearest ""
            dict for {pin corners} $pins {
                set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                if {![dict exists $arrivals $clock $corner]} continue
                set offset [expr {abs([dict get $arrivals $clock $corner] - $mean)}]
                if {$nearest eq "" || $offset < $nearest} {
                    set nearest $offset
                    set own [dict get $arrivals $clock $corner]
                }
            }
            set line [format "reference      %-3s %s: %+.2f ps against the corner's own choice" $corner $clock \
                          [expr {([dict get $rising $corner] - $own) * 1e12}]]
            puts $line
            puts $out $line
        }
    }
    close $out
}

# Nets with a pin over its slew limit, from the checker's report, as pairs
# of the database net and the timing net
proc slew_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set nets {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getNet] getName] [list [$iterm getNet] [get_nets -of_objects $pin]]
    }
    return [dict values $nets]
}

# Register clock pins above the clock slew limit at TT, as lists of the
# slew, the pin and the leaf net's database object, worst first
proc clock_slew_pins {limit} {
    set rows {}
    foreach pin [all_registers -clock_pins] {
        sta::redirect_string_begin
        report_slews -scenes tt -digits 2 $pin
        set report [sta::redirect_string_end]
        if {![regexp {\^ [-0-9.]+:([-0-9.]+) } $report -> slew]} { error "no TT slew at [get_full_name $pin]: $report" }
        if {$slew <= $limit} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        lappend rows [list $slew [get_full_name $pin] [$iterm getNet]]
    }
    return [lsort -real -decreasing -index 0 $rows]
}

proc report_clock_slew {label limit} {
    set rows [clock_slew_pins [expr {$limit - 10.0}]]
    set above 0
    foreach row $rows { if {[lindex $row 0] > $limit} { incr above } }
    set worst [expr {[llength $rows] ? [format "worst %.1f ps at %s" {*}[lrange [lindex $rows 0] 0 1]] : "none within 10 ps"}]
    set line [format "%-14s tt   clock pins above %.1f ps: %d, %s" $label $limit $above $worst]
    puts $line
    set out [open $::reports/clock_slew.txt a]
    puts $out $line
    foreach row [lrange $rows 0 9] { puts $out [format "    %6.1f ps  %s" {*}[lrange $row 0 1]] }
    close $out
    return $above
}

proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# The buffer or inverter of the same Vt some steps larger
proc larger_master {name steps} {
    if {![regexp {^(BUF|INV)x\S+_ASAP7_75t_(L|R|SL)$} $name -> family vt]} { return "" }
    set sizes [dict get {
        BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
        INV {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    } $family]
    set index [lsearch -exact $sizes [regsub {_ASAP7_75t_.*$} $name {}]]
    if {$index < 0} { return "" }
    set index [expr {min($index + $steps, [llength $sizes] - 1)}]
    set larger [lindex $sizes $index]_ASAP7_75t_$vt
    return [expr {$larger eq $name ? "" : $larger}]
}

# The same cell one Vt slower, or nothing for RVT and for registers whose
# slower twin is missing
proc slower_master {name} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base vt]} { return "" }
    set slower ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]
    return [expr {[[ord::get_db] findMaster $slower] eq "NULL" ? "" : $slower}]
}

proc geometry_of {master} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}

proc placement_of {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc pins_of {block} {
    set state {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $state
}

# ============================================================================
# Extraction
# ============================================================================

if {$step eq "extract"} {
    read_db $::env(ECO_IN)
    extract $reports/before.spef
}

# ============================================================================
# Repair
# ============================================================================

if {$step eq "repair"} {
    load_design $::env(ECO_IN) {ss tt ff}
    set block [ord::get_db_block]
    set masters_before [dict create]
    foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
    file delete $reports/figures.txt
    read_parasitics $reports/before.spef {ss tt ff}
    figures "routed"
    reference_offsets
    file delete $reports/clock_slew.txt
    report_clock_slew "routed" $clock_slew_limit

    # Vt swaps keep each cell's footprint and pins, so they need no routing.
    # The resizer's own Vt swap stops with a segmentation fault on extracted
    # parasitics, so the swap is done here: every combinational cell on a
    # path within the setup margin at SS is moved to SLVT, round by round.
    # Registers keep their Vt, since a faster clock-to-output would take
    # hold slack from the shift paths they launch.
    set swapped 0
    for {set round 0} {$round < 8} {incr round} {
        set pins {}
        foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $setup_margin] {
            foreach point [get_property $path points] { lappend pins [get_property $point pin] }
        }
        set count 0
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name]} continue
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
            set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr count
        }
        incr swapped $count
        puts "ECO: Vt round $round, [llength $pins] path pins, $count cells to SLVT"
        if {$count == 0} break
    }
    puts "ECO: $swapped cells swapped to SLVT"
    figures "Vt swap"

    # Hold by Vt: the first cell of a path below the hold margin at any
    # corner, its launching register first, that can move one step to a
    # slower Vt (SLVT to LVT, LVT to RVT) and keep the setup margin through
    # its output does so. A swap that breaks the margin is undone. This too
    # needs no routing.
    set slowed 0
    for {set round 0} {$round < 6} {incr round} {
        set paths {}
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $hold_margin] {
            lappend paths [lmap point [get_property $path points] { get_property $point pin }]
        }
        set count 0
        set done {}
        foreach pins $paths {
            foreach pin [lrange $pins 0 end-1] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $done [$inst getName]]} continue
                set master [$inst getMaster]
                set slower [slower_master [$master getName]]
                if {$slower eq "" || [get_property $pin slack_max] < $setup_margin} continue
                $inst swapMaster [[ord::get_db] findMaster $slower]
                if {[get_property $pin slack_max] < $setup_margin} {
                    $inst swapMaster $master
                    continue
                }
                dict set done [$inst getName] 1
                incr count
                break
            }
        }
        incr slowed $count
        puts "ECO: hold Vt round $round, [llength $paths] paths, $count cells slowed"
        if {$count == 0} break
    }
    puts "ECO: $slowed cells moved to a slower Vt"
    figures "hold Vt"

    # Slew by Vt: the driver of a net with a pin over its limit moves to SLVT.
    set faster 0
    foreach pair [slew_nets] {
        lassign $pair net sta_net
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set name [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
            set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL"} continue
            [$iterm getInst] swapMaster $twin
            incr faster
        }
    }
    puts "ECO: $faster slew drivers swapped to SLVT"
    figures "slew Vt"

    set clock_left [report_clock_slew "slew Vt" $clock_slew_limit]

    # With nothing left for slew, clock pin slew or hold, the swaps alone
    # make the ECO, and the routing step has nothing to do.
    set slew_left [expr {[llength [slew_nets]] + $clock_left}]
    set hold_left [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                                -slack_max $hold_floor]]
    # ECO_ROUTING=0 stops here whatever is left, for a trial of the swaps
    # alone.
    set routing [expr {[info exists ::env(ECO_ROUTING)] ? $::env(ECO_ROUTING) : 1}]
    set out [open $reports/changes.txt w]
    puts $out [expr {$slew_left + $hold_left && $routing ? "routing" : "swaps"}]
    close $out

    # Vt swaps alone are listed, and the routing step applies them to the
    # routed database, which then needs no routing.
    set out [open $reports/swaps.txt w]
    set listed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters_before $name] || [dict get $masters_before $name] eq $master} continue
        puts $out [list $name [dict get $masters_before $name] $master]
        incr listed
    }
    close $out
    puts "ECO: $listed cells with a new Vt listed in swaps.txt"
    if {$slew_left + $hold_left == 0 || !$routing} {
        puts "ECO: no routing change ($slew_left slew nets and $hold_left hold endpoints left)"
        exit 0
    }

    # Fillers are taken out, so that resized and new cells find room.
    set fillers [lsort -unique [lmap inst [$block getInsts] {
        if {![string match FILLER_* [$inst getName]]} continue
        [$inst getMaster] getName
    }]]
    set out [open $reports/fillers.txt w]
    puts $out $fillers
    close $out
    remove_fillers

    set placed_before [placement_of $block]
    set pins_before   [pins_of $block]
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -clock M6-M7
    set_routing_layers -signal M2-M7
    global_route -start_incremental

    # Clock pin slew: a leaf net with a register clock pin above the limit at
    # TT gets a copy of its driver (clock gate or buffer), which takes the
    # farther half of its pins. The tree stage builds leaves the same way.
    set clock_split 0
    set leaf_nets {}
    foreach row [clock_slew_pins $clock_slew_limit] { dict set leaf_nets [[lindex $row 2] getName] [lindex $row 2] }
    dict for {name net} $leaf_nets {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} continue
        set inst [$driver getInst]
        lassign [centre_of [$inst getBBox]] driver_x driver_y
        set sinks {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            lassign [centre_of [$iterm getBBox]] x y
            lappend sinks [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        }
        if {[llength $sinks] < 2} continue
        set far [lrange [lsort -real -index 3 $sinks] [expr {[llength $sinks] / 2}] end]
        set copy [odb::dbInst_create $block [$inst getMaster] eco_clock_$clock_split]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        set copy_net [odb::dbNet_create $block eco_clock_${clock_split}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
        foreach sink $far {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $far { lindex $sink 1 }]] / [llength $far]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $far { lindex $sink 2 }]] / [llength $far]}]
        $copy setLocation [expr {round($centre_x * 1000)}] [expr {round($centre_y * 1000)}]
        $copy setPlacementStatus PLACED
        puts "ECO: leaf net $name split, [llength $far] of [llength $sinks] pins to eco_clock_$clock_split"
        incr clock_split
    }
    puts "ECO: $clock_split leaf clock nets split"
    report_clock_slew "clock split" $clock_slew_limit

    # Slew: the driver of each net with a pin over its limit is sized up two
    # steps within its buffer or inverter family. A driver already at the
    # largest size keeps the nearer half of its loads, and the farther half
    # gets a buffer of its own at their centre.
    set split 0
    for {set round 0} {$round < 4} {incr round} {
        set nets [slew_nets]
        set count 0
        foreach pair $nets {
            lassign $pair net sta_net
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq ""} continue
            set bigger [larger_master [[$driver getMaster] getName] 2]
            if {$bigger ne ""} {
                $driver swapMaster [[ord::get_db] findMaster $bigger]
                incr count
                continue
            }
            lassign [centre_of [$driver getBBox]] driver_x driver_y
            set loads {}
            foreach pin [get_pins -of_objects $sta_net] {
                if {[get_property $pin direction] ne "input"} continue
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL"} continue
                lassign [centre_of [$iterm getBBox]] x y
                lappend loads [list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
            }
            if {[llength $loads] < 2} continue
            set far [lrange [lsort -real -index 3 $loads] [expr {[llength $loads] / 2}] end]
            set centre_x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / [llength $far]}]
            set centre_y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / [llength $far]}]
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $sta_net -load_pins [lmap load $far { lindex $load 0 }] \
                -location [list $centre_x $centre_y] -buffer_name eco_split_$split
            incr split
            incr count
        }
        puts "ECO: slew round $round, [llength $nets] nets, $count drivers sized up or split"
        if {$count == 0} break
    }
    puts "ECO: $split nets split"
    figures "slew repair"

    # Hold: delay buffers in front of each endpoint below the hold floor at
    # any corner, aimed at the hold margin, as many as its setup slack at SS
    # allows (25 ps a buffer, 10 ps left over).
    set inserted 0
    for {set round 0} {$round < 6} {incr round} {
        set found {}
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $hold_floor] {
            lappend found [list [get_property $path endpoint] [get_property $path slack]]
        }
        set wanted 0
        foreach item $found {
            lassign $item pin slack
            set count [expr {min(4, max(1, int(ceil(($hold_margin - $slack) / 10.0))))}]
            set setup [get_property $pin slack_max]
            set count [expr {min($count, int(floor(($setup - 10.0) / 25.0)))}]
            if {$count < 1} continue
            set object [sta::sta_to_db_pin $pin]
            if {$object eq "NULL"} continue
            set box [$object getBBox]
            set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
            for {set copy 0} {$copy < $count} {incr copy} {
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                    -location $location -buffer_name eco_hold_$inserted
                incr inserted
            }
            incr wanted
        }
        puts "ECO: hold round $round, [llength $found] endpoints below $hold_floor ps, $wanted buffered"
        if {$wanted == 0} break
    }
    puts "ECO: $inserted hold buffers"
    figures "hold repair"

    # Only new and resized cells are moved by the legalizer. A Vt swap keeps
    # the cell's geometry, so such a cell is held too.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} continue
        if {[geometry_of [lindex [dict get $placed_before $name] 0]] ne [geometry_of [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Every net with a new, moved or resized pin, or a new set of pins, loses
    # its wires.
    set changed {}
    set placed_boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed_before $name]} {
            lassign [dict get $placed_before $name] master x y orient
            if {[geometry_of $master] eq [geometry_of [[$inst getMaster] getName]] &&
                [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
        }
        if {![string match FILLER_* $name]} {
            set box [$inst getBBox]
            lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
        }
    }

    # A cell beside a new or moved one can lose the access point that its
    # pins' wires use, and the router then stops (DRT-1231; on run r22's
    # trial, the scan enable pin of a flop beside a hold buffer). The nets of
    # every cell within a micron and a row of a placed cell are routed again.
    set neighbours 0
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} continue
        set box [$inst getBBox]
        foreach placed $placed_boxes {
            lassign $placed x0 y0 x1 y1
            if {[$box xMax] < $x0 - 1000 || [$box xMin] > $x1 + 1000 || [$box yMax] < $y0 - 270 || [$box yMin] > $y1 + 270} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed [$net getName]]} {
                    dict set changed [$net getName] $net
                    incr neighbours
                }
            }
            break
        }
    }
    puts "ECO: [llength $placed_boxes] cells placed, $neighbours nets of their neighbours added"
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set changed $name $net }
    }
    set destroyed 0
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "ECO: [dict size $changed] nets changed, $destroyed of them lost their wires"
    set out [open $reports/changed_nets.txt w]
    puts $out [join [lsort [dict keys $changed]] "\n"]
    close $out
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    write_db $::env(ECO_OUT)
}

# ============================================================================
# Routing
# ============================================================================

if {$step eq "route"} {
    set in [open $reports/changes.txt]
    set changes [string trim [read $in]]
    close $in

    # Vt swaps alone: the routed database (ECO_BASE), read afresh, takes the
    # listed masters, and its wires stay the router's.
    if {$changes eq "swaps"} {
        read_db $::env(ECO_BASE)
        set block [ord::get_db_block]
        set in [open $reports/swaps.txt]
        set applied 0
        while {[gets $in line] >= 0} {
            lassign $line name before after
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "swaps.txt: no instance $name in $::env(ECO_BASE)" }
            if {[[$inst getMaster] getName] ne $before} { error "swaps.txt: $name is [[$inst getMaster] getName], not $before" }
            set master [[ord::get_db] findMaster $after]
            if {$master eq "NULL"} { error "swaps.txt: no master $after" }
            $inst swapMaster $master
            incr applied
        }
        close $in
        puts "ECO: $applied Vt swaps applied to $::env(ECO_BASE)"
        write_db $::env(ECO_OUT)
        exit 0
    }
    if {$changes ne "routing"} { error "changes.txt: unknown change '$changes'" }

    # Only the nets that the repair changed have no wires, and the router
    # routes them from their new guides and keeps the others. On run r14 the
    # router saw 5.6 million violations in its first pass over kept wires,
    # because those came from a session that had run the extraction, which
    # rewrites wires. The repair now reads its extraction from a session of
    # its own.
    read_db $::env(ECO_IN)

    # Pins that the router found without an access point on an earlier try
    # (DRT-1231, collected by eco.mk) lose their nets' wires.
    if {[file exists $reports/access_pins.txt]} {
        set in [open $reports/access_pins.txt]
        foreach name [split [read -nonewline $in] "\n"] {
            set iterm [[ord::get_db_block] findITerm $name]
            if {$iterm eq "NULL"} { error "access_pins.txt: no pin $name" }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "ECO: net [$net getName] of $name routed again"
                set out [open $reports/changed_nets.txt a]
                puts $out [$net getName]
                close $out
            }
        }
        close $in
    }
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    puts "ECO: $unrouted nets to route"
    set route_args {-or_seed 7 -droute_end_iter 40 -verbose 1 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}
    detailed_route -output_drc $reports/drc.rpt {*}$route_args
    for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route -output_drc $reports/drc.rpt {*}$route_args
    }
    check_antennas -report_file $reports/antennas.log

    set in [open $reports/fillers.txt]
    set fillers [read -nonewline $in]
    close $in
    filler_placement $fillers
    global_connect
    check_placement -verbose
    write_db $::env(ECO_OUT)
}

# ============================================================================
# Figures after the ECO
# ============================================================================

if {$step eq "check"} {
    load_design $::env(ECO_IN) {ss tt ff}
    extract $reports/after.spef
    read_parasitics $reports/after.spef {ss tt ff}
    figures "after ECO"
    reference_offsets
    report_clock_slew "after ECO" $clock_slew_limit
}
