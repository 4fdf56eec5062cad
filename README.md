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

![Routed fuxin_sd, run r25](runs/r25_routed_k4.png)

**Status: signed off. Commit 217c204 ends SIGNOFF PASS in run r25, built
from an empty `build/` in a fresh clone, and every own check and the
abutted pair pass on its final database and views.**
Commit 34ee7e2 mends two races at a slot start (review R48 and R49): an RE
still in the RE buffer at a SLOT_START of its bank could leave with the new
slot's settings and the old slot's matrix word, and the beat one cycle
behind a SLOT_START that changed the latched carrier was judged against the
old carrier. The bench runs slot_reuse and carrier_switch fail on the RTL
before it and pass on it. The same commit names each waived bit of the
structure check (R50). Its first layout, run r24, passed sign-off but
failed the floorplan check on one flop that the place stage's detailed
placement had pushed into an SRAM pair channel (R51). Commit 7e88e10 moves
such a flop out after each legalization of the place stage
(`flow/channel_legal.tcl`), and 217c204 carries that flow with the same
RTL. Run r25 built 217c204 (`make final`, then `make commit-views`, then
`make signoff SIGNOFF_FLAGS="-j 12 --release"` in the same build, record
[runs/r25_channel_k4.rst](runs/r25_channel_k4.rst)). Sign-off ended
`SIGNOFF PASS fuxin_sd: 30 passed; not applicable: frozen, antenna,
levels, faults`, and `make signoff` ended with exit 0. The place stage
moved read_word[272] out of the channel as the trial on r24's database
had, and the floorplan check found no flop in a channel. `signoff/pending`
has no rows.

No ECO script or metal patch belongs to an earlier layout. The ECO stage
(`flow/eco.tcl`, `flow/eco.mk`) runs on every build; on r25 it changed only
Vt flavors (306 cells to SLVT, 36 to a slower Vt) and routed nothing.

Release 1.3 (commit 51f3fcd, run r21) is the last release. Run r25 is one
release-flagged sign-off of 217c204; the release runs of release 1.4 (two
clean builds of one commit, and the routing repeat of plan 8.8) have not
been made.

## Targets and results

