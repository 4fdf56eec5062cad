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

![Placed fuxin_sd](runs/@@PICTURE@@)

**Status: not signed off.** The block has been taken through placement. Clock
tree, routing, GDS, the hand-off views and the full sign-off run have not been
built yet, and the cell count is far above the plan. The open items are listed
below and in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the figure measured
so far, with the run that measured it (records in [runs/](runs/)).

| Target | Specification | Measured | Run |
|---|---|---|---|
@@TABLE@@

## Building

| Command | What it does |
|---|---|
| `make` | Synthesis and the placed database (`build/flow/placed.odb`) |
| `make ci` | The test command: bench, coverage and mutants through `signoff`, the flow through global placement, `signoff run --early` and the floorplan check |
| `make cts route final` | Later stages, not yet run on this design |
| `make signoff` | Rebuilds to GDS and runs the whole sign-off (not yet reached) |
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

The block has one level, so flat timing across a hierarchy does not apply.
The abutted-pair timing script (Liberty against extracted netlists) needs the
hand-off views and is not written yet.

## Open items

@@OPEN@@
