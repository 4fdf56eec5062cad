# ----------------------------------------------------------------------------
# channel_legal.tcl  Flops out of the SRAM channels after legalization
# ----------------------------------------------------------------------------

# Detailed placement can push a flop sideways into a pair channel, where the
# soft blockage no longer holds it (u_matrix_store/read_word[272] in run
# r24). The flop is moved south of the channel again and legalized there.
source [file join [file dirname [info script]] channel_flops.tcl]

if {$channel_moved > 0} {
    detailed_placement
    utl::info FLW 12 "Placement violations [check_placement -verbose]."
}
