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

![Routed fuxin_sd, run r18](runs/r18_routed_k4.png)

**Status: not signed off.** Run r18 is the release run: every stage built from an
empty `build/` in a fresh clone, then `make signoff SIGNOFF_FLAGS="-j 12
--record"` in the same build, which rebuilt the ECO stage and everything
after it on commit ec2e2c7 (record
[runs/r18_release_k4.rst](runs/r18_release_k4.rst); what ran on which commit
is in the release section). Its verdict is `SIGNOFF FAIL fuxin_sd (not signed off): 27 passed;
failed: clocks`: 13 of 28,172 clock pins, all on one clock-gate copy's net,
are over the 60 ps clock-pin slew at TT (worst 65.1 ps). Setup is met in both
modes at every corner (+7.9 ps at SS) and hold too (+3.0 ps at FF). DRC,
LVS, electrical, IR drop (0.49% on VDD, 0.60% on VSS), equivalence, the
bench, coverage, mutants and the gate-level runs pass, and so do all the own
checks, the abutted pair among them (every port path within 2.2 ps at SS, TT
and FF). The open items are listed below.

## Targets and results

The table gives each target of the specification against the figure measured
on the release run r18 (commit ec2e2c7) unless another run is named (records
in [runs/](runs/)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core at SS (0.63 V, 100 C) | 1.0 ns, WNS >= 0 at sign-off | sign-off: setup +7.9 ps at SS in func mode, met at every corner in both modes; hold +23.6 ps at SS, +11.9 ps at TT, +3.0 ps at FF in both modes | r18 |
| clk_cfg | 2.0 ns, synchronous 2:1 | within sign-off's slack check above (no clk_cfg endpoint misses) | r18 |
| Detection rate | at least 125 RE/us, one RE per K cycles | 250 RE/us at K=4 (sign-off's bench) | r18 |
| Bus latency, west to east | at most 3 cycles, equal in every instance | 2 cycles, checked on every cycle of every bench run | r02 |
| Size | about 50,000 placed cells (estimate); limit 440,000, twice the corrected estimate of 220,000 | 218,136 synthesized standard cells and 8 SRAMs; sign-off's size check passes; K=4 is the smallest accepted K | r18 |
| Outline | aspect 1.5 at 54% starting utilization; die 71,300 to 71,700 um2 | die 219.240 x 326.700 um (71,625.7 um2), core 214.920 x 322.380 um, 54.01%, aspect 1.5000, frozen as numbers | r18 |
| SLVT share | at most 32% of cells | 2.11% on the final database | r18 |
| West and east bus pins | equal offsets and layers | 141 of 141 pairs equal on the final database | r18 |
| SRAM channels | no flops in the channels (plan) | none; the one flop that global placement left in slice 2's channel was moved out after it | r18 |
| Scan | chains of at most 400 flops, clock gating throughout | 80 chains along the clock leaves, longest 373 flops, 28,172 scan flops; a pattern shifted through every chain of the final netlist | r18 |
| Clock insertion and skew | at most 350 ps and 80 ps on both clocks, clk_cfg within 30 ps of clk_core | routed, extracted: clk_core up to 338.5 ps with 49.9 ps skew; clk_cfg 307.5 ps with 5.5 ps; means 6.7 ps apart | r18 |
| Static IR drop | at most 1% per rail (block share of 2%) | 0.49% on VDD, 0.60% on VSS (sign-off ir passes; r16: 0.44%, 0.40%; r12: 0.98%, 1.00%) | r18 |
| DRC, electrical | none | sign-off's drc passes on its default draw of 146 windows; no slew, capacitance or fanout miss | r18 |
| Abutted pair | Liberty and extracted timing within 5 ps | early and late models: every port path within 2.2 ps at SS, TT and FF (worst: LLR stream setup 2.14 ps at SS) | r18 |
| Coverage | 90% of lines and branches | sign-off's coverage passes (99.5% of lines, 98.8% of branches on r02) | r18 |
| Mutants | 26 of 30, 14 of 20 in control | sign-off's mutants pass (29 of 30, 18 of 20 on r02) | r18 |
| Gate-level simulation | every bench run on the synthesized and final netlists from random and all-ones starts | 20 of 20 | r18 |
| Reset | no control output unknown after either reset | none unknown on the RTL and on the synthesized netlist (Icarus) | r18 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (not signed off): 27 checks pass, clocks fails (13 clock pins over 60 ps of slew at TT on one clock-gate copy's net, worst 65.1 ps); see the release section | r18 |
| Power at the sustained workload | (reported) | 78.7 mW at TT (sign-off's power; the SRAM share rests on the typical-only fakeram views) | r18 |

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
On r18 every own check passes on the final database and its views.

## CI

`.ci/run` installs its Debian packages and runs `make ci`, whose bench group
(lock, design, bench, coverage and mutants through `signoff`, the register
unit run and its fault) and flow group (synthesis to global placement,
`signoff run --early`, the floorplan check) run side by side. On a clean
clone of the release commit ec2e2c7 with an empty HOME it passed in 1,321 s
(22.0 min), beside the end of the release run's sign-off. On commit 6725edf
it passed in 2,130 s beside the release run's detailed routing, after a
first attempt there failed in sign-off's mutants check, which could not
start its bench (`prlimit: failed to execute .../workload.sh: Text file
busy`); the second attempt, unchanged, passed. The commits after ec2e2c7
change documents and the pending rows and add a report script; on commit
00e655c CI passed again in 1,433 s (23.9 min), with the machine otherwise
idle. The flow group sets the time
(synthesis 10 min, global placement 12 min on this machine).

## Open items

- **Clock-pin slew at TT.** 13 clock pins on r18 are over the 60 ps that
  sign-off's clocks check allows at TT (worst 65.1 ps), all sinks of the
  net gated_clk_clone30 in the level-3 children unit, whose clock-gate copy
  (ICGx8DC, SLVT, 37 pins) is already the largest and fastest. Neither the
  tree stage nor the ECO checks clock-pin slew at TT. The net needs to be
  split (a second copy of the gate or a leaf buffer for half its sinks),
  which needs the ECO's routing step; it was not done.
  `scripts/clock_pin_slew.tcl` (a report, not a check) lists the clock pins
  above a slew at one corner with their nets and drivers.
- **ECO routing.** When the ECO stage needs a routing change (buffers or
  resized cells), its routing step routes every signal net again (1 h 0 min
  on r16 for 14 hold buffers), because the detailed router did not keep the
  unchanged nets' wires on r14's tries (5.6 million violations in its first
  pass with every guide, 2.5 million with the changed nets' guides only).
  Routing only the changed nets is not done. r18 needed Vt swaps only.
- **Port budgets before the ECO.** The tree stage and the global-route hook
  read the constraints before their parasitic estimate, so the port
  budgets' reference register is chosen on arrivals without wires there, as
  it was in the ECO stage before run r17 (4.3 ps at FF on r16). The ECO
  stage reads them after its extraction and judges port paths as sign-off
  does; the earlier stages' port figures can be a few ps off.
- **Release run in steps.** r18 ran `make final`, then `make signoff`; the
  second command was restarted after the ECO fix and rebuilt the ECO stage
  and all after it (the release section lists the commits).
- **RTL match.** Passes. 31 of 87,961 compare points rest on 20,000 random
  cycles, not on a proof (r18).
- **Mutants.** Three mutants survive, and the run record r02 shows why none
  can change an output.
- **Matrix budgets.** The matrix unit's interval (99.5 cycles per two-layer
  bundle, at most 104) and latency (at most 198 cycles, budget 1,000) were
  measured in a unit simulation of the matrix path that is not part of the
  repository; the bench's dense run shows no bundle lost at the densest rate.

## Release 1.1

Release 1.1 is commit ec2e2c7, tagged `v1.1`, as built and checked by the
release run r18 ([runs/r18_release_k4.rst](runs/r18_release_k4.rst);
`runs/signoff.csv` is that run's file). Its verdict:

    SIGNOFF FAIL fuxin_sd (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

- **How it was built.** A fresh clone with an empty `build/` ran `make
  final` from commit fc92140, and was moved forward while it ran, each time
  before the stage that reads the changed file: to b2d23dd (the ECO's
  reading of parasitics) during global placement and to 0ad3544 (hold
  checks left out of the models' SDF) during detailed routing. The first
  `make signoff` found the ECO's database short of wire shapes (drc and lvs
  failed; slack passed) and was stopped; commit de888e4 fixed the ECO
  stage, and `make signoff SIGNOFF_FLAGS="-j 12 --record"` on ec2e2c7 (the
  slack row out of `signoff/pending`) rebuilt the ECO stage, the final stage
  and the sign-off in the same build. The stamps hash every stage's inputs,
  so each stage ran on the inputs that a clean checkout of ec2e2c7 has; a
  single `make signoff` of ec2e2c7 from an empty build was not run.
- **Passed at sign-off:** every sign-off check but clocks, among them
  slack (setup and hold in both modes at every corner), DRC on the default
  draw, LVS, electrical, IR drop, equivalence, constraints, the bench,
  coverage, mutants and the gate-level runs. Every own check passes,
  the abutted pair and the floorplan among them.
- **Failed:** clocks, on the clock-pin slew at TT of one clock-gate copy's
  net (13 pins, worst 65.1 ps against 60 ps). The block is not signed off;
  the miss has a row in `signoff/pending` from the commit after the run.

Release 1.0 (commit e0713e3, tag `v1.0`, run r16) ended `SIGNOFF OPEN
fuxin_sd (not signed off): 27 passed; open: slack`, with one input port
path at -2.5 ps of hold at FF, the abutted pair 5.19 ps apart on cfg_araddr
hold at TT, and one flop in an SRAM channel
([runs/r16_release_k4.rst](runs/r16_release_k4.rst)).
