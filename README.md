# Fuxin-SD

Fuxin-SD is the interference-whitened MU-MIMO sphere detector of a 5G NR
handset modem, hardened as one ASAP7 macro for a 1.0 GHz clock. Each instance
detects up to two layers on four receive antennas at up to 256-QAM. It builds
the interference-plus-noise covariance of every PRB bundle from DMRS residuals,
factors it, whitens and QR-reduces the channel, and runs a four-level
real-valued K-best search whose max-log LLRs leave on a 128-bit AXI4-Stream.
Four instances abut in a row on a 141-bit broadcast bus. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the integration notes are in
[doc/integration.rst](doc/integration.rst).

![Routed fuxin_sd, run r14](runs/r14_routed_k4.png)

**Status: not signed off.** The last whole sign-off is run r12, `make
signoff` from a clean checkout: `SIGNOFF FAIL fuxin_sd (not signed off)`, with
slack, electrical and DRC open (`runs/signoff.csv` holds its figures). Size
now passes at the corrected limit. The flow has since changed at each cause
found on r12 (runs r13 to r15): wire figures calibrated against the
extraction, margins from the measured error, scan chains stitched again along
the clock leaves, a scan_en buffer tree, via-in-pin on M1, a rail-end rule for
strong clock cells, and an ECO stage on the routed database. Run r14 rebuilt
the tree stage to GDS from r12's placement with these changes. Sign-off's
checks on r14's final database read setup met in both modes at every corner
(+5.3 ps at SS), hold met at SS and TT with one shift endpoint 1.8 ps short
at FF (sign-off's slack check: 34 of 36 items), electrical passing, and no
DRC marker in the drawn windows (r12: -35.7 ps, 48 hold misses, 1,987 slew misses, one marker). The
own checks pass on r14. No whole run of the present flow from a clean
checkout exists yet. `signoff/pending` gives each open item with its figure,
and the open items are listed below.

## Targets and results

The table gives each target of the specification against the figure measured
so far, with the run that measured it (records in [runs/](runs/)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core at SS (0.63 V, 100 C) | 1.0 ns, WNS >= 0 at sign-off, >= -50 ps when placed | sign-off, func mode: setup -35.7 ps on 63 endpoints (TNS -0.72 ns); hold met at SS, -2.3 ps at TT and -15.7 ps at FF on scan shift paths; placed WNS +1.3 ps (flow) | r12 |
| clk_core, calibrated flow | as above | sign-off's timing reports after the ECO's Vt swaps: setup met in both modes at every corner (+5.3 ps at SS), hold met at SS and TT, -1.8 ps at FF on one shift endpoint (the ECO's own extraction before its swaps: setup -13.8 ps on 28 endpoints, hold -4.3 ps at FF on 24) | r14 |
| clk_cfg | 2.0 ns, synchronous 2:1 | placed WNS +205.0 ps | r11 |
| Detection rate | at least 125 RE/us, one RE per K cycles | 250 RE/us at K=4 (bench workload) | r02 |
| Bus latency, west to east | at most 3 cycles, equal in every instance | 2 cycles, checked on every cycle of every bench run | r02 |
| Size | about 50,000 placed cells (estimate); limit 440,000, twice the corrected estimate of 220,000 | 218,136 synthesized standard cells and 8 SRAMs (200,753 without buffers and ties; sign-off's size check passes); K=4 is the smallest accepted K | r12 |
| Outline | aspect 1.5 at 54% starting utilization; die 71,300 to 71,700 um2 | die 219.240 x 326.700 um (71,625.7 um2), core 214.920 x 322.380 um, 54.01%, aspect 1.5000, frozen as numbers | r12 |
| SLVT share | at most 32% of cells | 2.35% on the final database after the ECO's swaps (r12: 1.02%) | r14 |
| West and east bus pins | equal offsets and layers | 141 of 141 pairs equal on the final database | r12 |
| Scan | chains of at most 400 flops, clock gating throughout | 80 chains stitched along the clock leaves, longest 374 flops, 28,172 scan flops, every scan output buffered; a pattern shifted through every chain of the final netlist | r14 |
| Clock insertion and skew | at most 350 ps and 80 ps on both clocks, clk_cfg within 30 ps of clk_core | routed, extracted: clk_core up to 340.2 ps with 50.3 ps skew; clk_cfg 308.6 ps with 6.4 ps; means 7.6 ps apart (r12: 339.5, 50.4, 322.7, 7.7) | r14 |
| Static IR drop | at most 1% per rail (block share of 2%) | 0.98% on VDD, 1.00% on VSS (sign-off ir passes) | r12 |
| Abutted pair | Liberty and extracted timing within 5 ps | early and late models: every port path within 5 ps at SS, TT and FF except scan_out, up to 10.33 ps apart (fails on 74 of 960 scan_out checks); bus link hold was 25.80 ps apart with one model a corner | r12 |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | r02 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | r02 |
| Gate-level simulation | every bench run on the synthesized and final netlists from random and all-ones starts | all ten runs on both netlists from every start (20 of 20) | r12 |
| Reset | no control output unknown after either reset | none unknown on the synthesized netlist (Icarus, r12) and on the RTL (r04) | r12 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL from a clean checkout: size, slack, electrical and DRC miss; rtl, clocks and record failed only on stale pending rows (removed); 22 checks pass | r12 |

## RTL freeze

The RTL is frozen as it stands in run r06 (last RTL change: the one-cycle
STATUS clear, the two-stage covariance products and the registered LLR head).
Later RTL changes need a reason from a report, a review finding or a failing
test. The outline at the freeze is listed below.

| Item | Value |
|---|---|
| Die | 218.916 x 326.160 um |
| Core | 214.596 x 321.840 um, from (2.160, 2.160) |
| Utilization at the floorplan | 54.00% (cells 27,465.4 um2, macros 9,831.4 um2) |
| Aspect | 1.4997 |
| K | 4 |

## Building

| Command | What it does |
|---|---|
| `make` | Synthesis and the placed database (`build/flow/placed.odb`) |
| `make ci` | The test command: bench, coverage and mutants through `signoff`, the register-file unit run and its fault, the flow through global placement, `signoff run --early` and the floorplan check |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | Clock tree, global route, detailed route, the ECO stage on the routed database, and GDS |
| `make eco-figures` | Timing and electrical figures after the ECO, from an extraction of its own |
| `make views` | GDS, LEF, netlist, SDC, pin order, an early and a late Liberty model and SPEF at SS, TT and FF, from the final database |
| `make signoff` | Rebuilds to GDS and runs the whole sign-off, and beside it the views, the ECO figures, the own checks and the abutted pair on the final database; `SIGNOFF_FLAGS="-j 12 --record"` also writes `runs/signoff.csv` |
| `make own-checks`, `make own-faults` | The project's own checks and their fault demonstrations |
| `make -f model/cases.mk cases K=4` | Regenerates the bench vectors from the reference model |

`build/` holds every result and is never committed. Stages rerun when the
content of their inputs changes.

## Tools

The project needs the installed `signoff` command (the sign-off of this
block), OpenROAD-flow-scripts with its ASAP7 platform and fakeram macros,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy. `.ci/run` installs the Debian packages that the checks use.

## Own checks

The `signoff` command is the sign-off. The scripts below cover only what it
does not measure, and each is shown failing once on a faulty input
(`make own-faults`).

| Check | Script | Bar |
|---|---|---|
| Floorplan, pins, layers, chains | `scripts/check_floorplan.tcl` | 54% at the floorplan, aspect 1.5, macros placed and oriented as planned, pin sides and layers, M1 to M7 |
| SLVT share | `scripts/check_vt.tcl` | at most 32% of cells |
| Pin offsets | `scripts/check_pins.tcl` | every west and east bus pin pair equal in offset, layer and shape |
| Clock latency | `scripts/check_clocks.tcl` | insertion at most 350 ps, skew at most 80 ps, clk_cfg within 30 ps of clk_core |
| Four-state reset | `scripts/reset_xcheck.sh` | no control output unknown after either reset (Icarus) |
| Scan shift | `scripts/scan_shift.sh` | a pattern shifted through every chain |
| Register clears | `scripts/unit_cfg_regs.sh` | a STATUS event in either core cycle of a clear is kept, a counted event during COUNTER_CLEAR is lost (unit testbench) |
| Abutted pair | `scripts/abutted_pair.sh` | two abutted instances timed from the early and late models and flat from their netlists and SPEF agree within 5 ps on every port path at SS, TT and FF |

The block has one level, so flat timing across a hierarchy does not apply.
On r12's final database the abutted pair passes every port path but
scan_out, whose buffers stood beside the chains' last registers, so that
the model misses up to 15.9 fF of port wire. The flow now places those
buffers at their pins.

## Open items

- **Timing.** Sign-off on r12 read -35.7 ps of setup at SS (63 endpoints)
  and hold misses of up to -15.7 ps at FF on 48 scan shift paths. On r14
  sign-off's timing reports read setup met everywhere (+5.3 ps at SS, after
  541 Vt swaps) and one hold miss of -1.8 ps at FF, a shift step between
  two leaf drivers (u_whiten/product_sum[27] into u_whiten/factor_y[4][1])
  whose launching register cannot be slowed within the setup margin. It
  needs a delay buffer, and the ECO's routing step that would place it is
  open (next item).
- **ECO routing.** The detailed router does not keep a routed database's
  wires when it routes the ECO's changed nets: on r14 its first pass saw 5.6
  million violations with every guide kept, and 2.5 million with the guides
  of the changed nets only. The routing step therefore routes every net
  again from its guides, which takes as long as the first detailed route
  (1 h 44 min on r14). The ECO now tries Vt swaps first, for setup, hold
  and slew, and routes only when they leave a miss.
- **Whole run time.** r14's detailed routing took 1 h 44 min (r12: 1 h 24
  min, without via-in-pin). A whole `make signoff` from a clean checkout is
  then about 5 h of flow and 2 h 47 min of sign-off (r12), close to the
  length of one working session; sign-off now runs beside the views and the
  own checks.
- **Clock tree.** The project's own trees meet every clock limit after
  routing in run r12: clk_core 339.5 ps of insertion and 50.4 ps of skew,
  clk_cfg 322.7 ps, 7.7 ps after clk_core. From r14 the tree stage uses the
  calibrated estimate, which puts clk_core's mean arrival within 3 ps of the
  extraction. The chains now follow the leaves, and the hold buffers of the
  tree stage fell from 24,599 to 1,443.
- **Electrical.** r12 had 1,987 slew misses on the clock-gate copies'
  test enables. From r14 scan_en has its own buffer tree, and sign-off's
  electrical check passes on r14.
- **DRC.** r12 had one V1.S.2 marker beside a clock-gate copy, one of four
  such sites on the die, all a router V1 on the M1 hook of an ICGx8DC CLK
  pin. From r14 the router uses via-in-pin on M1, and sign-off's drc check
  passes r14 on its default draw of 146 windows, the draw that held r12's
  marker.
- **IR drop.** r12 read 0.98% on VDD and 1.00% on VSS, set by one strong
  clock buffer at a rail end. From r14 such cells are moved beside a grid
  stack; the drop has not been solved again.
- **Abutted pair.** Fails only on scan_out, up to 10.33 ps on r12 and
  25.12 ps on r14, whose restitched chains end far from the pins. The
  scan_out buffers now stand at their pins, first built in the next whole
  run.
- **RTL match.** Passes on run r12 (`flow/synth_names.tcl` maps array
  memories to flops before synthesis could widen them; r11 failed on 5,782
  wrongly paired registers). 30 of 87,961 compare points rest on 20,000
  random cycles, not on a proof.
- **Whole sign-off run.** Run r12 made the first whole run from a clean
  checkout; `runs/signoff.csv` holds its 17 figures (setup -35.7 ps, hold
  -15.7 ps, 79.2 mW, 218,136 synthesized cells, 1,181,170 um of wire). The
  present flow has not made one yet.
- **Mutants.** Three mutants survive, and the run record r02 shows why none
  can change an output.
- **Matrix budgets.** The matrix unit's interval (99.5 cycles per two-layer
  bundle, at most 104) and latency (at most 198 cycles, budget 1,000) were
  measured in a unit simulation of the matrix path that is not part of the
  repository; the bench's dense run shows no bundle lost at the densest rate.