The table gives each target of the specification against the figure
measured on run r25 (commit 217c204) unless another run is named (records
in [runs/](runs/)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core at SS (0.63 V, 100 C) | 1.0 ns, WNS >= 0 at sign-off | sign-off: setup +5.4 ps at SS in func mode, met at every corner in both modes; hold +27.5 ps at SS, +13.5 ps at TT, +3.04 ps at FF in both modes | r25 |
| clk_cfg | 2.0 ns, synchronous 2:1 | within sign-off's slack check above (no clk_cfg endpoint misses) | r25 |
| Detection rate | at least 125 RE/us, one RE per K cycles | 250 RE/us at K=4 (sign-off's bench) | r25 |
| Bus latency, west to east | at most 3 cycles, equal in every instance | 2 cycles, checked on every cycle of every bench run | r02 |
| Matrix unit | interval at most 104 cycles, latency at most 1,000 cycles | 99.5 cycles per two-layer bundle with the hand-off full, 388 cycles from the first bus beat to the ready bit (`make unit-matrix`) | unit run |
| Size | about 50,000 placed cells (estimate); limit 440,000, twice the corrected estimate of 220,000 | 217,808 synthesized standard cells, 215,521 placed cells and 8 SRAMs; sign-off's size check passes; K=4 is the smallest accepted K | r25 |
| Outline | aspect 1.5 at 54% starting utilization; die 71,300 to 71,700 um2 | die 219.240 x 326.700 um (71,625.7 um2), core 214.920 x 322.380 um, aspect 1.5000, frozen as numbers | r25 |
| SLVT share | at most 32% of cells | 2.43% on the final database | r25 |
| West and east bus pins | equal offsets and layers | 141 of 141 pairs equal on the final database | r25 |
| SRAM channels | no flops in the channels (plan) | none on the final database (r24: 1, before the repeated move) | r25 |
| Scan | chains of at most 400 flops, clock gating throughout | 80 chains along the clock leaves, longest 366 flops, 28,177 scan flops; a pattern shifted through every chain of the final netlist | r25 |
| Clock insertion and skew | at most 350 ps and 80 ps on both clocks, clk_cfg within 30 ps of clk_core | routed, extracted: clk_core up to 331.3 ps with 40.3 ps skew; clk_cfg 310.4 ps with 7.7 ps; means 4.3 ps apart; worst register clock pin slew 54.5 ps at TT (sign-off's clocks, at most 60) | r25 |
| Static IR drop | at most 1% per rail (block share of 2%) | 0.44% at worst (sign-off's ir) | r25 |
| DRC, electrical | none | sign-off's drc passes on its default draw of 146 windows; no slew, capacitance or fanout miss | r25 |
| Abutted pair | Liberty and extracted timing within 5 ps | early and late models: every port path within 2.68 ps at SS, TT and FF (worst: bus link setup at FF) | r25 |
| Coverage | 90% of lines and branches | sign-off's coverage passes (99.4% of lines, 98.6% of branches) | r25 |
| Mutants | 26 of 30, 14 of 20 in control | sign-off's mutants pass (29 of 30, 18 of 20 in control) | r25 |
| Gate-level simulation | every bench run on the synthesized and final netlists from random and all-ones starts | 24 of 24 | r25 |
| Reset | no control output unknown after either reset | none unknown on the RTL and on the synthesized netlist (Icarus) | r25 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS fuxin_sd: 30 passed, with `--release`; every own check passes | r25 |
| Power at the sustained workload | (reported) | 80.8 mW at TT (sign-off's power; the SRAM share rests on the typical-only fakeram views) | r25 |

## RTL freeze

The RTL was frozen at run r06 (the one-cycle STATUS clear, the two-stage
covariance products and the registered LLR head). Later RTL changes need a
reason from a report, a review finding or a failing test. The only one since
is commit 34ee7e2, the SLOT_START races of review R48 and R49, found by the
bench runs slot_reuse and carrier_switch, laid out by run r24 and, with the
repeated channel move, by run r25. The outline
at the freeze is listed below.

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
| `make signoff` | Rebuilds to GDS and runs the whole sign-off, and beside it the views, the ECO figures, the own checks and the abutted pair on the final database; `SIGNOFF_FLAGS="-j 12 --record"` also writes `runs/signoff.csv` (signoff refuses `--record` together with `--release`, so the record is written in a run of its own) |
| `make own-checks`, `make own-faults` | The project's own checks and their fault demonstrations |
| `make unit-matrix` | The matrix path's unit testbench: interval and latency against their budgets |
| `make commit-views VIEWS_RUN='rNN, commit X'` | Copies the text views of a run into `views/`, which sign-off's rebuilt check compares with each new build |
| `make route-repeat REPEAT_STAGE=cts\|grt\|route` | Runs the tree stage or one routing stage again from the flow's own input and writes a digest of its cells and connections, guides or wires, for `scripts/wire_compare.tcl`, and the result's sha1 |
| `scripts/compare_builds.sh A/flow B/flow OUT` | Compares two builds stage by stage: sha1 of each database, and where the files differ a digest by name (cells, guides or wires), so that another object order is told from other content |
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
| SLVT share | `scripts/check_vt.tcl` | at most 32% of the cells SLVT |
| Pin offsets | `scripts/check_pins.tcl` | every west and east bus pin pair equal in offset, layer and shape |
| Clock latency | `scripts/check_clocks.tcl` | insertion at most 350 ps, skew at most 80 ps, clk_cfg within 30 ps of clk_core |
| Four-state reset | `scripts/reset_xcheck.sh` | no control output unknown after either reset (Icarus) |
| Scan shift | `scripts/scan_shift.sh` | a pattern shifted through every chain |
| Register clears | `scripts/unit_cfg_regs.sh` | a STATUS event in either core cycle of a clear is kept, a counted event during COUNTER_CLEAR is lost (unit testbench) |
| Matrix budgets | `scripts/unit_matrix.sh` | no bundle lost, interval at most 104 cycles with the hand-off full, latency at most 1,000 cycles (unit testbench) |
| Abutted pair | `scripts/abutted_pair.sh` | the early and late models agree with flat timing of two abutted instances within 5 ps on every port path, at SS, TT and FF |
| ECO wires | `scripts/wire_compare.tcl` | after the ECO's routing step, at most 100 nets that the repair did not change have other wires, each listed (run inside `make eco`; the aim is none) |

The block has one level, so flat timing across a hierarchy does not apply.
On r25 every own check passed on the final database and its views (on r24
every one but the floorplan check, which found one flop in an SRAM
channel).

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
On b6c8bf7 (the ECO change of release 1.4; the later commits change
documents and records) CI passed in 1,569 s (26.2 min) from a clean clone
with an empty HOME, beside a detailed routing repeat and the ECO trial.
On b0070d5 (the tree-stage fix cd04655 and its documents) CI passed in
1,446 s (24.1 min) from a clean clone with an empty HOME, beside r23's
second ECO round, final stage and views.
On 145b698 (the commits of run r24 and the place-stage channel move) CI
passed in 1,735 s (28.9 min) from a clean clone with an empty HOME, on an
otherwise idle machine. On 6f79545 (run r25's views and record) it passed
in 1,710 s (28.5 min) from a clean clone with an empty HOME, the last
15 minutes beside the synthesis and placement of another build; the later
commits change documents only.
On r18's
commits one attempt failed in sign-off's mutants check, which could not
start its bench under load (`prlimit: failed to execute .../workload.sh:
Text file busy`); the unchanged second attempt passed. The flow group sets
the time (synthesis 10 min, global placement 12 min on this machine).

## Open items

- **Channel move after the tree and ECO stages.** `flow/channel_legal.tcl`
  runs after each legalization of the place stage only. The tree stage and
  the ECO also legalize cells; on r25 no flop was in a channel after
  either, which shows that run's outcome only.
- **ECO routing retries.** r24's ECO routing stopped twice on a scan enable
  pin of an untouched flop without an access point (DRT-1231) and routed
  on its third and last allowed try; a fourth such pin would stop make.
  r25's ECO placed no buffer and did not route, so it did not exercise
  them.
- **Release 1.4 not made.** Its two release runs of one commit, with the
  record written in a run of its own (signoff refuses `--release` with
  `--record`), have not been made. `runs/signoff.csv` is still r21's, and
  the record checks of r24 and r25 passed against it. The committed views
  are r25's.
- **Routing repeats shown on one pair only.** Run r26, a second clean
  build of r25's design and flow files through detailed routing, gave
  every database up to the routed one as the same file as r25's
  ([runs/r26_repeat_k4.rst](runs/r26_repeat_k4.rst), plan 8.8). Two
  tree-stage repeats on r22 had numbered two masters' headers differently,
  which the flow does not fix, so one equal pair does not show that every
  pair routes alike. The stages after routing were not repeated.
- **Incremental ECO routing moves a few neighbours.** The ECO's routing step (plan 8.6)
  keeps the wires of all but a few untouched nets: 4 of 217,334 on r22's
  routed database (after a DRT-1231 retry) and 5 of 217,335 in r23's make
  run, each within 1.5% of its length, and 2 of 216,710 in r24's. The
  stage allows 100 and lists each; the aim of none is not met.
- **Hold gap of r21.** r21's ECO read +0.8 ps where sign-off read +0.14 ps.
  On r22 the gap was 0.05 ps, and of every term compared only the port
  budgets' reference register differs (by up to 0.15 ps). r21's 0.66 ps
  could not be examined, since its build no longer exists.
- **Clock-pin slew estimate.** The tree stage's estimate (plan 5.1) is
  fitted to one routing (r22), whose worst error of 17.2 ps, on the leaf
  net with the highest slew, sets the 42 ps limit. The ECO's leaf split for
  pins over 57 ps has not run on a routed database, since no pin of r22 was
  over it.
- **Port budgets in the earlier stages.** From r19 the tree stage and the
  global-route hook make their wire estimate before reading the
  constraints, as the ECO does since r17; the effect on their port figures
  was not measured apart from the rest of the run.
- **RTL match.** Passes. 36 of 87,976 compare points rest on 20,000 random
  cycles, not on a proof (r25; 25 on r24).
- **Mutants.** Three mutants survive, and the run record r02 shows why none
  can change an output.

## Release 1.3

Release 1.3 is commit 51f3fcd, as built and checked by the release run
r21: one `make signoff SIGNOFF_FLAGS="-j 12 --record"` in a fresh clone with
an empty `build/`, ending `SIGNOFF PASS fuxin_sd: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record` (record
[runs/r20_r21_release_k4.rst](runs/r20_r21_release_k4.rst); setup +7.8 ps at
SS, hold +0.14 ps at FF, clock pin slew 51.9 ps at TT). Against 1.2 it adds
the ECO's second, Vt-swap-only round after a routing step. Run r22 repeated
the same design files with `--release` and passed (record
[runs/r22_repeat_eco_k4.rst](runs/r22_repeat_eco_k4.rst)). Run r23 built the
release 1.4 flow of commit 06098f5 and failed only the rebuilt check, since
the committed views were then r22's (record
[runs/r23_release_k4.rst](runs/r23_release_k4.rst)).
`runs/signoff.csv` is still r21's file; r22's record check passed against it.

## Release 1.2

Release 1.2 is commit 78ca9da, as built and checked by the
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

Release 1.1 (commit ec2e2c7, run r18) ended `SIGNOFF FAIL
fuxin_sd (not signed off): 27 passed; failed: clocks`, with 13 clock pins of
one clock-gate copy's net over 60 ps at TT (worst 65.1 ps)
([runs/r18_release_k4.rst](runs/r18_release_k4.rst)).
Release 1.0 (commit e0713e3, run r16) ended `SIGNOFF OPEN
fuxin_sd (not signed off): 27 passed; open: slack`, with one input port
path at -2.5 ps of hold at FF, the abutted pair 5.19 ps apart on cfg_araddr
hold at TT, and one flop in an SRAM channel
([runs/r16_release_k4.rst](runs/r16_release_k4.rst)).
