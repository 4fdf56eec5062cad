.. ----------------------------------------------------------------------------
.. r25_channel_k4.rst  Clean build and sign-off with the repeated channel move
.. ----------------------------------------------------------------------------

==========================================================================
r25: clean build and sign-off with the repeated channel move (217c204)
==========================================================================

1 The change
============

Run r24 laid out the mended slot-start RTL (commit 34ee7e2, review R48 to
R50) and ended SIGNOFF PASS, but its floorplan check failed: the place
stage's detailed placement had pushed one flop, u_matrix_store/read_word[272],
into a store channel after the move of flow/channel_flops.tcl had left none
there (review R51). Commit 7e88e10 repeats the move after each legalization
of the place stage (flow/channel_legal.tcl, in POST_DETAIL_PLACE_TCL and
POST_REPAIR_TIMING_POST_PLACE_TCL). Commit 217c204 has the RTL of 34ee7e2
and that flow; the commits between change only documents and records.

2 The run
=========

Run r25 is ``make final`` and ``make views-timing`` of commit 217c204 in a
fresh clone with an empty build folder (2 h 4 min in all, 14 threads), then
``make commit-views VIEWS_RUN='r25, commit 217c204'`` (commit 4beb6f9, on
top of the document commit dcfb4d1), then ``make signoff
SIGNOFF_FLAGS="-j 12 --release"`` in the same build (1 h 37 min). The
stamps compare every stage's inputs by content, and the commits after
217c204 change only views/ and one document, so the sign-off ran on the
stages already built. The stage times are listed in the following table.

============================ ========
Stage                        Minutes
============================ ========
Synthesis                    8
Floorplan, global placement  12
Place stage                  6
Clock tree and repair        11
Global route                 10
Detailed route               47
ECO stage                    9
Fill, final report, GDS      11
Views (timing, abstract)     9
============================ ========

The netlist is r24's: 217,808 synthesized cells, 209,852 cells at detailed
placement. The place stage's log shows the move at work::

    channel_flops: 0 flops moved out of the SRAM channels
    source /work/r25/flow/channel_legal.tcl
    channel_flops: u_matrix_store/read_word\[272\]$_DFF_P_ from 105.732 320.22 to y 239.154
    channel_flops: 1 flops moved out of the SRAM channels
    ...
    source /work/r25/flow/channel_legal.tcl
    channel_flops: 0 flops moved out of the SRAM channels

The first line is the move after global placement, the second pair the
repeat after detailed placement (the same flop and the same move as the
trial on r24's database), the last the repeat after setup repair.
scripts/check_floorplan.tcl found no flop in a channel on the tree-stage
and the global-route databases (read by hand during the run) and on the
final database (below).

Global routing ended with no overflow. Detailed routing ended clean after
six passes (70,629, 10,649, 7,572, 284, 7 and 0 violations) in 45 min, with
1,203,377 um of wire and 2,242,775 vias.

3 The ECO stage
===============

The routed database read -53.4 ps of setup at SS on 43 endpoints and
-2.7 ps of hold at FF on 9, against r24's -27.4 ps and -3.7 ps. The stage
swapped 306 cells to SLVT (setup) and 36 to a slower Vt (hold). That left
no hold endpoint under the 3 ps target and no slew miss, so no buffer was
placed and no net was routed again (``changes.txt`` reads ``swaps``); the
Vt swaps keep every cell's footprint and pins. The stage's own figures
(worst slack in ps, failing endpoints in parentheses) are listed in the
following table.

================= ============ ============ ============ ============ ======
Step              Setup SS     Hold SS      Hold TT      Hold FF      Slew
================= ============ ============ ============ ============ ======
Routed            -53.4 (43)   12.4 (0)     4.9 (0)      -2.7 (9)     0
Vt swaps          +5.4 (0)     12.4 (0)     4.9 (0)      -2.7 (9)     0
Hold Vt           +5.4 (0)     27.5 (0)     13.5 (0)     +3.0 (0)     0
After ECO         +5.4 (0)     27.5 (0)     13.5 (0)     +3.0 (0)     0
================= ============ ============ ============ ============ ======

The worst clock pin at TT read 54.5 ps (u_llr_unit/g_entry[17].stored[32]),
and no leaf net was over the 57 ps split limit. As r24's routing retries
were not needed here, this run says nothing about them.

4 Sign-off
==========

The sign-off ended (97 min)::

    PASS  rebuilt      12 of 12 items passed, 1 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  slack        36 of 36 items passed, 2193 s
    PASS  clocks       16 of 16 items passed, 3991 s
    PASS  routing      6 of 6 items passed, 5710 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fuxin_sd: 30 passed; not applicable: frozen, antenna, levels, faults

and the make target ended with exit 0, so every own check on the final
database and its views passed with it. Its figures, against r24's, are
listed in the following table.

=============================== ============= =============
Figure                          r24           r25
=============================== ============= =============
Setup at SS, func               +5.19 ps      +5.44 ps
Hold at FF                      +3.04 ps      +3.04 ps
Hold at TT / SS                 +10.9 / +22.6 +13.5 / +27.5
Worst clock pin at TT           49.0 ps       54.5 ps
Static IR drop                  0.45%         0.44%
Power at TT (workload)          80.80 mW      80.78 mW
Wire                            1,202,940 um  1,203,377 um
Vias                            2,242,963     2,242,775
Placed cells (sign-off)         215,522       215,521
Coverage, lines / branches      99.4 / 98.6   99.4 / 98.6
Mutants, all / control          29/30, 18/20  29/30, 18/20
=============================== ============= =============

The own checks on the final database::

    channel flops                ok   0 flops inside the channels
    check_floorplan: 0 failed
    slvt share           ok   2.43% (limit 32%)
    check_pins: PASS
    clk_core insertion       ok   max 331.3 ps, min 290.9, mean 310.1 (28078 sinks, 8 SRAMs, limit 350)
    clk_core skew            ok   40.3 ps between late arrivals (limit 80), 82.1 from the earliest early arrival
    clk_cfg insertion        ok   max 310.4 ps, min 302.7, mean 305.8 (107 sinks, 0 SRAMs, limit 350)
    clk_cfg skew             ok   7.7 ps between late arrivals (limit 80), 50.1 from the earliest early arrival
    clk_cfg to clk_core      ok   mean insertion differs by -4.3 ps (limit 30)
    scan_shift: PASS (80 chains, 28177 flops, longest 366)
    reset_xcheck: PASS
    reset_xcheck: PASS
    unit_cfg_regs: PASS
    unit_matrix: PASS
    abutted pair ok: every port path agrees within 5.0 ps

The two reset lines are the RTL's and the synthesized netlist's. The
floorplan check's other rows passed as on r24 (utilization 54.03% at
the frozen outline, aspect 1.5000, die 71,625.7 um2, 141 bus pin pairs
equal). The abutted pair's worst difference is 2.68 ps (bus link setup at
FF); its table is in the views document, section 5.

5 What was not checked
======================

The layout was not repeated, so this run says nothing new about the
routing spread between clean builds (plan 8.8). The release runs of
release 1.4 were not made, and ``runs/signoff.csv`` is still r21's (the
record check passed against it). The tree stage and the ECO stage also
legalize cells, and channel_legal.tcl does not run after them; on this run
the floorplan check found no flop in a channel after either, which shows
the outcome of this run only. The ECO stage's routing step did not run,
so its retries on pins without access (r24) were not exercised.
