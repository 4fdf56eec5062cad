.. ----------------------------------------------------------------------------
.. r16_release_k4.rst  The release run: every stage from an empty build, then sign-off
.. ----------------------------------------------------------------------------

==========================================================================
r16: The release run, every stage from an empty build, then sign-off
==========================================================================

Run r16 builds commit e0713e3 in a fresh clone of the repository with an
empty ``build/``. ``make final`` started at 13:49 and built synthesis, the
floorplan, placement, the tree stage, global and detailed routing, the ECO
stage and the final stage. ``make signoff SIGNOFF_FLAGS="-j 12 --record"``
followed in the same clone and build as soon as ``make final`` had ended.
Every stage's content stamp was then unchanged, so it ran only the sign-off
and, beside it, the views, the ECO figures, the own checks and the abutted
pair. The two commands together are the single ``make signoff`` from a clean
checkout; they were split only so that the flow's own figures could be read
before the sign-off started. Every flow stage ran with 14 threads.

It is the first whole run of the flow with the calibrated wire figures, the
restitched chains, the scan_en tree, the rail-end rule, via-in-pin on M1, the
other-leaf hold target of 26 ps and the ECO stage (r14 restarted from r12's
placement with the earlier target of 20 ps).

1 Flow stages
=============

The stage times and figures (the flow's own, with the calibrated estimate,
up to global routing) are listed below.

============================= =========== =============================================
Stage                         Time        Figures
============================= =========== =============================================
Synthesis                     12 min      218,136 standard cells and 8 SRAMs
Floorplan                     2 min       54.01% utilization, die 71,625.7 um2
Global placement              14 min      80 chains stitched
Detailed placement, repair    10 min      116 setup endpoints repaired, 70 hold buffers
Tree stage                    18 min      setup +23.0 ps, hold +10.0 ps (estimate);
                                          856 hold endpoints, 1,379 hold buffers
Global routing (with hook)    18 min      904 delay buffers (511 endpoints in the
                                          first round, 2 in the second), 6 clock
                                          cells moved beside a grid stack; hold
                                          +7.5 ps, setup +23.0 ps (estimate); no
                                          overflow; 1,559,531 um
Detailed routing              1 h 15 min  0 violations after the last pass (73,001
                                          after the first); 1,206,078 um, 2,297,317
                                          vias; peak 30.4 GB
============================= =========== =============================================

The tree stage's own lines::

    CTS: clk_core root at 112.3 136.8, trunk of 3 buffers over 244.8 um
    CTS: 1288 leaf drivers, 1088 of them new copies of clock gates
    CTS: 15 delay buffers on clk_cfg; its estimated mean arrival is 0.9 ps after clk_core's
    Scan restitch: 28172 flops in 80 chains, longest 379, 38 buffers removed
    scan_en tree: 29359 sinks (0 inverted), 5 levels, buffers per level l1=1029 l2=129 l3=18 l4=4 l5=3
        trunk=2, at most 29 loads per leaf, 842 old buffers and inverters and 842 nets removed
    [INFO RSZ-0038] Inserted 955 buffers in 281 nets.
    [INFO RSZ-0051] Resized 3450 instances: 270 up, 0 up match, 0 down, 3180 VT
    [INFO RSZ-0046] Found 856 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1379 hold buffers.
    worst slack max 23.04
    worst slack min 10.00

Global routing's congestion report had no overflow on any layer (M2 38.2%,
M3 45.7%, M4 12.4% of the resource).

2 ECO stage
===========

The ECO's own extraction and figures (worst slack in ps, failing endpoints
in parentheses) are listed below.

============== ============= ============= ============= ============= ======
Step           Setup SS      Hold SS       Hold TT       Hold FF       Slew
============== ============= ============= ============= ============= ======
Routed         -17.6 (12)    22.0 (0)      5.1 (0)       -7.7 (61)     0
Setup Vt swap  8.6 (0)       22.0 (0)      5.1 (0)       -7.7 (61)     0
Hold Vt swap   8.6 (0)       22.1 (0)      11.1 (0)      -0.6 (1)      0
Hold buffers   8.6 (0)       22.1 (0)      11.1 (0)      3.0 (0)       0
============== ============= ============= ============= ============= ======

