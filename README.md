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

![Routed fuxin_sd, run r16](runs/r16_routed_k4.png)

**Status: not signed off.** Run r16 is the release run of commit e0713e3:
every stage built from an empty `build/` in a fresh clone, then `make signoff
SIGNOFF_FLAGS="-j 12 --record"` in the same build (record
[runs/r16_release_k4.rst](runs/r16_release_k4.rst)). Its verdict is `SIGNOFF
OPEN fuxin_sd (not signed off)`: 27 checks pass and slack is open. Setup is
met in both modes at every corner (+6.2 ps at SS), and one input port path
misses hold by 2.5 ps at FF (scan_in[18] into a matrix engine's scan input). DRC,
electrical, IR drop (0.44% on VDD, 0.40% on VSS), LVS, equivalence, the
bench, coverage, mutants and the gate-level runs pass. The own checks pass
but two: the abutted pair misses its 5 ps bar by 0.19 ps on the AXI4-Lite
read address hold at TT, and the floorplan check finds one read register in
an SRAM channel, which the flow now moves out (commit c54e304, after r16).
`signoff/pending` gives each open item with its figure, and the open items
are listed below.

## Targets and results

The table gives each target of the specification against the figure measured
on the release run r16 (commit e0713e3) unless another run is named (records
in [runs/](runs/)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core at SS (0.63 V, 100 C) | 1.0 ns, WNS >= 0 at sign-off | sign-off: setup +6.2 ps at SS in func mode, met at every corner in both modes; hold met at SS (+15.2 ps) and TT (+5.1 ps), -2.5 ps at FF on one endpoint in both modes (scan_in[18] into u_matrix_unit/g_engine[0].u_engine/off_im[2][11] SI) | r16 |
| clk_cfg | 2.0 ns, synchronous 2:1 | within sign-off's slack check above (no clk_cfg endpoint misses) | r16 |
| Detection rate | at least 125 RE/us, one RE per K cycles | 250 RE/us at K=4 (sign-off's bench) | r16 |
| Bus latency, west to east | at most 3 cycles, equal in every instance | 2 cycles, checked on every cycle of every bench run | r02 |
| Size | about 50,000 placed cells (estimate); limit 440,000, twice the corrected estimate of 220,000 | 218,136 synthesized standard cells and 8 SRAMs; sign-off's size check passes; K=4 is the smallest accepted K | r16 |
| Outline | aspect 1.5 at 54% starting utilization; die 71,300 to 71,700 um2 | die 219.240 x 326.700 um (71,625.7 um2), core 214.920 x 322.380 um, 54.01%, aspect 1.5000, frozen as numbers | r16 |
| SLVT share | at most 32% of cells | 2.31% on the final database | r16 |
| West and east bus pins | equal offsets and layers | 141 of 141 pairs equal on the final database | r16 |
| SRAM channels | no flops in the channels (plan) | one read register in slice 2's channel; the flow now moves such flops out after global placement (commit c54e304) | r16 |
| Scan | chains of at most 400 flops, clock gating throughout | 80 chains along the clock leaves, longest 379 flops, 28,172 scan flops; a pattern shifted through every chain of the final netlist | r16 |
| Clock insertion and skew | at most 350 ps and 80 ps on both clocks, clk_cfg within 30 ps of clk_core | routed, extracted: clk_core up to 339.6 ps with 53.5 ps skew; clk_cfg 309.3 ps with 8.1 ps; means 4.7 ps apart | r16 |
| Static IR drop | at most 1% per rail (block share of 2%) | 0.44% on VDD, 0.40% on VSS (sign-off ir passes; r12: 0.98%, 1.00%) | r16 |
| DRC, electrical | none | sign-off's drc passes on its default draw of 146 windows; no slew, capacitance or fanout miss | r16 |
| Abutted pair | Liberty and extracted timing within 5 ps | early and late models: every port path within 5 ps at SS and FF; at TT the hold of the 24 AXI4-Lite read address inputs differs by 5.19 ps, every other path within 2.7 ps (scan_out 0.7 ps, was 25.12 ps on r14) | r16 |
| Coverage | 90% of lines and branches | sign-off's coverage passes (99.5% of lines, 98.8% of branches on r02) | r16 |
| Mutants | 26 of 30, 14 of 20 in control | sign-off's mutants pass (29 of 30, 18 of 20 on r02) | r16 |
| Gate-level simulation | every bench run on the synthesized and final netlists from random and all-ones starts | 20 of 20 | r16 |
| Reset | no control output unknown after either reset | none unknown on the RTL and on the synthesized netlist (Icarus) | r16 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (not signed off): 27 checks pass, slack open on one hold endpoint at FF (-2.5 ps); see the release section | r16 |
| Power at the sustained workload | (reported) | 78.7 mW at TT (sign-off's power; the SRAM share rests on the typical-only fakeram views) | r16 |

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
The floorplan check joins the own checks on the final database from commit
c54e304; on r16 it was run by hand and failed on one flop in an SRAM channel.

## CI

`.ci/run` installs its Debian packages and runs `make ci`, whose bench group
(lock, design, bench, coverage and mutants through `signoff`, the register
unit run and its fault) and flow group (synthesis to global placement,
`signoff run --early`, the floorplan check) run side by side. On a clean
clone of commit c54e304 with an empty HOME it passed in 2,327 s (38.8 min),
beside a 14-thread detailed route on the same machine; the run on commit
e0713e3 failed after 1,823 s at the floorplan check's channel item, which
c54e304 fixes. The flow group sets the time (synthesis 12 min, global
placement 14 min on this machine), so CI stays about twice the 20-minute aim.

## Open items

- **Hold at FF.** One input port path misses hold by 2.5 ps at FF on r16
  (scan_in[18] into u_matrix_unit/g_engine[0].u_engine/off_im[2][11] SI,
  whose capture clock arrives 42 ps after the register the input delay
  refers to). The ECO stage, which judges hold with SS, TT and FF loaded
  together, did not see it within its 3 ps margin; with the FF libraries
  alone the flow's extraction reads it at +1.8 ps. It needs a delay buffer
  and another ECO round with routing, and the ECO should judge hold one
  corner at a time.
- **ECO routing.** The ECO's routing step routes every signal net again
  (1 h 0 min on r16 for 14 hold buffers), because the detailed router did
  not keep the unchanged nets' wires on r14's tries (5.6 million violations
  in its first pass with every guide, 2.5 million with the changed nets'
  guides only). Routing only the changed nets is not done.
- **Abutted pair.** Passes at SS and FF; at TT the hold of the AXI4-Lite
  read address inputs (cfg_araddr[0] to [11] of both instances) differs by
  5.19 ps between the models and the flat pair, against 5 ps. Three attempts
  (r12, r14, r16) left this gap; its cause is not found. Until it closes,
  AXI4-Lite hold at the top should be taken from the netlist and SPEF.
- **SRAM channels.** r16 has one read register in slice 2's channel. The
  flow moves such flops out after global placement from commit c54e304,
  which has passed CI and a placement trial but no whole run.
- **Release run in two commands.** r16 ran `make final` and then `make
  signoff` in the same build, so that the flow's figures could be read
  first; the second command rebuilt nothing. The whole flow took 3 h 49 min
  at 14 threads.
- **RTL match.** Passes. 30 of 87,961 compare points rest on 20,000 random
  cycles, not on a proof (r12).
- **Mutants.** Three mutants survive, and the run record r02 shows why none
  can change an output.
- **Matrix budgets.** The matrix unit's interval (99.5 cycles per two-layer
  bundle, at most 104) and latency (at most 198 cycles, budget 1,000) were
  measured in a unit simulation of the matrix path that is not part of the
  repository; the bench's dense run shows no bundle lost at the densest rate.

## Release 1.0

Release 1.0 is commit e0713e3, tagged `v1.0`, as built and checked by the
release run r16: every stage from an empty `build/` in a fresh clone, then
`make signoff SIGNOFF_FLAGS="-j 12 --record"` in the same build
([runs/r16_release_k4.rst](runs/r16_release_k4.rst); `runs/signoff.csv` is
that run's file). Its verdict:

    SIGNOFF OPEN fuxin_sd (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

- **Passed at sign-off:** every sign-off check but slack, among them setup in both
  modes at every corner, DRC on the default draw, electrical, IR drop, LVS,
  equivalence, clocks, constraints, the bench, coverage, mutants and the
  gate-level runs. The own checks pass for SLVT share, pin offsets, clock
  insertion and skew, four-state reset, scan shift and the register unit.
- **Open:** hold at FF on one input port path (-2.5 ps, scan_in[18]); the
  abutted pair's hold on cfg_araddr at TT (5.19 ps apart against 5 ps); one
  flop in an SRAM channel (the floorplan check). The block is not signed
  off. Commits after v1.0 change the flow for the channel flop (c54e304)
  and have not been through a whole run.
