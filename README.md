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

![Routed fuxin_sd, run r21](runs/r21_routed_k4.png)

**Status: signed off.** Run r21 is the release run: one `make signoff
SIGNOFF_FLAGS="-j 12 --record"` of commit 51f3fcd in a fresh clone with an
empty `build/` built every stage and ended `SIGNOFF PASS fuxin_sd: 28
passed`, with the own checks and the abutted pair passing (record
[runs/r20_r21_release_k4.rst](runs/r20_r21_release_k4.rst); `runs/signoff.csv`
is r21's). Setup +7.8 ps at SS, hold +0.14 ps at FF, worst clock pin 51.9 ps
at TT against 60, IR drop 0.47% on VDD and 0.48% on VSS, 80.81 mW at TT. The
run before it, r20 (commit 7168358), failed slack alone (SS setup -3.297 ps,
2 endpoints) after the ECO's routing step; commit 51f3fcd adds a second,
Vt-swap-only ECO round after any routing step, which r21 did not need. The
targets table below still gives the figures of run r19 (commit 78ca9da, a
PASS built in two steps); r21's differ as listed here. The weaknesses that
remain are listed under open items below.

## Targets and results

The table gives each target of the specification against the figure measured
on the release run r19 (commit 78ca9da) unless another run is named (records
in [runs/](runs/)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core at SS (0.63 V, 100 C) | 1.0 ns, WNS >= 0 at sign-off | sign-off: setup +5.0 ps at SS in func mode, met at every corner in both modes; hold +17.9 ps at SS, +8.7 ps at TT, +0.5 ps at FF in both modes | r19 |
| clk_cfg | 2.0 ns, synchronous 2:1 | within sign-off's slack check above (no clk_cfg endpoint misses) | r19 |
| Detection rate | at least 125 RE/us, one RE per K cycles | 250 RE/us at K=4 (sign-off's bench) | r19 |
| Bus latency, west to east | at most 3 cycles, equal in every instance | 2 cycles, checked on every cycle of every bench run | r02 |
| Size | about 50,000 placed cells (estimate); limit 440,000, twice the corrected estimate of 220,000 | 218,136 synthesized standard cells and 8 SRAMs; sign-off's size check passes; K=4 is the smallest accepted K | r19 |
| Outline | aspect 1.5 at 54% starting utilization; die 71,300 to 71,700 um2 | die 219.240 x 326.700 um (71,625.7 um2), core 214.920 x 322.380 um, 54.01%, aspect 1.5000, frozen as numbers | r19 |
| SLVT share | at most 32% of cells | 2.24% on the final database | r19 |
| West and east bus pins | equal offsets and layers | 141 of 141 pairs equal on the final database | r19 |
| SRAM channels | no flops in the channels (plan) | none; the one flop that global placement left in slice 2's channel was moved out after it | r19 |
| Scan | chains of at most 400 flops, clock gating throughout | 80 chains along the clock leaves, longest 371 flops, 28,172 scan flops; a pattern shifted through every chain of the final netlist | r19 |
| Clock insertion and skew | at most 350 ps and 80 ps on both clocks, clk_cfg within 30 ps of clk_core | routed, extracted: clk_core up to 330.6 ps with 38.6 ps skew; clk_cfg 313.6 ps with 10.1 ps; means 2.8 ps apart; worst register clock pin slew 54.0 ps at TT (sign-off's clocks, at most 60) | r19 |
| Static IR drop | at most 1% per rail (block share of 2%) | 0.47% on VDD, 0.48% on VSS (sign-off ir passes; r18: 0.49%, 0.60%; r12: 0.98%, 1.00%) | r19 |
| DRC, electrical | none | sign-off's drc passes on its default draw of 146 windows; no slew, capacitance or fanout miss | r19 |
| Abutted pair | Liberty and extracted timing within 5 ps | early and late models: every port path within 2.4 ps at SS, TT and FF (worst: LLR stream setup 2.34 ps at SS) | r19 |
| Coverage | 90% of lines and branches | sign-off's coverage passes (99.4% of lines, 98.6% of branches) | r19 |
| Mutants | 26 of 30, 14 of 20 in control | sign-off's mutants pass (29 of 30, 18 of 20 in control) | r19 |
| Gate-level simulation | every bench run on the synthesized and final netlists from random and all-ones starts | 20 of 20 | r19 |
| Reset | no control output unknown after either reset | none unknown on the RTL and on the synthesized netlist (Icarus) | r19 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS fuxin_sd: 28 passed; see the release section | r19 |
| Power at the sustained workload | (reported) | 80.8 mW at TT (sign-off's power; the SRAM share rests on the typical-only fakeram views; r18: 78.7 mW) | r19 |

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
| SLVT share | at most 32% of cells | 2.24% on the final database | r19 |
| Pin offsets | `scripts/check_pins.tcl` | every west and east bus pin pair equal in offset, layer and shape |
| Clock latency | `scripts/check_clocks.tcl` | insertion at most 350 ps, skew at most 80 ps, clk_cfg within 30 ps of clk_core |
| Four-state reset | `scripts/reset_xcheck.sh` | no control output unknown after either reset (Icarus) |
| Scan shift | `scripts/scan_shift.sh` | a pattern shifted through every chain |
| Register clears | `scripts/unit_cfg_regs.sh` | a STATUS event in either core cycle of a clear is kept, a counted event during COUNTER_CLEAR is lost (unit testbench) |
| Abutted pair | Liberty and extracted timing within 5 ps | early and late models: every port path within 2.4 ps at SS, TT and FF (worst: LLR stream setup 2.34 ps at SS) | r19 |

The block has one level, so flat timing across a hierarchy does not apply.
On r19 every own check passes on the final database and its views.

## CI

`.ci/run` installs its Debian packages and runs `make ci`, whose bench group
(lock, design, bench, coverage and mutants through `signoff`, the register
unit run and its fault) and flow group (synthesis to global placement,
`signoff run --early`, the floorplan check) run side by side. On a clean
clone of the release commit 78ca9da with an empty HOME it passed in 1,077 s
(18.0 min), beside the release run's sign-off. The commits after 78ca9da
change documents, the run records and `runs/signoff.csv` only; on b0fede2
(the r19 record) CI passed again in 1,100 s (18.3 min), with the machine
otherwise idle. On 8c4eae1 (after the release run r21's commit 51f3fcd,
whose Makefile split r21 built; the later commits change documents and
records) CI passed in 1,119 s (18.7 min), with the machine otherwise idle.
On r18's
commits one attempt failed in sign-off's mutants check, which could not
start its bench under load (`prlimit: failed to execute .../workload.sh:
Text file busy`); the unchanged second attempt passed. The flow group sets
the time (synthesis 10 min, global placement 12 min on this machine).

## Open items

- **Clock-pin slew at TT.** Groups of at most 30 registers (from r19)
  bring the worst clock pin to 54.0 ps at TT on r19
  (u_llr_unit/g_entry[16].entry_clk, 27 registers), under the kit's 60 ps.
  The same net reached 44.0 ps on r18 and 51.6 ps on run r22. The tree stage now estimates each leaf net's routed slew at TT
  and halves a group whose estimate is over 42 ps (plan 5.1), but the
  estimate is fitted to that one build, whose worst error (17.2 ps, on
  that net) sets the limit. If r19 had the same placement, its error there
  was 19.6 ps. No full run has been made with the estimate in place.
  `scripts/clock_pin_slew.tcl` (a report, not a check) lists the clock pins
  above a slew at one corner with their nets and drivers.
- **ECO routing.** When the ECO stage needs a routing change (buffers or
  resized cells), its routing step routes every signal net again (28 min on
  r19), because the detailed router did not keep the unchanged nets' wires
  on r14's tries (5.6 million violations in its first pass with every
  guide, 2.5 million with the changed nets' guides only). A whole new
  routing moves slack both ways and is not followed by another repair: on
  r19's first ECO, one hold buffer led to a routing after which one setup
  endpoint at SS was at -17.6 ps. Hold buffers are therefore put only
  before endpoints below 0.5 ps (the Vt swaps still aim at 3 ps), and r19's
  ECO needed Vt swaps only. Routing only the changed nets is not done.
- **Hold at FF.** Sign-off's hold at FF is +0.5 ps (r19, scan_in[33] to
  a matrix engine 1 scan input), beyond the 10 ps hold uncertainty of the
  constraints. The ECO read that corner at +0.8 ps: a gap of 0.3 ps on
  r19, against 0.1 ps on r18, from which the ECO's 0.5 ps buffer floor was
  set.
- **Port budgets in the earlier stages.** From r19 the tree stage and the
  global-route hook make their wire estimate before reading the
  constraints, as the ECO does since r17; the effect on their port figures
  was not measured apart from the rest of the run.
- **Detailed routing is not repeatable.** r19, r20 and r21 had the same
  netlist and placement up to global routing, and three different detailed
  routings (r20 1,204,617 um against r19 1,204,596 um), so each run's slack
  margins differ by some picoseconds.
- **Hold at FF on r21: +0.14 ps.** The ECO read that endpoint (scan_in[33]
  to a matrix engine 1 scan input) at +0.8 ps, a gap of 0.66 ps, beyond the
  0.5 ps floor below which the ECO adds hold buffers (set from r18's 0.1 ps
  gap). The cause of the gap is not known.
- **Second ECO round untried in a full run.** The Vt-swap round after a
  routing step (51f3fcd) ran only by hand on r20's ECO database (SS setup
  -3.3 to +6.9 ps in the ECO's figures); no sign-off was run on its result.
- **RTL match.** Passes. 31 of 87,961 compare points rest on 20,000 random
  cycles, not on a proof (r18).
- **Mutants.** Three mutants survive, and the run record r02 shows why none
  can change an output.
- **Matrix budgets.** The matrix unit's interval (99.5 cycles per two-layer
  bundle, at most 104) and latency (at most 198 cycles, budget 1,000) were
  measured in a unit simulation of the matrix path that is not part of the
  repository; the bench's dense run shows no bundle lost at the densest rate.

## Release 1.3

Release 1.3 is commit 51f3fcd, tagged `v1.3`, as built and checked by the
release run r21: one `make signoff SIGNOFF_FLAGS="-j 12 --record"` in a
fresh clone with an empty `build/`, ending `SIGNOFF PASS fuxin_sd: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`
(record [runs/r20_r21_release_k4.rst](runs/r20_r21_release_k4.rst);
`runs/signoff.csv` is that run's file). Against 1.2 it adds the ECO's
second, Vt-swap-only round after a routing step. `signoff run --release`
was not run.

## Release 1.2

Release 1.2 is commit 78ca9da, tagged `v1.2`, as built and checked by the
release run r19 ([runs/r19_release_k4.rst](runs/r19_release_k4.rst);
`runs/signoff.csv` is that run's file). Its verdict:

    SIGNOFF PASS fuxin_sd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- **How it was built.** A fresh clone with an empty `build/` ran `make
  signoff SIGNOFF_FLAGS="-j 12 --record"` from commit 54f01d6 (leaf groups
  of at most 30 registers; the wire estimate before the constraints in the
  tree stage and the global-route hook). It was moved to f87b5f1 (the
  clocks row out of `signoff/pending`, which only the sign-off reads) while
  the ECO ran. The first ECO put one hold buffer before an endpoint at +0.8
  ps at FF, and after the routing step that the buffer needs one setup
  endpoint at SS was at -17.6 ps; the sign-off was stopped before its slack
  check had reported. Commit 78ca9da puts hold buffers only below 0.5 ps,
  and `make signoff SIGNOFF_FLAGS="-j 12 --record"` on 78ca9da rebuilt the
  ECO stage (Vt swaps only), the final stage and the sign-off in the same
  build. The stamps hash every stage's inputs, so each stage ran on the
  inputs that a clean checkout of 78ca9da has; a single `make signoff` of
  78ca9da from an empty build was not run.
- **Passed at sign-off:** all 28 checks that apply, among them slack
  (setup and hold in both modes at every corner), clocks (insertion, port
  skew and clock-pin slew at TT), DRC on the default draw of 146 windows,
  LVS, electrical, IR drop, equivalence, constraints, the bench, coverage,
  mutants and the gate-level runs. Every own check passes, the abutted pair
  and the floorplan among them. `signoff/pending` has no rows.

Release 1.1 (commit ec2e2c7, tag `v1.1`, run r18) ended `SIGNOFF FAIL
fuxin_sd (not signed off): 27 passed; failed: clocks`, with 13 clock pins of
one clock-gate copy's net over 60 ps at TT (worst 65.1 ps)
([runs/r18_release_k4.rst](runs/r18_release_k4.rst)).
Release 1.0 (commit e0713e3, tag `v1.0`, run r16) ended `SIGNOFF OPEN
fuxin_sd (not signed off): 27 passed; open: slack`, with one input port
path at -2.5 ps of hold at FF, the abutted pair 5.19 ps apart on cfg_araddr
hold at TT, and one flop in an SRAM channel
([runs/r16_release_k4.rst](runs/r16_release_k4.rst)).
