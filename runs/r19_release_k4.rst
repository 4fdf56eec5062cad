.. ----------------------------------------------------------------------------
.. r19_release_k4.rst  The release run with leaf groups of at most 30 registers
.. ----------------------------------------------------------------------------

=========================================================================
r19: The release run, leaf groups of at most 30 registers, then sign-off
=========================================================================

Run r19 builds the repository in a fresh clone with an empty ``build/``.
``make signoff SIGNOFF_FLAGS="-j 12 --record"`` started at 01:47:59 on
commit 54f01d6 and built synthesis, the floorplan, placement, the tree stage,
global and detailed routing, the ECO stage and the final stage, then began
the sign-off. Every flow stage ran with 14 threads.

Commit 54f01d6 carries two changes against r18 (commit ec2e2c7):

- The tree stage copies a clock gate for each group of at most 30 of its
  registers (40 before). On r18 one leaf net of 37 registers reached 65.1 ps
  of clock-pin slew at TT against the kit's 60 ps; among r18's 1,290 leaf
  nets the worst of at most 30 registers reached 45.0 ps (plan, section 5.1).
- The tree stage and the global-route hook make their wire estimate before
  they read the constraints, so the port budgets' reference register is
  chosen with wires, as in the ECO stage since run r17.

The clone was moved forward to commit f87b5f1 (the clocks row out of
``signoff/pending``) while the ECO's routing step ran; the pending list is
read by the sign-off only. The first ECO inserted one hold buffer, and after
its routing step one setup endpoint at SS was at -17.6 ps (section 2). The
sign-off was stopped at 04:37, before its slack check had reported, the ECO
stage was changed (commit 78ca9da), and ``make signoff`` ran again in the
same build at 04:38:05, which rebuilt the ECO stage, the final stage and the
sign-off (section 3). Every stage therefore ran on the inputs that a clean
checkout of 78ca9da has, and the run is recorded as the run of 78ca9da; a
single ``make signoff`` of 78ca9da from an empty build was not run.

1 Flow stages
=============

The stage times (from the flow's log dates) and figures (the flow's own,
with the calibrated estimate, up to global routing) are listed below.

============================= =========== =============================================
Stage                         Time        Figures
============================= =========== =============================================
Synthesis                     12 min      the same netlist as r18 (synth.v equal byte
                                          for byte)
Floorplan                     1 min       the frozen outline
Global placement              9 min       1 flop moved out of the SRAM channels
                                          (u_matrix_store/read_word[274], from y =
                                          256.9 to 239.2 um), as on r18
Detailed placement, repair    3 min       118 setup endpoints repaired, 74 hold
                                          buffers
Tree stage                    12 min      1,615 leaf drivers (r18: 1,290); setup
                                          +23.8 ps, hold +9.9 ps (estimate); 848 hold
                                          endpoints, 1,295 hold buffers
Global routing (with hook)    10 min      944 delay buffers, 5 clock cells moved
                                          beside a grid stack; hold +7.4 ps, setup
                                          +21.5 ps (estimate); no overflow;
                                          1,565,483 um
Detailed routing              41 min      0 violations after the last pass (72,927
                                          after the first); 1,204,596 um, 2,242,353
                                          vias; peak 30.8 GB
ECO stage                     5 min       Vt swaps only, no routing (section 3)
Final stage                   about 10    fill, final report, GDS
                              min
============================= =========== =============================================

The tree stage's own lines::

    CTS: clk_core root at 113.0 137.6, trunk of 3 buffers over 246.3 um
    CTS: clk_cfg root at 33.4 6.0, trunk of 1 buffers over 34.1 um
    CTS: 1615 leaf drivers, 1401 of them new copies of clock gates
    CTS: 15 delay buffers on clk_cfg; its estimated mean arrival is 1.3 ps after clk_core's
    Scan restitch: 28172 flops in 80 chains, longest 371, 38 buffers removed
    scan_en tree: 29672 sinks (0 inverted), 5 levels, buffers per level l1=1025 l2=128 l3=18 l4=4 l5=3
        trunk=2, at most 29 loads per leaf, 842 old buffers and inverters and 842 nets removed
    [INFO RSZ-0038] Inserted 963 buffers in 285 nets.
    [INFO RSZ-0046] Found 848 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1295 hold buffers.
    worst slack max 23.82
    worst slack min 9.92

Of the 325 further leaf drivers, 310 are clock-gate copies (1,401 against
1,091) and 15 are leaf buffers; the depth of the four-way tree above them is
unchanged. Global routing's
congestion report had no overflow on any layer (M2 38.2%, M3 45.6%, M4
12.3% of the resource; r18: 38.2%, 45.4%, 12.1%).

2 First ECO: one hold buffer, and the routing step
==================================================

The ECO's own extraction of the routed database, read once for each corner
with the constraints after it, and its figures (worst slack in ps, failing
endpoints in parentheses):

============== ============= ============= ============= ============= ======
Step           Setup SS      Hold SS       Hold TT       Hold FF       Slew
============== ============= ============= ============= ============= ======
Routed         -1.0 (3)      11.7 (0)      0.6 (0)       -6.0 (19)     0
Setup Vt swap  5.0 (0)       11.7 (0)      0.6 (0)       -6.0 (19)     0
Hold Vt swap   5.0 (0)       18.0 (0)      9.1 (0)       0.8 (0)       0
Hold buffer    5.0 (0)       18.0 (0)      9.1 (0)       3.0 (0)       0
After routing  -17.6 (1)     17.7 (0)      8.9 (0)       0.8 (0)       0
============== ============= ============= ============= ============= ======

131 cells went to SLVT for setup and 58 one step slower for hold (51, 7 and
0 in three rounds). One FF hold endpoint stayed at +0.8 ps, below the 3 ps
hold margin, with no cell on its path left to slow, so the stage put one
hold buffer before it. A buffer needs the routing step, which lays every
signal net anew (217,297 nets, 28 min, 0 violations). The ECO's figures of
the routed result (make eco-figures) had one setup endpoint at SS at
-17.6 ps, and FF hold at +0.8 ps again, on another endpoint. A whole new
routing moves slack both ways, and the routing step is not followed by
another repair.

The hold margin is a margin over the ECO's own extraction, and r18's
sign-off repeated the ECO's figures within 0.1 ps. The stage therefore
keeps the 3 ps margin as the aim of the Vt swaps, which need no routing,
and puts hold buffers only before endpoints below a floor of 0.5 ps, five
times that error (commit 78ca9da). The first sign-off was stopped.

3 Second ECO and sign-off
=========================

``make signoff SIGNOFF_FLAGS="-j 12 --record"`` on 78ca9da rebuilt the ECO
stage from the same routed database. The repair made the same swaps and no
buffer::

    ECO: 131 cells swapped to SLVT
    ECO: 58 cells moved to a slower Vt
    ECO: 189 cells with a new Vt listed in swaps.txt
    ECO: no routing change (0 slew nets and 0 hold endpoints left)
    ECO: 189 Vt swaps applied to build/flow/routed.odb

The figures from the ECO's own extraction of its database (make
eco-figures)::

    after ECO      ss   setup     5.0 ps,     0 failing  hold    18.0 ps,     0 failing
    after ECO      tt   setup    79.9 ps,     0 failing  hold     9.1 ps,     0 failing
    after ECO      ff   setup   124.6 ps,     0 failing  hold     0.8 ps,     0 failing
    after ECO      all  slew 0, capacitance 0, fanout 0

The checks' verdict lines as they came in (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  bench        14 of 14 items passed, 51 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  placement    4 of 4 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  crossings    3 of 3 items passed, 206 s
    PASS  grid         7 of 7 items passed, 283 s
    PASS  lvs          7 of 7 items passed, 421 s
    PASS  gatesim      20 of 20 items passed, 574 s
    PASS  mutants      2 of 2 items passed, 750 s
    PASS  drc          3 of 3 items passed, 954 s
    PASS  macros       11 of 11 items passed, 1041 s
    PASS  rtl          7 of 7 items passed, 1227 s
    PASS  electrical   13 of 13 items passed, 1840 s
    PASS  parasitics   3 of 3 items passed, 1846 s
    PASS  slack        36 of 36 items passed, 1847 s
    PASS  corners      11 of 11 items passed, 1847 s
    PASS  power        4 of 4 items passed, 1941 s
    PASS  exceptions   3 of 3 items passed, 2852 s
    PASS  constrained  19 of 19 items passed, 2853 s
    PASS  clocks       16 of 16 items passed, 2853 s
    PASS  sdc          21 of 21 items passed, 2853 s
    PASS  ir           2 of 2 items passed, 3277 s
    PASS  routing      6 of 6 items passed, 3796 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS fuxin_sd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    	Command being timed: "make signoff SIGNOFF_FLAGS=-j 12 --record"

``make signoff`` ended at 05:53:49 with exit status 0, 1 h 15 min 44 s after
it started (the ECO stage, the final stage and the sign-off, with the views,
the ECO figures, the own checks and the abutted pair beside it).
``runs/signoff.csv`` is the file it wrote: setup +5.022 ps, hold +0.517 ps,
80.81 mW at TT, 218,136 synthesized cells, 1,204,600 um of wire, 250 RE/us.

The worst slack of each mode and corner in sign-off's reports (ps):

============ =========== =========== ==================================================
Mode, corner Setup       Hold        Worst hold path
============ =========== =========== ==================================================
func SS      +5.0        +17.9       scan_in[18] to a matrix engine 0 scan input
func TT      +182.7      +8.7        the same
func FF      +254.5      +0.5        scan_in[33] to u_matrix_unit/g_engine[1]/off_im
                                     [1][14] SI
shift SS     +3,351.3    +17.9       as func
shift TT     +3,547.7    +8.7        as func
shift FF     +3,653.4    +0.5        as func
============ =========== =========== ==================================================

The worst setup path at SS runs inside matrix engine 1's reciprocal square
root (remain[18] to trial[2][34]). The ECO's figures agree with sign-off's
to 0.1 ps on setup at SS; on hold at FF the ECO read +0.8 ps and sign-off
+0.52 ps, on an input path from scan_in[33], a gap of 0.3 ps (r18: 0.1 ps).
It lies within the ECO's 0.5 ps floor, but the floor was set from r18's
gap, and FF hold at sign-off has 0.5 ps left beyond the 10 ps hold
uncertainty of the constraints.

clocks passes, 16 of 16 items: the worst register clock pin at TT is
54.023 ps (at most 60), u_llr_unit/g_entry[16].stored[43] on the net
u_llr_unit/g_entry[16].entry_clk (ICGx8DC, 27 registers), which reached
44.0 ps on r18. scripts/clock_pin_slew.tcl on the final database and the
TT view extraction lists 7 clock pins above 50 ps, all on that net. Port
skew at SS: clk_core 13.7 ps (at most 50), clk_cfg 4.5 ps (at most 100).

The IR check read 0.47% on VDD (3.29 mV) and 0.48% on VSS (3.36 mV, at
clkbranch_clk_core_3_3_2_2). Power is 80.81 mW at TT (r18: 78.71 mW); the
2.1 mW rise goes with the 325 further clock-gate copies, whose split was not
read. Electrical: no slew, capacitance or fanout miss in either mode at any
corner (worst slew 293.2 ps against 320 at SS).

4 Own checks
============

The own checks ran beside the sign-off on r19's final database and views.
Their lines::

    utilization                  ok   0.5401 (cells 27590.9 um2, macros 9831.4 um2, core 214.920 x 322.380 um)
    aspect                       ok   1.5000
    die area                     ok   71625.7 um2 (goal 71,300 to 71,700)
    channel flops                ok   0 flops inside the channels
    scan chain length            ok   longest 371 flops
    check_floorplan: 0 failed
    slvt share           ok   2.24% (limit 32%)
    database pairs                       ok   141 pairs of 141, 0 east pins without a west partner
    check_pins: PASS
    clk_core insertion       ok   max 330.6 ps, min 292.0, mean 311.1 (28073 sinks, 8 SRAMs, limit 350)
    clk_core skew            ok   38.6 ps between late arrivals (limit 80), 81.2 from the earliest early arrival
    clk_cfg insertion        ok   max 313.6 ps, min 303.5, mean 308.3 (107 sinks, 0 SRAMs, limit 350)
    clk_cfg skew             ok   10.1 ps between late arrivals (limit 80), 52.3 from the earliest early arrival
    clk_cfg to clk_core      ok   mean insertion differs by -2.8 ps (limit 30)
    reset_xcheck: PASS                       (RTL)
    reset_xcheck: PASS                       (synthesized netlist)
    scan_shift: PASS (80 chains, 28172 flops, longest 371)
    unit_cfg_regs: PASS

(check_floorplan's other 24 lines, all ok, are left out.)

5 Abutted pair
==============

``scripts/abutted_pair.sh`` on r19's views::

    ss flat 175.66 s 4995000 kB
    ss model 4.42 s 335984 kB
    tt flat 175.66 s 5073380 kB
    tt model 4.07 s 335632 kB
    ff flat 187.72 s 5165476 kB
    ff model 3.70 s 334360 kB
    abutted pair ok: every port path agrees within 5.0 ps

The worst difference of each group, in ps (model minus flat, the largest in
size of SS, TT and FF):

================ ============= =============
Group            Setup         Hold
================ ============= =============
Bus link         1.93 (FF)     -1.06 (FF)
Bus in, west     0.00          0.02 (TT)
Bus out, east    1.93 (FF)     -1.72 (FF)
LLR stream       2.34 (SS)     -1.09 (SS)
AXI4-Lite        1.25 (SS)     0.61 (SS)
scan             0.69 (SS)     -0.19 (FF)
================ ============= =============

6 Summary
=========

=============================  ===================  ===================
Item                           r18                  r19
=============================  ===================  ===================
Leaf drivers                   1,290                1,615
Hold buffers, tree stage       1,213                1,295
Hold buffers, before routing   912                  944
Routed FF hold (ECO's view)    -11.3 ps, 25 ends    -6.0 ps, 19 ends
ECO                            120 Vt, 94 hold Vt   131 Vt, 58 hold Vt
Setup at SS, sign-off          +7.9 ps              +5.0 ps
Hold at FF, sign-off           +3.0 ps              +0.5 ps
Worst clock pin slew at TT     65.1 ps              54.0 ps
clk_core insertion, skew       338.5, 49.9 ps       330.6, 38.6 ps
IR drop VDD / VSS              0.49% / 0.60%        0.47% / 0.48%
Power at TT                    78.7 mW              80.8 mW
Abutted pair                   within 2.14 ps       within 2.34 ps
Verdict                        SIGNOFF FAIL         SIGNOFF PASS
                               (clocks)
=============================  ===================  ===================

.. image:: r19_routed_k4.png

The layout picture is r19's final database.
