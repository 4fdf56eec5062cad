# ----------------------------------------------------------------------------
# synth_names.tcl  Array registers mapped to flops before synthesis
# ----------------------------------------------------------------------------

# The slang front end turns unpacked arrays into memories, and synthesis then
# widens 40 of them (OPT_MEM_WIDEN), so that a flop named after one element
# holds another. Mapped here first, every flop keeps its element's name, and
# the sign-off comparison with the RTL pairs them.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
