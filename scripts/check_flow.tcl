# ----------------------------------------------------------------------------
# check_flow.tcl  Constraint, macro and supply checks on a placed database
# ----------------------------------------------------------------------------

set database  $::env(CHECK_DB)
set sdc_files $::env(CHECK_SDC)
set platform  $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc result {name ok detail} {
    puts [format "%-24s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

# ============================================================================
# Design
# ============================================================================

foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] {
    if {![string match *250407* $lib]} { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Constraints
# ============================================================================

# Every object query in the SDC must match something. The query commands are
# wrapped while the files are read, so that an empty match stops the read.
set empty_matches {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::original_$command
    proc ::$command {args} [format {
        set found [::original_%1$s {*}$args]
        if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
            lappend ::empty_matches "%1$s $args"
        }
        return $found
    } $command]
}

# The flow times the first mode. The others are read for empty matches only,
# because OpenSTA passes no clock through a gate whose SE is held at 1.
foreach sdc $sdc_files {
    set before [llength $empty_matches]
    read_sdc $sdc
    result "sdc [file tail $sdc]" [expr {[llength $empty_matches] == $before}] \
        [join [lrange $empty_matches $before end] "; "]
    if {$sdc ne [lindex $sdc_files 0]} continue

    sta::redirect_string_begin
    check_setup -verbose
    set report [string trim [sta::redirect_string_end]]
    set lines [split $report "\n"]
    set detail [join [lrange $lines 0 5] " "]
    if {[llength $lines] > 6} { append detail " ..." }
    result "setup [file tail $sdc]" [expr {$report eq ""}] $detail
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set overlaps {}
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend overlaps [$other getName]
        }
    }
    result "macro [$inst getName]" [expr {$inside && $fixed && [llength $overlaps] == 0}] \
        [format "%s at %.3f %.3f, %s%s" [$inst getOrient] [expr {double([$box xMin]) / $dbu}] \
             [expr {double([$box yMin]) / $dbu}] [$inst getPlacementStatus] \
             [expr {[llength $overlaps] ? ", overlaps $overlaps" : ""}]]
}

# ============================================================================
# Supplies
# ============================================================================

# Cells added by the placer get their supply pins only at the next
# global_connect, so the stored rules are applied first. A pin that no rule
# reaches stays open.
global_connect
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} { incr open_pins }
    }
}
result "supply pins" [expr {$open_pins == 0}] "$open_pins supply pins off their net"

foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        result "supply net $name" 0 "missing"
        continue
    }
    set connected [expr {![catch {check_power_grid -net $name -floorplanning}]}]
    result "supply net $name" [expr {$connected && [llength [$net getBTerms]] > 0}] \
        "[llength [$net getBTerms]] block pins, grid [expr {$connected ? "connected" : "open"}]"

    # Each macro must have grid vias inside its outline on this net.
    foreach inst $macros {
        set box [$inst getBBox]
        set vias 0
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} continue
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
                    [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} { incr vias }
            }
        }
        result "supply $name [$inst getName]" [expr {$vias > 0}] "$vias vias"
    }
}

puts [format "check_flow: %d failed" $failures]
exit [expr {$failures > 0}]
