======================================================================
Runs of fuxin_sd
======================================================================

Every run that decided something has a record in this folder. Timing figures
are at SS (0.63 V, 100 C) with the 30 ps setup and 10 ps hold uncertainty and
5% derates. Figures that rest on the fakeram views (typical-only abstracts)
are estimates.

The runs are listed in the following table.

====  ===========================  =======  ========  ==========  ========  ========  =====  ========  =========================
Run   Stage reached                K        WNS ps    TNS ns      Hold ps   Overflow  DRC    Cells     Record
====  ===========================  =======  ========  ==========  ========  ========  =====  ========  =========================
r01   floorplan repair             6        -204.3    -203.9      n/a       n/a       n/a    201,758   r01_first_synthesis.rst
r02   bench, coverage, mutants     4        n/a       n/a         n/a       n/a       n/a    n/a       r02_bench_coverage_mutants.rst
r03   detailed placement           6        -451.3    -1,036      -11.4     n/a       n/a    234,681   r03_placed_k6.rst
r04   detailed placement           4        -240.6    -47.1       n/a       n/a       n/a    210,074   r04_placed_k4.rst
r04   clock tree and repair        4        -83.1     n/a         -230.7    n/a       n/a    n/a       r04_placed_k4.rst
r05   detailed placement           4        -153.2    -5.58       n/a       n/a       n/a    210,880   r05_placed_k4.rst
r06   detailed placement           4        -67.6     -0.456      n/a       n/a       n/a    209,217   r06_placed_k4.rst
r06   placed setup repair          4        -2.9      -0.008      n/a       n/a       n/a    209,278   r06_placed_k4.rst
r07   own clock tree on r05        4        -0.94     n/a         -39.7     n/a       n/a    n/a       r07_clock_tree.rst
r08   views, abutted pair          4        n/a       n/a         n/a       n/a       n/a    n/a       r08_views_pair.rst
r09   own clock tree and repair    4        0.0       n/a         -35.4     n/a       n/a    n/a       r09_cts_grt.rst
r09   global route                 4        -12.9     n/a         -16.7     0         n/a    n/a       r09_cts_grt.rst
r10   detailed route, GDS          4        -44.3     -1.62       -36.5     0         1      n/a       r10_routed_k4.rst
r11   detailed placement           4        -47.8     n/a         n/a       n/a       n/a    n/a       r11_rebuild_k4.rst
r11   placed setup repair          4        -2.8      -0.009      n/a       n/a       n/a    n/a       r11_rebuild_k4.rst
r11   clock tree and repair        4        +16.7     n/a         -23.4     n/a       n/a    n/a       r11_rebuild_k4.rst
r11   global route                 4        -18.4     n/a         +0.0      0         n/a    n/a       r11_rebuild_k4.rst
r11   detailed route, GDS          4        -29.4     -1.04       -52.4     0         0      n/a       r11_rebuild_k4.rst
r12   detailed placement           4        -54.0     n/a         n/a       n/a       n/a    n/a       r12_release_k4.rst
r12   placed setup repair          4        +1.3      n/a         n/a       n/a       n/a    n/a       r12_release_k4.rst
r12   clock tree and repair        4        +19.5     n/a         -28.7     n/a       n/a    n/a       r12_release_k4.rst
r12   global route                 4        +19.5     n/a         +0.3      0         n/a    n/a       r12_release_k4.rst
r12   detailed route, GDS          4        -35.7     -0.72       -15.7     0         0      n/a       r12_release_k4.rst
r13   estimate against extraction  4        n/a       n/a         n/a       n/a       n/a    n/a       r13_r12_studies.rst
r14   clock tree and repair        4        +7.9      n/a         +9.9      n/a       n/a    214,369   r14_calibrated_k4.rst
r14   global route                 4        +8.2      n/a         +6.3      0         n/a    215,148   r14_calibrated_k4.rst
r14   detailed route               4        -13.8     n/a         -4.3      0         0      n/a       r14_calibrated_k4.rst
r14   ECO (Vt swaps), GDS          4        +5.3      n/a         -2.2      0         0      n/a       r14_calibrated_k4.rst
r15   ECO repair on r12            4        +5.1      0           +3.0      n/a       n/a    n/a       r15_eco_on_r12.rst
r16   clock tree and repair        4        +23.0     n/a         +10.0     n/a       n/a    214,930   r16_release_k4.rst
r16   global route                 4        +23.0     n/a         +7.5      0         n/a    215,834   r16_release_k4.rst
r16   detailed route               4        -17.6     n/a         -7.7      0         0      n/a       r16_release_k4.rst
r16   ECO (routed), GDS, sign-off  4        +6.2      0           -2.5      0         0      n/a       r16_release_k4.rst
r17   ECO repair trial on r16      4        +8.6      0           +3.0      n/a       n/a    n/a       r17_eco_parasitics.rst
r18   clock tree and repair        4        +24.8     n/a         +10.0     n/a       n/a    214,835   r18_release_k4.rst
r18   global route                 4        +24.8     n/a         +8.2      0         n/a    215,747   r18_release_k4.rst
r18   detailed route               4        -10.0     n/a         -11.3     0         0      n/a       r18_release_k4.rst
r18   ECO (Vt swaps), GDS          4        +7.9      0           +3.0      0         0      n/a       r18_release_k4.rst
r18   sign-off                     4        +7.9      0           +3.0      0         0      n/a       r18_release_k4.rst
r19   clock tree and repair        4        +23.8     n/a         +9.9      n/a       n/a    n/a       r19_release_k4.rst
r19   global route                 4        +21.5     n/a         +7.4      0         n/a    n/a       r19_release_k4.rst
r19   detailed route               4        -1.0      n/a         -6.0      0         0      n/a       r19_release_k4.rst
r19   ECO (Vt swaps), GDS          4        +5.0      0           +0.8      0         0      n/a       r19_release_k4.rst
r19   sign-off                     4        +5.0      0           +0.5      0         0      n/a       r19_release_k4.rst
r20   ECO (routing step)           4        -3.3      2           +2.5      0         0      n/a       r20_r21_release_k4.rst
r20   sign-off                     4        -3.3      2           +2.5      0         0      n/a       r20_r21_release_k4.rst
r21   ECO (Vt swaps), GDS          4        +7.8      0           +0.8      0         0      n/a       r20_r21_release_k4.rst
r21   sign-off                     4        +7.8      0           +0.1      0         0      n/a       r20_r21_release_k4.rst
r22   detailed route               4        -4.1      n/a         -5.9      0         0      216,178   r22_repeat_eco_k4.rst
r22   ECO (Vt swaps), GDS          4        +6.3      0           +1.1      0         0      n/a       r22_repeat_eco_k4.rst
r22   sign-off                     4        +6.3      0           +1.05     0         0      n/a       r22_repeat_eco_k4.rst
r22   ECO trial, routing step      4        +6.3      0           +3.0      n/a       n/a    n/a       r22_repeat_eco_k4.rst
r22   ECO trial, second round      4        +6.3      0           +3.0      n/a       0      n/a       r23_release_k4.rst
r23   detailed route               4        -11.3     n/a         -6.1      0         0      216,178   r23_release_k4.rst
r23   ECO, routing step, GDS       4        +6.9      0           +3.0      0         0      n/a       r23_release_k4.rst
r23   sign-off (fails rebuilt)     4        +6.9      0           +3.0      0         0      n/a       r23_release_k4.rst
r24   detailed route               4        -27.4     n/a         -3.7      0         0      n/a       r24_slot_start_k4.rst
r24   ECO, routing step, GDS       4        +5.2      0           +3.0      0         0      n/a       r24_slot_start_k4.rst
r24   sign-off (floorplan fails)   4        +5.2      0           +3.04     0         0      215,522   r24_slot_start_k4.rst
r25   detailed route               4        -53.4     n/a         -2.7      0         0      n/a       r25_channel_k4.rst
r25   ECO (Vt swaps), GDS          4        +5.4      0           +3.0      0         0      n/a       r25_channel_k4.rst
r25   sign-off                     4        +5.4      0           +3.04     0         0      215,521   r25_channel_k4.rst
r26   detailed route (repeat)      4        n/a       n/a         n/a       0         0      n/a       r26_repeat_k4.rst
====  ===========================  =======  ========  ==========  ========  ========  =====  ========  =========================

Hold is the flow's figure with placement parasitics: before the clock tree
for r03, after the tree and its repair for r04, r07 and r09. Run r09 reached
global routing with no overflow, and run r10 detailed routing with one
violation left (the DRC column counts the router's own violations). The
routed rows' WNS, TNS and hold figures are sign-off's, at SS with extracted
parasitics (for runs r11 and r12 the worst hold of every corner and mode).
Runs r11 and r12 rebuilt every stage from synthesis; r12 is ``make signoff``
from a clean checkout. The r12 and r14 figures at global route are the hook's,
with placement parasitics (for r14 with the calibrated wire figures). Run r14
restarts from r12's placed database. The r15 figures are the ECO stage's own
extraction of r12's routed database after its repair step, at SS for setup
and the worst corner (FF) for hold, and so are r14's routed and ECO figures.
The cell counts of r14 and r16 are the legalizer's, after the tree stage and
after the hook. Run r16 is the release run: every stage from an empty build
of commit e0713e3, then the whole sign-off in the same build. Its routed row
is the ECO's own extraction before repair, and its last row is sign-off's
(setup at SS, hold at FF, the worst corner). Run r17 reads r16's databases
again with the ECO stage's corrected reading of parasitics and constraints;
its row is the stage's own figures after a repair trial on r16's routed
database (no routing step).
Run r18 is the release run: every stage from an empty build in a fresh
clone, the ECO stage and all after it built again in the same build after a
fix found by its first sign-off (the record lists the commits). Its routed
row is the ECO's own extraction before repair, its ECO row the stage's own
figures after it, and its last row sign-off's (setup at SS, hold at FF).
The cell counts of r18 are the legalizer's after the tree stage and after
the hook.
Run r19 is the release run of the leaf groups of at most 30 registers:
every stage from an empty build in a fresh clone, then the ECO stage and all
after it built again in the same build after its first ECO had needed the
routing step (the record lists the commits). Its rows read as r18's; its
tree-stage and hook rows are the flow's estimate, and its cell counts were
not read.

Run r23 is one ``make signoff`` of commit 06098f5 from an empty build in a
fresh clone; its sign-off was started again by hand in the same build with
``--release`` alone, since signoff refused ``--release`` with ``--record``.
Its routed row is the ECO's own extraction before repair, its ECO row the
stage's own figures after its second round, and its last row sign-off's.
The r22 trial rows are the ECO stage's own figures on r22's routed database.
Run r24 is ``make final`` of commit 34ee7e2 from an empty build in a fresh
clone, then the views committed from it and ``make signoff`` with
``--release`` in the same build. Its rows read as r23's; sign-off passed,
and the floorplan check failed on one flop in an SRAM channel.
Run r25 is the same sequence on commit 217c204, which repeats the channel
move after each legalization of the place stage. Its rows read as r24's;
its ECO changed only Vt flavors and routed nothing, sign-off passed, and
every own check passed. Run r26 is a second clean build of the same design
and flow files through detailed routing; every database up to the routed
one is the same file as r25's.

The RTL was frozen at run r06, with a die of 218.916 x 326.160 um, a core of
214.596 x 321.840 um and 54.00% utilization at the floorplan. Later RTL
changes need a reason from a report, a review finding or a failing test.

The layout pictures are written by ``scripts/layout_picture.tcl`` (``make
picture``) and reduced to 420 pixels wide with ImageMagick
(``convert -resize 420x -colors 64``).
