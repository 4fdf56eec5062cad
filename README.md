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

![Routed fuxin_sd, run r10](runs/r10_routed_k4.png)

**Status: not signed off.** The block meets its placed timing bar (run r06).
Its own clock trees meet the skew and balance limits but not the 350 ps
insertion limit (run r09). The flow has reached detailed routing and GDS
(run r10), with one spacing violation where the two RE-buffer SRAMs abut.
Every sign-off check has been run on that database in groups, not yet as one
whole run. Placement, antenna, grid, macros, power, IR drop, LVS by
connectivity, structure, equivalence, crossings, gate-level simulation,
corners and parasitics pass. Size, DRC, routing, the RTL match, slack,
clocks and the electrical limits fail, and `signoff/pending` gives each with
its figure. No ECO round has been made. Routing,
GDS, the hand-off views and the full sign-off run have not been built yet, and
the cell count is far above the plan. The open items are listed
below and in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the figure measured
so far, with the run that measured it (records in [runs/](runs/)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core at SS (0.63 V, 100 C) | 1.0 ns, WNS >= 0 at sign-off, >= -50 ps when placed | placed WNS -2.9 ps, TNS -7.9 ps, 6 failing endpoints (-67.6 ps before the placed repair step) | r06 |
| clk_cfg | 2.0 ns, synchronous 2:1 | placed WNS +267.9 ps | r06 |
| Detection rate | at least 125 RE/us, one RE per K cycles | 250 RE/us at K=4 (bench workload) | r02 |
| Bus latency, west to east | at most 3 cycles, equal in every instance | 2 cycles, checked on every cycle of every bench run | r02 |
| Size | about 50,000 placed cells (estimate) | 217,124 synthesized cells, 209,278 placed; K=4 is the smallest accepted K | r06 |
| Outline | aspect 1.5 at 54% starting utilization | core 214.596 x 321.840 um, 54.00%, aspect 1.4997 | r06 |
| SLVT share | at most 32% of cells | 0.01% (17 cells) | r06 |
| West and east bus pins | equal offsets and layers | 141 of 141 pairs equal | r06 |
| Scan | chains of at most 400 flops, clock gating throughout | 80 chains, longest 356 flops, 28,173 scan flops | r06 |
| Clock insertion and skew | at most 350 ps and 80 ps on both clocks, clk_cfg within 30 ps of clk_core | routed, extracted: clk_core up to 368.8 ps with 59.6 ps skew, clk_cfg 366.0 ps with 6.7 ps, means 27.2 ps apart | r10 |
| Static IR drop | at most 1% per rail (block share of 2%) | 0.45% on VDD, 0.60% on VSS at 78.9 mW of workload power (sign-off ir) | r10 |
| Abutted pair | Liberty and extracted timing within 5 ps | setup within 3.02 ps at every corner, hold up to 25.3 ps apart (fails on 423 checks) | r10 |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | r02 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | r02 |
| Gate-level simulation | every bench run on the synthesized and final netlists from random and all-ones starts | all ten runs pass on the synthesized netlist from every start; no final netlist yet | r09 |
| Reset | no control output unknown after either reset | none unknown, on the RTL and the synthesized netlist (Icarus) | r04 |
| Sign-off | SIGNOFF PASS | checks run in groups on the routed database: size, DRC (one V1 spacing error), the RTL match and timing fail or are open; no whole run yet | r10 |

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
| `make cts`, `make grt`, `make route final` | Clock tree, global route, detailed route and GDS |
| `make views` | GDS, LEF, netlist, SDC, pin order, and Liberty and SPEF at SS, TT and FF, from the final database |
| `make signoff` | Rebuilds to GDS, writes the views and runs the whole sign-off, then the own checks and the abutted pair on the final database (not yet reached) |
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
| Abutted pair | `scripts/abutted_pair.sh` | two abutted instances timed from the Liberty models and flat from the netlists agree within 5 ps on every bus path at SS, TT and FF |

The block has one level, so flat timing across a hierarchy does not apply.
The abutted-pair script fails on hold on the final database (run r10), as it
did on a stand-in (run r08). A timing model holds one delay for each arc, while flat
timing gives the early and late clock paths different pin loads.

## Open items

- **Size.** The netlist is about four times the planned 50,000 cells at
  every accepted K (review row R24). The matrix path needs about 1,000
  bit-products per cycle at the 104-cycle bundle interval, and each search
  level holds two sorted lists, two key tables and K child lanes. The size
  check of `signoff` (150,000 synthesized cells) fails.
- **Timing.** The placed clk_core WNS is -2.9 ps (run r06), inside the
  -50 ps bar. After routing, sign-off reads -44.3 ps of setup and -36.5 ps
  of hold at SS in the func mode, and -10.0 ps of hold at FF on scan shift
  paths (run r10). The ECO round on the routed database that these need has
  not been made.
- **Electrical.** The clock-tree hook joins the test enables of about 1,300
  clock-gate copies to scan_en without a slew repair, so 1,940 pins exceed
  the slew limit (run r10).
- **RTL match.** Sign-off's comparison of the final netlist with the RTL
  finds 5,783 registers whose next states differ, while every bench run
  passes on that netlist. The cause has not been found (run r10).
- **Clock tree.** The project's own trees (clock gates copied next to their
  register groups, a four-way tree of equal depth, a repeated trunk) meet
  the skew and balance limits, but clk_core reaches 396.8 ps against the
  350 ps insertion limit (run r09). The farthest registers are 480 um from
  the southwest clock pins, and the wire alone takes about 270 ps (run r07).
  Hold repair adds about 24,800 buffers, nearly all on scan inputs, and
  leaves three port-fed endpoints at -16.7 ps.
- **Routing.** Detailed routing ends with one M4 spacing violation between
  a pin of the lower RE-buffer SRAM and the upper one, which abut (run r10).
  The floorplan needs a gap between them.
- **Later stages.** The hand-off views and the abutted pair have run only on
  a stand-in database (run r08). Every check that needs the final database
  is listed in `signoff/pending` until it has run.
- **Mutants.** Three mutants survive, and the run record r02 shows why none
  can change an output.
- **Matrix budgets.** The matrix unit's interval (99.5 cycles per two-layer
  bundle, at most 104) and latency (at most 198 cycles, budget 1,000) were
  measured in a unit simulation of the matrix path that is not part of the
  repository; the bench's dense run shows no bundle lost at the densest rate.
