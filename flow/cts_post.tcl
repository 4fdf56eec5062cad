# ----------------------------------------------------------------------------
# cts_post.tcl  SRAM clock hookup, port budgets and repair after CTS
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each SRAM joins the leaf net of the nearest flop that hangs off the same
# clock net as the SRAM did before the tree was built.
proc root_net_name {net roots} {
    while {$net ne "NULL"} {
        if {[dict exists $roots [$net getName]]} { return [$net getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return "" }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set roots {}
dict for {sram net_name} $::sram_clock_nets { dict set roots $net_name 1 }

set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set root [root_net_name $clock_net $roots]
    if {$root eq ""} continue
    set box [$inst getBBox]
    dict lappend leaves $root [list [$box xMin] [$box yMin] $clock_net]
}

dict for {sram net_name} $::sram_clock_nets {
    set inst [$block findInst $sram]
    set pin [$inst findITerm clk]
    set pin_box [$pin getBBox]
    set best ""
    if {[dict exists $leaves $net_name]} {
        foreach leaf [dict get $leaves $net_name] {
            lassign $leaf x y net
            set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { set best [$block findNet $net_name] }
    $pin connect $best
    puts "CTS: $sram clock on [$best getName]"
}

# ============================================================================
# Constraints with the built tree
# ============================================================================

# The port budgets count from the mean register clock arrival, which exists
# only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FUXIN_SDC)
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
