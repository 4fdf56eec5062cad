.. ----------------------------------------------------------------------------
.. r24_slot_start_k4.rst  Layout and sign-off of the mended slot-start RTL
.. ----------------------------------------------------------------------------

===========================================================================
r24: layout and sign-off of the mended SLOT_START races (commit 34ee7e2)
===========================================================================

1 The change
============

Block simulation from the ports found two races at a slot start, in both
the K = 4 and the K = 8 builds (review R48 and R49).

- An RE still in the RE buffer when the tap decided a SLOT_START of its bank
  could be issued in the next cycles from complete and ready checks looked
  up before the bank's bits were cleared. The RE buffer read the bank's
  settings two cycles after issue, so that RE left with the new slot's
  settings and the old slot's matrix word (llr_tuser 0xa09 in place of
  0x409). SLOT_REUSE was also raised for an RE issued in the deciding
  cycle, which then left normally.
- The tap registered its carrier matches at the edge at which the latched
  carrier changed, so the beat one cycle behind such a SLOT_START was judged
  against the old carrier: a beat of another carrier flagged SPACING and
  raised cfg_irq, and a beat of the new carrier was discarded without one.

Commit 34ee7e2 takes the settings in the issue cycle, withdraws a launch of
a head of that bank in the cycle after the decision and checks it again
after the clear, gives bank_busy as the runs held after the current cycle,
and makes both carrier matches at the decision stage (plan 3.2). The same
commit names the structure waivers' bits one by one (review R50). The bench
runs ``slot_reuse`` and ``carrier_switch`` (commit 3354877) fail on the
earlier RTL and pass on this one at K = 4 and K = 8::

    earlier RTL: BENCH FAIL phase slot: LLR beat 20 at edge 1073 expected 4409/...001b8e21 got 4a09/...
    earlier RTL: BENCH FAIL phase idle_next: register 00c reads 00000101, expected 00000100 (8 errors)
    34ee7e2:     PASS  bench        16 of 16 items passed

2 The run
=========

Run r24 is ``make final`` and ``make views-timing`` of commit 34ee7e2 in a
fresh clone with an empty build folder (3 h 2 min and 9 min, 14 threads),
then ``make commit-views VIEWS_RUN='r24, commit 34ee7e2'`` (commit f37f2a9,
which also carries the bench commit 3354877), then ``make signoff
SIGNOFF_FLAGS="-j 12 --release"`` in the same build. The stamps compare
every stage's inputs by content, and the commits after 34ee7e2 change only
the bench, the model's cases, the documents and views/, so the sign-off
ran on the stages already built.

The design changed by a few hundred cells: 217,816 synthesized cells
(r22: 218,136) and 209,852 cells at detailed placement. Placement ended at
+16 ps of estimated setup slack and global routing with no overflow.
Detailed routing ended clean after seven passes (70,872, 9,890, 7,468,
272, 10, 1 and 0 violations) in 47 min, with 1,202,937 um of wire and
2,242,867 vias.

3 The ECO stage
===============

The routed database read -27.4 ps of setup at SS on 39 endpoints and
-3.7 ps of hold at FF on 5, more than r23's -11.3 ps and -6.1 ps. The
stage swapped 247 cells to SLVT and 47 to a slower Vt, and put hold
buffers before the two FF endpoints still under the 3 ps target. The
changed nets (97 with the neighbours of the placed cells) were routed again
incrementally. The router stopped twice on a pin without an access point,
each time a scan enable pin of an untouched flop::

    ECO routing stopped on pins without access, try 1:
    u_level4/g_search.u_merge/g_list\[1\].entry_next\[1\]\[10\]$_DFFE_PP_/SE
    ECO routing stopped on pins without access, try 2:
    u_level3/g_search.u_merge/g_list\[0\].row_key\[3\]\[29\]$_DFF_P_/SE

Each retry routes those nets again as well, and the third try routed from
425 violations to none in four passes. Three tries are all that the stage
allows, so a fourth such pin would have stopped make. The wire comparison::

    nets expected to change: 97, of which changed: 86
    other nets: 2 with other wires (2 in length, 1 in vias), 0 removed, 0 added
      u_matrix_unit/g_engine\[0\].u_engine/_01710_ length 19317 -> 19473, vias 37 -> 39
      u_matrix_unit/g_engine\[0\].u_engine/_04318_ length 457 -> 803, vias 5 -> 5
    PASS wires: 2 other nets differ, at most 100

