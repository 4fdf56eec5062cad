# Hand-off copy of constraints/fuxin_sd_shift.sdc, written by scripts/views.mk
# ----------------------------------------------------------------------------
# fuxin_sd_shift.sdc  Scan shift mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# Both clocks are driven from the tester at the shift rate, with the same
# phase as in functional mode.
create_clock -name clk_core -period 5000 -waveform {0 2500} [get_ports clk_core]
create_clock -name clk_cfg  -period 5000 -waveform {0 2500} [get_ports clk_cfg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Every scan flop takes SI and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]

source constraints/fuxin_sd_common.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock  [at_mean_arrival clk_cfg]

# ============================================================================
# clk_core ports
# ============================================================================

set core_inputs  [get_ports {bus_in_valid bus_in_tag[*] bus_in_data[*] llr_tready scan_in[*]}]
set core_outputs [get_ports {bus_out_valid bus_out_tag[*] bus_out_data[*]
                             llr_tvalid llr_tdata[*] llr_tlast llr_tuser[*] scan_out[*]}]

set_input_delay  {*}$core_clock -max 1000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 1000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ============================================================================
# clk_cfg ports
# ============================================================================

set cfg_inputs  [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*]
                            cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*]
                            cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*] cfg_irq}]

set_input_delay  {*}$cfg_clock -max 1000 $cfg_inputs
set_input_delay  {*}$cfg_clock -min 0    $cfg_inputs
set_output_delay {*}$cfg_clock -max 1000 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0    $cfg_outputs

# ============================================================================
# Resets
# ============================================================================

set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_clock  0 [get_ports rst_cfg_n]

# rst_core_n is asserted asynchronously and reaches only the first stage of
# its synchronizer, so it keeps a one-period bound while shifting.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_core_n]

# rst_cfg_n is bounded the same way.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_cfg_n]

# Neither reset has a hold requirement at its synchronizer.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
