# ----------------------------------------------------------------------------
# channel_flops.tcl  Flops out of the SRAM pair channels after global placement
# ----------------------------------------------------------------------------

# The soft blockages over the pair channels only lower the global placer's
# density there. On the frozen outline it still put one read register,
# u_matrix_store/read_word[274], inside slice 2's channel, and detailed
# placement left it there (run r16). Each flop whose centre lies under a
# soft blockage is moved straight south, to four rows below the blockage's
# south edge, where the logic below the SRAM row begins; detailed placement
# then legalizes it.
set channel_block [ord::get_db_block]
set channel_row   [expr {round(0.270 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set channel_moved 0
foreach channel_blockage [$channel_block getBlockages] {
    if {![$channel_blockage isSoft]} continue
    set area [$channel_blockage getBBox]
    foreach inst [$channel_block getInsts] {
        set master [$inst getMaster]
        if {![string match SDF* [$master getName]] && ![string match DFF* [$master getName]]} continue
        set cell [$inst getBBox]
        set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$cx <= [$area xMin] || $cx >= [$area xMax] || $cy <= [$area yMin] || $cy >= [$area yMax]} continue
        set y [expr {[$area yMin] - 4 * $channel_row - [$master getHeight]}]
        puts "channel_flops: [$inst getName] from [expr {[$cell xMin] / 1000.0}] [expr {[$cell yMin] / 1000.0}] to y [expr {$y / 1000.0}]"
        $inst setLocation [$cell xMin] $y
        incr channel_moved
    }
}
puts "channel_flops: $channel_moved flops moved out of the SRAM channels"
