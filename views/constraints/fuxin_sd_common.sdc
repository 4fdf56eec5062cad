# Hand-off copy of constraints/fuxin_sd_common.sdc, written by scripts/views.mk
# ----------------------------------------------------------------------------
# fuxin_sd_common.sdc  Port electrical settings and derates for every mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clock propagation
# ============================================================================

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Port drivers and loads
# ============================================================================

# The timing models are written without input drivers, because a driver on a
# clock port would be counted into every arc of the model.
if {![info exists ::ideal_input_drive] || !$::ideal_input_drive} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical-only abstracts, so their arcs get twice the
# derate of the characterised cells. Their setup checks are derated late
# only, since an early derate would shorten their hold checks.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells
