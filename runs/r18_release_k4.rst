.. ----------------------------------------------------------------------------
.. r18_release_k4.rst  The release run: make final and make signoff from an empty build
.. ----------------------------------------------------------------------------

====================================================================
r18: The release run, every stage from an empty build, then sign-off
====================================================================

Run r18 builds the repository in a fresh clone with an empty ``build/``.
``make final`` started at 19:54:28 on commit fc92140 and built synthesis,
the floorplan, placement, the tree stage, global and detailed routing, the
ECO stage and the final stage. ``make signoff SIGNOFF_FLAGS="-j 12
--record"`` followed in the same clone and build as soon as ``make final``
had ended, at 22:12:21. Every stage's content stamp was then unchanged, so it
ran only the sign-off and, beside it, the views, the ECO figures, the own
checks and the abutted pair. Every flow stage ran with 14 threads.

The clone was moved forward while ``make final`` ran, each time before the
stage that reads the changed file: to commit b2d23dd (the ECO's reading of
parasitics, flow/eco.tcl) during global placement, and to commit 0ad3544
(hold checks left out of the models' SDF, scripts/write_views.tcl) during
detailed routing; the commits between change documents only. Neither file
is an input of an earlier stage (the stamps hash each stage's inputs). The
first sign-off found the ECO's database short of wire shapes (section 3); it
was stopped, the ECO stage was fixed (commit de888e4), the slack row left
``signoff/pending`` (commit ec2e2c7), and ``make signoff`` ran again in the
same build, which rebuilt the ECO stage, the final stage and the sign-off
(section 4). Every stage therefore ran on the inputs that a clean checkout
of ec2e2c7 has, and the run is recorded as the run of ec2e2c7; a single
``make signoff`` of ec2e2c7 from an empty build was not run. It is the first
whole run with the channel-flop move after global placement (commit c54e304)
and with the changes of run r17.

1 Flow stages
=============

The stage times and figures (the flow's own, with the calibrated estimate,
up to global routing) are listed below.

============================= =========== =============================================
Stage                         Time        Figures
============================= =========== =============================================
Synthesis                     10 min      the same netlist as r16 (synth.v equal byte
                                          for byte)
Floorplan                     2 min       54.01% utilization, die 71,625.7 um2
Global placement              12 min      1 flop moved out of the SRAM channels
                                          (u_matrix_store/read_word[274], from y =
                                          256.9 to 239.2 um); 80 chains stitched
Detailed placement, repair    5 min       118 setup endpoints repaired (-39.3 to
                                          +0.1 ps), 74 hold buffers
Tree stage                    17 min      setup +24.8 ps, hold +10.0 ps (estimate);
                                          789 hold endpoints, 1,213 hold buffers
Global routing (with hook)    14 min      912 delay buffers (511 endpoints in the
                                          first round, none in the second), 4 clock
                                          cells moved beside a grid stack; hold
                                          +8.2 ps, setup +24.8 ps (estimate); no
                                          overflow; 1,559,126 um
Detailed routing              1 h 2 min   0 violations after the last pass (72,846
                                          after the first); 1,199,722 um, 2,235,245
                                          vias; peak 31.5 GB
ECO stage                     7 min       Vt swaps only, no routing (section 2)
Final stage                   9 min       fill, final report, GDS
============================= =========== =============================================

``make final`` took 2 h 17 min 52 s (r16: 3 h 49 min, of which 1 h 0 min was
the ECO's routing step). The tree stage's own lines::

    CTS: clk_core root at 112.1 136.7, trunk of 3 buffers over 244.5 um
    CTS: clk_cfg root at 30.8 6.5, trunk of 1 buffers over 31.9 um
    CTS: 1290 leaf drivers, 1091 of them new copies of clock gates
    CTS: 15 delay buffers on clk_cfg; its estimated mean arrival is 1.0 ps after clk_core's
    Scan restitch: 28172 flops in 80 chains, longest 373, 38 buffers removed
    scan_en tree: 29362 sinks (0 inverted), 5 levels, buffers per level l1=1025 l2=128 l3=18 l4=4 l5=3
        trunk=2, at most 29 loads per leaf, 842 old buffers and inverters and 842 nets removed
    [INFO RSZ-0038] Inserted 956 buffers in 282 nets.
    [INFO RSZ-0051] Resized 3093 instances: 290 up, 0 up match, 0 down, 2803 VT
    [INFO RSZ-0046] Found 789 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1213 hold buffers.
    worst slack max 24.82
    worst slack min 10.01

Global routing's congestion report had no overflow on any layer (M2 38.2%,
M3 45.4%, M4 12.1% of the resource).

2 ECO stage
===========

The ECO's own extraction, read once for each corner with the constraints
after it (run r17), and its figures (worst slack in ps, failing endpoints in
parentheses):

============== ============= ============= ============= ============= ======
Step           Setup SS      Hold SS       Hold TT       Hold FF       Slew
============== ============= ============= ============= ============= ======
Routed         -10.0 (23)    23.8 (0)      9.0 (0)       -11.3 (25)    0
Setup Vt swap  7.9 (0)       23.8 (0)      9.0 (0)       -11.3 (25)    0
Hold Vt swap   7.9 (0)       23.8 (0)      11.4 (0)      3.0 (0)       0
============== ============= ============= ============= ============= ======

120 cells went to SLVT for setup (one round, 1,226 path pins), and 94 cells
went one step slower for hold (74, 17 and 3 in three rounds). No endpoint
was left below the 3 ps hold margin and no slew, capacitance or fanout miss
was found, so the stage wrote its database without a routing step::

    ECO: no routing change (0 slew nets and 0 hold endpoints left)

A Vt swap keeps each cell's footprint and pins, so the stage's database was
meant to keep the routed database's wires. It did not (section 3).

3 First sign-off: the ECO's database had lost wire shapes
=========================================================

``make signoff`` started at 22:12:21 on that database. Its first checks
passed (lock, size, design, bench, structure, coverage, equiv, mutants,
gatesim, crossings, rtl, electrical, parasitics, corners, placement), and
slack passed for the first time: its only failing item was the pending row
of r16, which it asks to remove::

    FAIL  slack        36 of 37 items passed, 2054 s
            fail pending/*: nothing fails under the pending row fuxin_sd:slack: remove the row

The worst slack of each mode and corner in its reports was the ECO's own
figure to the tenth of a ps (setup +7.9 ps at SS, hold +3.0 ps at FF; the
table is in section 4 with the second sign-off's).

drc and lvs failed on the layout::

    FAIL  drc          2 of 8 items passed, 1115 s
            fail gds/wires: 33 wires, vias or pins of the database are missing from the GDS: on M2 at
                122.556 11.457 um, on M2 at 56.994 13.617 um, ... and 28 more
            fail rule/M2.S.6: 597 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 3240 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' ...
            fail rule/V1.M2.EN.2: 34568 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/V1.S.3: 10 of 'Min. corner-to-corner spacing between two V1 instances ...' ...
    FAIL  lvs          6 of 7 items passed, 1140 s
            fail gds/wires: (the same 33 shapes)

The V1.M2.EN.2 markers lie all over the die (about 300 in each 10 um
square of the worst). r16's final database, whose wires the ECO's routing
step had laid anew, had none. A dump of the wire encoding of every 50th
signal net (4,338 nets) of r18's routed database and of the ECO's database
found the same nets with 200,584 wire codes in the first and 37,997 in the
second (net488: 15 codes, three paths, against 3 codes, one path). The ECO's
repair session extracts the routed database and, with only Vt swaps to
make, wrote that same session's database; the wires it wrote were no
longer the router's. The connections survived (lvs traced every net but the
33 shapes), but the ends and patches that hold the via enclosures did not.

The sign-off was stopped at 23:00 after placement had passed, and the
stage was changed (commit de888e4): with no routing change, the repair
session lists its Vt swaps (``swaps.txt``) and writes no database, and the
routing session reads the routed database afresh and applies them. A trial
of the changed stage on r18's routed database applied 214 swaps, and the
same dump of its database gave wire codes identical to the routed
database's on all 4,338 nets.

4 Second sign-off
=================

The clone was moved forward to commit ec2e2c7 (the ECO change of de888e4
and the slack row out of ``signoff/pending``), and ``make
signoff SIGNOFF_FLAGS="-j 12 --record"`` started at 23:00:31 in the same
build. The ECO stage's stamp had changed, so it rebuilt the ECO stage
(repair 7 min, then the swaps applied to the routed database), the final
stage and the sign-off, beside the views, the ECO figures, the own checks and
the abutted pair. The repair found the same 214 swaps::

    ECO: 214 cells with a new Vt listed in swaps.txt
    ECO: no routing change (0 slew nets and 0 hold endpoints left)
    ECO: 214 Vt swaps applied to build/flow/routed.odb

The figures from the ECO's own extraction of its database (make
eco-figures)::

    after ECO      ss   setup     7.9 ps,     0 failing  hold    23.8 ps,     0 failing
    after ECO      tt   setup    92.1 ps,     0 failing  hold    11.4 ps,     0 failing
    after ECO      ff   setup   134.5 ps,     0 failing  hold     3.0 ps,     0 failing
    after ECO      all  slew 0, capacitance 0, fanout 0

The checks' verdict lines as they came in (fakeram and deck notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  bench        14 of 14 items passed, 67 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  placement    4 of 4 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  mutants      2 of 2 items passed, 488 s
    PASS  lvs          7 of 7 items passed, 646 s
    PASS  gatesim      20 of 20 items passed, 818 s
    PASS  drc          3 of 3 items passed, 1197 s
    PASS  rtl          7 of 7 items passed, 1543 s
    PASS  grid         7 of 7 items passed, 1867 s
    PASS  electrical   13 of 13 items passed, 2129 s
    PASS  parasitics   3 of 3 items passed, 2134 s
    PASS  slack        36 of 36 items passed, 2137 s
    PASS  corners      11 of 11 items passed, 2137 s
    PASS  crossings    3 of 3 items passed, 2170 s
    PASS  power        4 of 4 items passed, 3055 s
    PASS  macros       11 of 11 items passed, 3056 s
    PASS  exceptions   3 of 3 items passed, 3978 s
    PASS  constrained  19 of 19 items passed, 3979 s
    FAIL  clocks       14 of 16 items passed, 3979 s
            fail slew/func/TT: 65.143 ps (at most 60), u_level3/g_search.g_own.u_children/live_5[0]$_DFF_P_/CLK; 13 of 28172 pins over
            fail slew/shift/TT: 65.143 ps (at most 60), u_level3/g_search.g_own.u_children/live_5[0]$_DFF_P_/CLK; 13 of 28172 pins over
    PASS  sdc          21 of 21 items passed, 3979 s
    PASS  ir           2 of 2 items passed, 4092 s
    PASS  routing      6 of 6 items passed, 4884 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL fuxin_sd (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off ended at 00:38:53, 1 h 38 min after ``make signoff`` started
(the ECO and final stages included). ``runs/signoff.csv`` is the file it
wrote: setup +7.855 ps, hold +3.019 ps, 78.71 mW at TT, 218,136 synthesized
cells, 1,199,720 um of wire, 250 RE/us. The IR check read 0.49% on VDD (3.40
mV) and 0.60% on VSS (4.20 mV). The make ended with exit status 2, since the
sign-off failed.

slack, drc and lvs pass. The one failing check is clocks: 13 of the 28,172
register clock pins are over the kit's 60 ps clock-pin slew at TT (worst
65.1 ps), in both modes. A TT session on the final database and sign-off's
TT extraction lists them (scripts/clock_pin_slew.tcl, added after the run;
above 60 ps it lists 13 pins, sign-off's count): every one is a sink of the net
gated_clk_clone30 in the level-3 children unit, driven by the clock-gate
copy u_level3/g_search.g_own.u_children/u_clock_gate/u_icg_clone30
(ICGx8DC, SLVT, 37 pins); the next worst net, a merge table gate's copy
with 39 pins, reaches 57.7 ps. The driver is already the largest size at
the fastest Vt, so no swap mends it; the net must be split, which needs the
ECO's routing step and a new sign-off. Neither the tree stage nor the ECO
checks clock-pin slew at TT (the ECO checks the Liberty and SDC limits,
which it passes). r16's tree, from another placement, passed clocks (16 of
16). The miss is listed in ``signoff/pending`` after the run.

The worst slack of each mode and corner in sign-off's reports (ps), the
same in the first and the second sign-off:

============ =========== ===========
Mode, corner Setup       Hold
============ =========== ===========
func SS      +7.9        +23.6
func TT      +91.6       +11.9
func FF      +132.9      +3.0
shift SS     +3,367.0    +23.6
shift TT     +3,552.7    +11.9
shift FF     +3,656.1    +3.0
============ =========== ===========

The ECO's own figures agree with these to 0.1 ps at SS (setup) and FF
(hold). On r16 the ECO's session had read hold at FF 4.1 ps better than
sign-off on the same endpoint; the reading of run r17 removed that.

5 Own checks
============

The own checks ran beside the sign-off on r18's final database and views.
Their lines::

    utilization                  ok   0.5401 (cells 27590.9 um2, macros 9831.4 um2, core 214.920 x 322.380 um)
    aspect                       ok   1.5000
    die area                     ok   71625.7 um2 (goal 71,300 to 71,700)
    channel flops                ok   0 flops inside the channels
    scan chain length            ok   longest 373 flops
    check_floorplan: 0 failed
    slvt share           ok   2.11% (limit 32%)
    database pairs                       ok   141 pairs of 141, 0 east pins without a west partner
    check_pins: PASS
    clk_core insertion       ok   max 338.5 ps, min 288.6, mean 311.3 (28073 sinks, 8 SRAMs, limit 350)
    clk_core skew            ok   49.9 ps between late arrivals (limit 80), 91.7 from the earliest early arrival
    clk_cfg insertion        ok   max 307.5 ps, min 302.0, mean 304.7 (107 sinks, 0 SRAMs, limit 350)
    clk_cfg skew             ok   5.5 ps between late arrivals (limit 80), 47.1 from the earliest early arrival
    clk_cfg to clk_core      ok   mean insertion differs by -6.7 ps (limit 30)
    reset_xcheck: PASS                       (RTL)
    reset_xcheck: PASS                       (synthesized netlist)
    scan_shift: PASS (80 chains, 28172 flops, longest 373)
    unit_cfg_regs: PASS

(check_floorplan's other 24 lines, all ok, are left out.)

6 Abutted pair
==============

``scripts/abutted_pair.sh`` on r18's views, with the hold checks of the
models computed from the Liberty tables (run r17)::

    ss flat 228.89 s 4987332 kB
    ss model 5.60 s 335756 kB
    tt flat 231.23 s 5077128 kB
    tt model 5.66 s 335784 kB
    ff flat 243.64 s 5163756 kB
    ff model 6.44 s 334544 kB
    abutted pair ok: every port path agrees within 5.0 ps

The worst difference of each group, in ps (model minus flat, the largest in
size of SS, TT and FF):

================ ============= =============
Group            Setup         Hold
================ ============= =============
Bus link         1.84 (FF)     -1.18 (FF)
Bus in, west     0.00          0.00
Bus out, east    1.84 (FF)     -1.56 (FF)
LLR stream       2.14 (SS)     -0.93 (TT)
AXI4-Lite        1.29 (SS)     0.61 (SS)
scan             0.69 (SS)     -0.18 (FF)
================ ============= =============

The AXI4-Lite read address inputs, 5.19 ps apart at TT on r16, now agree
within 0.6 ps, and the check passes at every corner. The pair no longer
has a row in ``signoff/pending``.

7 Summary
=========

=============================  ===================  ===================
Item                           r16                  r18
=============================  ===================  ===================
Hold buffers, tree stage       1,379                1,213
Hold buffers, before routing   904                  912
Routed FF hold (ECO's view)    -7.7 ps, 61 ends     -11.3 ps, 25 ends
ECO                            167 Vt, 102 hold     120 Vt, 94 hold
                               Vt, 14 hold          Vt, no routing
                               buffers, routed
Setup at SS, sign-off          +6.2 ps              +7.9 ps
Hold at FF, sign-off           -2.5 ps, 1 end       +3.0 ps
Slew, capacitance misses       0                    0
IR drop VDD / VSS              0.44% / 0.40%        0.49% / 0.60%
DRC, default draw              pass                 pass
clk_core insertion, skew       339.6, 53.5 ps       338.5, 49.9 ps
Flops in SRAM channels         1                    0
Abutted pair                   cfg_araddr 5.19 ps   within 2.14 ps
                               hold at TT
make final                     3 h 49 min           2 h 18 min
Verdict                        SIGNOFF OPEN         SIGNOFF FAIL
=============================  ===================  ===================

.. image:: r18_routed_k4.png

The layout picture is r18's final database (after the second ECO).
