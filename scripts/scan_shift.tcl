# ----------------------------------------------------------------------------
# scan_shift.tcl  Chain lengths and parities, and the netlist to shift
# ----------------------------------------------------------------------------

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Every SI pin and scan output that a net reaches through buffers and
# inverters, each with the number of inverters passed on the way.
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current inversions
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
                continue
            }
            if {![regexp {^(BUF|INV|HB)} $master kind]} continue
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend queue [list [$pin getNet] [expr {$inversions + ($kind eq "INV")}]]
                }
            }
        }
    }
    return $found
}

# ============================================================================
# Chain trace
# ============================================================================

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}

set table [open $::env(SCAN_CHAINS) w]
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set net [$port getNet]
    if {$net eq "NULL"} { error "scan_in\[$index\] is not connected" }
    set length 0
    set inversions 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "chain $index reaches [llength $loads] scan loads after $length flops: [lrange $loads 0 3]"
        }
        lassign [lindex $loads 0] kind load passed
        incr inversions $passed
        if {$kind eq "port"} {
            if {$load ne "scan_out\[$index\]"} { error "chain $index ends on $load" }
            break
        }
        incr length
        incr inversions
        if {$length > $flops} { error "chain $index loops" }
        set net [[$load findITerm QN] getNet]
    }
    puts $table "$index $length [expr {$inversions % 2}]"
    puts [format "chain %2d  %3d flops  %d inversions" $index $length $inversions]
    incr index
}
close $table

write_verilog $::env(SCAN_NETLIST)
