# Hand-off copy of constraints/fuxin_sd_func.sdc, written by scripts/views.mk
# ----------------------------------------------------------------------------
# fuxin_sd_func.sdc  Functional mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# clk_cfg is divided from the clk_core source at the modem top, so both are
# declared with coincident rising edges and timed together.
create_clock -name clk_core -period 1000 -waveform {0 500}  [get_ports clk_core]
create_clock -name clk_cfg  -period 2000 -waveform {0 1000} [get_ports clk_cfg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

source constraints/fuxin_sd_common.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock  [at_mean_arrival clk_cfg]

# ============================================================================
# clk_core: broadcast bus
# ============================================================================

set bus_inputs  [get_ports {bus_in_valid bus_in_tag[*] bus_in_data[*]}]
set bus_outputs [get_ports {bus_out_valid bus_out_tag[*] bus_out_data[*]}]

set_input_delay  {*}$core_clock -max 350 $bus_inputs
set_input_delay  {*}$core_clock -min 0   $bus_inputs

# The output budget is 650 ps rather than the 350 ps of the port limit, so
# that an abutted neighbour's 350 ps input delay closes in one cycle.
set_output_delay {*}$core_clock -max 650 $bus_outputs
set_output_delay {*}$core_clock -min 0   $bus_outputs

# ============================================================================
# clk_core: LLR stream
# ============================================================================

set llr_inputs  [get_ports llr_tready]
set llr_outputs [get_ports {llr_tvalid llr_tdata[*] llr_tlast llr_tuser[*]}]

set_input_delay  {*}$core_clock -max 450 $llr_inputs
set_input_delay  {*}$core_clock -min 0   $llr_inputs
set_output_delay {*}$core_clock -max 450 $llr_outputs
set_output_delay {*}$core_clock -min 0   $llr_outputs

# ============================================================================
# clk_core: scan
# ============================================================================

# scan_en is left free in this mode, so the flow repairs the shift paths
# that the scan mode times at its own period.
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_clock -max 200 $scan_inputs
set_input_delay  {*}$core_clock -min 0   $scan_inputs
set_output_delay {*}$core_clock -max 200 $scan_outputs
set_output_delay {*}$core_clock -min 0   $scan_outputs

# ============================================================================
# clk_cfg: AXI4-Lite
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
# its synchronizer, so it is bounded to one clk_core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]

# rst_cfg_n is bounded the same way, to one clk_cfg period.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_cfg_n]

# Neither reset has a hold requirement at its synchronizer.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
