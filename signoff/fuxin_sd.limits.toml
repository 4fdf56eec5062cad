# Fuxin-SD sign-off limits, from the specification

kind  = "block"
kit   = "asap7"
cells = 440000            # ceiling: twice the corrected estimate of 220,000 synthesized cells at K = 4
                          # (the first estimate of 50,000 was exceeded at every accepted K)

[limits]
ir_drop_pct = 1.0         # block share of the 2% per rail; the modem grid takes the rest

[routing]
top_layer        = "M7"   # signals on M1 to M7
top_supply_layer = "M7"   # the modem's grid takes M8 and M9

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64  = 2.0

# Clocks by mode

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.030]

# Port budgets: functional interfaces first, then every other port in every mode

[[timing.port]]
name      = "bus_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.35]

[[timing.port]]
name      = "bus_out_*"
modes     = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = "llr_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name       = "*"
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0
input_pct  = [0.0, 20.0]  # scan ports, and every port in scan shift
output_pct = [0.0, 20.0]

# Detection throughput from the sustained workload: one RE every K = 4 cycles
# at 1.0 GHz, less one cycle at the edges of the measured window

[[goal]]
figure = "bench_re_per_us"
min    = 249.0

# Outline frozen with the RTL: aspect 1.5 at 54% starting utilization of the
# frozen netlist (71,401.7 um2 at the freeze, 71,625.7 um2 in the first whole run)

[[goal]]
figure = "die_area_um2"
min    = 71300.0
max    = 71700.0