167 cells went to SLVT for setup (one round), 102 cells of 101 hold paths
went one step slower (three rounds), and 13 endpoints that no Vt step could
mend got 14 delay buffers (BUFx2, RVT) in front of their pins. The routed
FF hold is worse than r14's (-4.3 ps on 24 endpoints) although the
other-leaf target rose from 20 to 26 ps: the tree and the chains are built
anew from this run's placement rather than r12's.

The buffers changed 24 nets, 10 of which lost their wires. The routing step
then routed all 216,944 signal nets again from their guides, as the stage
does whenever it routes (plan 8.6).
It took 1 h 0 min and ended with no violation (72,616 after its first
pass) and no antenna violation. The figures from the ECO's own extraction
of its routed database (make eco-figures)::

    after ECO      ss   setup     6.2 ps,     0 failing  hold    20.6 ps,     0 failing
    after ECO      tt   setup    98.0 ps,     0 failing  hold     9.2 ps,     0 failing
    after ECO      ff   setup   141.0 ps,     0 failing  hold     1.6 ps,     0 failing
    after ECO      all  slew 0, capacitance 0, fanout 0

Routing every net again moved setup at SS from +8.6 to +6.2 ps and hold at
FF from +3.0 to +1.6 ps. The final stage (fill, final report and GDS)
followed in 13 min. ``make final`` took 3 h 49 min in all, with a peak of
31.6 GB in detailed routing.

3 Sign-off
==========

``make signoff SIGNOFF_FLAGS="-j 12 --record"`` started at 17:38:23. The
checks' verdict lines as they came in (fakeram and deck notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  bench        14 of 14 items passed, 81 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  placement    4 of 4 items passed, 306 s
    PASS  mutants      2 of 2 items passed, 468 s
    PASS  gatesim      20 of 20 items passed, 700 s
    PASS  power        4 of 4 items passed, 1411 s
    PASS  rtl          7 of 7 items passed, 1423 s
    PASS  crossings    3 of 3 items passed, 1957 s
    PASS  grid         7 of 7 items passed, 2009 s
    PASS  ir           2 of 2 items passed, 2300 s
    PASS  drc          3 of 3 items passed, 3001 s
            note: the deck ran on 146 of the die's 726 windows; --seed draws others
    PASS  electrical   13 of 13 items passed, 3081 s
    PASS  parasitics   3 of 3 items passed, 3087 s
    OPEN  slack        34 of 36 items passed, 3092 s
            fail hold/func/FF: -0.002494 ns (at least 0), scan_in[18] to
            u_matrix_unit/g_engine[0].u_engine/off_im[2][11]$_DFFE_PP_/SI; 1 of 58230 endpoints miss,
            by 0.002494 ns in all
            fail hold/shift/FF: -0.002494 ns (at least 0), the same endpoint
    PASS  corners      11 of 11 items passed, 3092 s
    PASS  lvs          7 of 7 items passed, 3269 s
    PASS  macros       11 of 11 items passed, 4138 s
    PASS  clocks       16 of 16 items passed, 5062 s
    PASS  sdc          21 of 21 items passed, 5063 s
    PASS  routing      6 of 6 items passed, 6296 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN fuxin_sd (not signed off): 27 passed; open: slack; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

The sign-off ended at 19:23:41, 1 h 45 min after it started (r12: 2 h 47
min on a slower machine). ``runs/signoff.csv`` is the file it wrote: setup
+6.154 ps, hold -2.494 ps, 78.70 mW at TT, 218,136 synthesized cells,
1,199,150 um of wire, 250 RE/us. The make ended with exit status 2, since the
sign-off is not a pass and the abutted pair fails.