The second round found nothing to change. The whole stage took 73 min, of
which routing took 41. The stage's own figures (worst slack in ps, failing
endpoints in parentheses) are listed in the following table.

================= ============ ============ ============ ============ ======
Step              Setup SS     Hold SS      Hold TT      Hold FF      Slew
================= ============ ============ ============ ============ ======
Routed            -27.4 (39)   10.9 (0)     3.2 (0)      -3.7 (5)     0
Vt swaps          +5.3 (0)     10.9 (0)     3.2 (0)      -3.7 (5)     0
Hold Vt           +5.3 (0)     22.8 (0)     9.9 (0)      +1.7 (0)     0
Hold buffers      +5.3 (0)     22.8 (0)     11.0 (0)     +3.0 (0)     0
Second round      +5.2 (0)     22.8 (0)     11.0 (0)     +3.0 (0)     0
================= ============ ============ ============ ============ ======

The worst clock pin at TT read 49.0 ps on the routed database, and no leaf
net was over the 57 ps split limit.

4 Sign-off
==========

The sign-off ended (98 min)::

    PASS  structure    7 of 7 items passed, 91 s
    PASS  rebuilt      12 of 12 items passed, 2 s
    PASS  slack        36 of 36 items passed, 2827 s
    PASS  clocks       16 of 16 items passed, 4814 s
    SIGNOFF PASS fuxin_sd: 30 passed; not applicable: frozen, antenna, levels, faults

The structure check passed with the waivers that name each bit, and the
rebuilt check compared the views just committed from this build. Its
figures, against r23's (the same flow on the earlier RTL), are listed in
the following table.

=============================== ============= =============
Figure                          r23           r24
=============================== ============= =============
Setup at SS, func               +6.86 ps      +5.19 ps
Hold at FF                      +3.00 ps      +3.04 ps
Hold at TT / SS                 +9.5 / +18.8  +10.9 / +22.6
Worst clock pin at TT           54.2 ps       49.0 ps
Static IR drop                  0.48%         0.45%
Power at TT (workload)          80.82 mW      80.80 mW
Wire                            1,204,766 um  1,202,940 um
Vias                            2,243,664     2,242,963
Placed cells (sign-off)         n/a           215,522
=============================== ============= =============

The make target failed all the same (exit 2), on one own check. The
floorplan check on the final database::

    channel flops                FAIL 1 flops inside the channels
    check_floorplan: 1 failed

The flop is u_matrix_store/read_word[272], at 105.732, 320.220 um inside
the store channel's soft blockage (x 103.606 to 115.606 um). It is not in a
channel after global placement, where flow/channel_flops.tcl moved none,
and is in one after the place stage's detailed placement (3_5), so the
legalizer pushed it there, as in run r16. Commit 7e88e10 repeats the move
after each legalization of the place stage (flow/channel_legal.tcl). On
r24's 3_4 database the rerun of detailed placement and setup repair moved
the flop 81 um south, left no flop in a channel, and ended the setup repair
at +16 ps as r24 did. No whole build has run with it, so channel_flops
stands in signoff/pending.

Every other own check passed: SLVT 2.33% of 215,522 cells, 141 of 141 bus
pin pairs, clk_core insertion 335.7 ps with 42.2 ps skew, clk_cfg 310.3 ps
with 7.2 ps, 6.2 ps apart in mean, 80 scan chains shifted (longest 371
flops), no control output unknown after reset on the RTL and the
synthesized netlist, and the register and matrix unit runs. The abutted
pair agreed within 2.72 ps on every port path (bus out setup at FF).

5 What was not checked
======================

The layout was not repeated, so this run says nothing new about the
routing spread between clean builds (plan 8.8). The release runs of
release 1.4 were not made. The bench's two new runs check the outcome at
the ports for the inputs named in R48 and R49. A CTRL.ENABLE write that
lands in the same cycle as a SLOT_START at the west pins is not specified
and not tested.
