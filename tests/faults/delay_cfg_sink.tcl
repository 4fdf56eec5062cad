# ----------------------------------------------------------------------------
# delay_cfg_sink.tcl  Test fault: two delay cells at a clk_cfg flop
# ----------------------------------------------------------------------------

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# The register behind cfg_irq, found through any port buffers.
set net [[$block findBTerm cfg_irq] getNet]
set flop ""
while {$flop eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "no register found behind cfg_irq" }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
        set flop $inst
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet]; break }
        }
    }
}

set clock_pin [$flop findITerm CLK]
set previous [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
set delay_cell [$db findMaster HB4xp67_ASAP7_75t_R]
for {set index 0} {$index < 2} {incr index} {
    set cell [odb::dbInst_create $block $delay_cell fault_clock_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block fault_clock_delay_net_$index]
    $previous setSigType CLOCK
    [$cell findITerm Y] connect $previous
}
$clock_pin connect $previous
puts "delay_cfg_sink: two delay cells ahead of [$flop getName]/CLK"

write_db $::env(FAULT_OUT)