The slack check matched its open row to the pending row of r14, whose
figures it does not compare; the row now gives r16's. Setup is met in both
modes at every corner and hold at SS and TT. The worst slack of each mode and
corner in sign-off's reports (ps):

============ =========== ===========
Mode, corner Setup       Hold
============ =========== ===========
func SS      +6.2        +15.2
func TT      +91.0       +5.1
func FF      +134.5      -2.5 (1)
shift SS     +3,367.1    +15.2
shift TT     +3,552.7    +5.1
shift FF     +3,656.1    -2.5 (1)
============ =========== ===========
 The IR check read 0.44% on VDD
(3.11 mV) and 0.40% on VSS (2.80 mV), against 0.98% and 1.00% on r12: the
strong clock cells at rail ends are gone (plan 7.5). The drc check passed
its default draw of 146 windows, and electrical has no slew, capacitance or
fanout miss in either mode.

The one hold miss is an input port path (sign-off's hold report, FF, func
mode, ns)::

        0.1865   reference clock arrival (u_level4/.../row_key[1][24] CLK), input external delay 0
        0.2010 v scan_in[18] (in)
        0.2173 v wire35715/Y (BUFx6f_ASAP7_75t_L)
        0.2332 v wire35714/Y (BUFx6f_ASAP7_75t_L)
        0.2418 v u_matrix_unit/g_engine[0].u_engine/off_im[2][11]$_DFFE_PP_/SI
        0.2285   capture clock at off_im[2][11] CLK (behind u_off_gate/u_icg_clone10)
        0.2443   required, with 10 ps uncertainty and 5.8 ps library hold time
       -0.0025   slack (VIOLATED)

The input delay counts from the mean clock arrival, taken at a reference
register, and the capturing register's clock comes 42 ps later, so the 55 ps
of port wire and buffers fall just short. The next closest hold endpoints at
FF read +0.9 and +1.6 ps.

The same path in a session with the FF libraries only, the ECO's SDC and the
ECO's extraction of its routed database (after.spef)::

       190.8115 v input external delay     (reference u_level4/g_search.b_3[10] CLK)
       205.2755 v scan_in[18] (in)
       228.4856 ^ off_im[2][11] CLK
         1.7774   slack (MET)

The capture clock agrees within 0.1 ps, but the reference register that the
port budgets pick near the mean clock arrival is another one, and its clock
arrives 4.3 ps later (190.8 against 186.5 ps) with the flow's extraction, so
the path reads +1.8 ps there. A trial of the ECO's repair step on r16's
routed database with a margin of 8 ps for endpoints fed from an input port
(3 ps and that error, rounded up) buffered the same 13 endpoints as the run
and not this one, so the ECO's session, which loads SS, TT and FF together,
reads the port path above 8 ps at FF. That session's view of port-fed hold
at FF, with the corners' clock latencies loaded together, is the likely gap;
it was not measured further, and the change was not kept. The next step is to judge hold in the ECO with the FF
libraries alone, as sign-off does. A delay buffer in front of the SI pin
needs another ECO round with its routing step, which did not fit in this
run.

4 Own checks
============

The own checks ran beside the sign-off on r16's final database and views.
Their lines::

    slvt share           ok   2.31% (limit 32%)
    database pairs       ok   141 pairs of 141, 0 east pins without a west partner
    check_pins: PASS
    clk_core insertion       ok   max 339.6 ps, min 286.2, mean 309.6 (28073 sinks, 8 SRAMs, limit 350)
    clk_core skew            ok   53.5 ps between late arrivals (limit 80), 94.9 from the earliest early arrival
    clk_cfg insertion        ok   max 309.3 ps, min 301.2, mean 305.0 (107 sinks, 0 SRAMs, limit 350)
    clk_cfg skew             ok   8.1 ps between late arrivals (limit 80), 49.6 from the earliest early arrival
    clk_cfg to clk_core      ok   mean insertion differs by -4.7 ps (limit 30)
    reset_xcheck: PASS                       (RTL)
    reset_xcheck: PASS                       (synthesized netlist)
    scan_shift: PASS (80 chains, 28172 flops, longest 379)
    unit_cfg_regs: PASS

The floorplan check is not among the own checks of commit e0713e3. It was run
by hand on the final database (``make check-floorplan
CHECK_DB=build/flow/final.odb``) and fails on one item::

    utilization                  ok   0.5401 (cells 27590.9 um2, macros 9831.4 um2, core 214.920 x 322.380 um)
    die area                     ok   71625.7 um2 (goal 71,300 to 71,700)
    channel flops                FAIL 1 flops inside the channels
    scan chain length            ok   longest 379 flops
    slvt share                   ok   2.3% of 215848 cells
    check_floorplan: 1 failed

The flop is the read register ``u_matrix_store/read_word[274]``, at (112.5,
256.6) um in slice 2's channel (103.6 to 115.6 um). The global placer put it
there (its centre at 113.7, 257.0 um) in spite of the channel's soft
blockage, which only lowers the placer's density, and detailed placement
kept it. The same check failed on r16's placement in CI. The flow now moves
such flops south of the channel after global placement
(flow/channel_flops.tcl, commit c54e304); a trial on r16's global placement
moved this one flop, and the check passed after detailed placement of the
trial. r16 was built before that change.

5 Abutted pair
==============

``scripts/abutted_pair.sh`` on r16's views (early and late models against
the flat pair, in seconds and peak memory per session)::

    ss flat 339.37 s 4987772 kB
    ss model 8.09 s 335904 kB
    tt flat 353.31 s 5066952 kB
    ff flat 330.15 s 5151228 kB
    tt     hold   downstream_cfg_araddr[0]       any        -146.65   -151.83      5.19  FAIL
    ... (cfg_araddr[0] to [11] of both instances, 24 paths, all 5.19 ps)
    abutted pair FAIL: 24 port paths differ by more than 5.0 ps or lack a path

The worst difference of each group, in ps (model minus flat, the largest in
size of SS, TT and FF):

================ ============= =============
Group            Setup         Hold
================ ============= =============
Bus link         1.86          -1.02
Bus in, west     0.00          1.54
Bus out, east    1.86          -1.53
LLR stream       2.32          2.61
AXI4-Lite        1.20          5.19 (TT)
scan             0.69          1.53
================ ============= =============

scan_out, up to 25.12 ps apart on r14, now agrees within 0.7 ps, with its
buffers at the pins. The only paths outside 5 ps are the hold checks of the
AXI4-Lite read address inputs at TT, where the model shows 5.19 ps more
slack than the flat pair (2.64 ps at SS; at FF the AXI4-Lite group's worst is
cfg_arvalid at -2.70 ps). The cause of that gap was not found in this run.
This is the third well-founded attempt at the pair (one model a corner on
r12, scan_out buffers far from the pins on r14, this one), so the pair stays
in ``signoff/pending`` with these figures.

6 Summary
=========

=============================  ===================  ===================
Item                           r14 (from r12's       r16 (whole run)
                               placement)
=============================  ===================  ===================
Hold buffers, tree stage       1,443                1,379
Hold buffers, before routing   779                  904
Routed FF hold (ECO's view)    -4.3 ps, 24 ends     -7.7 ps, 61 ends
ECO                            541 Vt, 58 hold Vt   167 Vt, 102 hold Vt,
                                                    14 hold buffers, routed
Setup at SS, sign-off          +5.3 ps              +6.2 ps
Hold at FF, sign-off           -1.8 ps, 1 end       -2.5 ps, 1 end
Slew, capacitance misses       0                    0
IR drop VDD / VSS              not in the record    0.44% / 0.40%
DRC, default draw              pass                 pass
clk_core insertion, skew       340.2, 50.3 ps       339.6, 53.5 ps
Abutted pair                   scan_out 25.12 ps    cfg_araddr 5.19 ps
                                                    hold at TT
=============================  ===================  ===================

.. image:: r16_routed_k4.png

The layout picture is r16's final database after the ECO.
