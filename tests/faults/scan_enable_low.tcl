# ----------------------------------------------------------------------------
# scan_enable_low.tcl  Test fault: one chain 7 flop with SE tied low
# ----------------------------------------------------------------------------

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# The tenth flop of chain 7, found by following SI pins from its input.
set net [[$block findBTerm {scan_in[7]}] getNet]
for {set step 0} {$step < 10} {incr step} {
    set flop ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set flop [$iterm getInst] }
    }
    if {$flop eq ""} { error "chain 7 has no SI load after $step flops" }
    set net [[$flop findITerm QN] getNet]
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] fault_scan_enable_tie]
set low [odb::dbNet_create $block fault_scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "scan_enable_low: SE of [$flop getName] tied low"

write_db $::env(FAULT_OUT)
