.. ----------------------------------------------------------------------------
.. r22_repeat_eco_k4.rst  Clean build of ed41d78 and the studies on it
.. ----------------------------------------------------------------------------

==========================================================================
r22: clean build of ed41d78, routing repeats, ECO routing and the hold gap
==========================================================================

1 The run
=========

Run r22 is one ``make signoff SIGNOFF_FLAGS="-j 12 --release"`` of commit
ed41d78 (the design files of release 1.3) in a fresh clone with an empty
``build/``, at 14 threads per flow stage. It started at 21:22:25 and ended at
01:06:19 (3 h 44 min) with exit status 0, the own checks and the abutted
pair included::

    PASS  slack        36 of 36 items passed, 2798 s
    PASS  clocks       16 of 16 items passed, 4316 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fuxin_sd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its routing again differed from the earlier runs: 1,204,636 um and 2,244,099
vias (r20: 1,204,617 um and 2,244,041; r19: 1,204,596 um and 2,242,353).
Before the ECO it read -4.1 ps of setup at SS and -5.9 ps of hold at FF (18
endpoints). The ECO of that commit swapped 126 cells to SLVT and 59 to a
slower Vt and put no buffer, since its last FF endpoint stood at +1.1 ps,
above the 0.5 ps floor of release 1.3.

The figures of its sign-off are listed in the following table.

============ ============ ========== ================================================
Corner       Setup (ps)   Hold (ps)  Worst hold path
============ ============ ========== ================================================
func SS      +6.28        +17.9      scan_in[18] to matrix engine 0 off_im[2][11] SI
func TT      +78.2        +10.1      the same
func FF      +123.8       +1.05      scan_in[33] to matrix engine 1 off_im[1][14] SI
============ ============ ========== ================================================

The worst setup path is u_matrix_unit/g_engine[1].u_engine/u_rsqrt
trial[1][20] to remain[25]. Clock pin slew 51.6 ps at TT
(u_llr_unit/g_entry[16].stored[43]), IR drop 0.47% on VDD and 0.48% on VSS,
80.81 mW at TT. The layout picture of its final database is
``runs/r22_routed_k4.png``.

2 Global routing repeats
========================

The flow's global routing stage was run twice more from r22's tree-stage
database (``make route-repeat REPEAT_STAGE=grt``, 14 threads, both beside
r22's own detailed routing). All three results are the same file::

    ca92c12d7541f6d1ac9fd9bf159a63b3f4d35ccf  r22 5_1_grt.odb
    ca92c12d7541f6d1ac9fd9bf159a63b3f4d35ccf  repeat a
    ca92c12d7541f6d1ac9fd9bf159a63b3f4d35ccf  repeat b

and their guide digests, over 217,366 nets and 2,042,092 guides, are equal.
Global routing therefore repeats, and the spread between runs arises in
detailed routing.

3 Detailed routing repeats
==========================

The detailed routing stage was run again from r22's global routing with its
first two passes only (``make route-repeat REPEAT_NAME=p1
REPEAT_ARGS="DETAILED_ROUTE_END_ITERATION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1"``,
14 threads, 24 min beside CI). Its violation counts equalled r22's at every
tenth of both passes::

    r22 and p1   [INFO DRT-0199]   Number of violations = 72936.   (first pass)
    r22 and p1   [INFO DRT-0199]   Number of violations = 9904.    (second pass)

Its wire digest (1,205,638 um, 2,247,057 vias after two passes) has no
counterpart from r22, which kept only its final routing. The later passes,
the antenna repair, and the runs with address randomization off
(REPEAT_NORAND=1) and at one thread were not run: each full detailed route
needs about 30 GB and 48 min, and the ECO trial below took the machine.
The wire digest's totals on r22's routed database (1,204,636 um, 2,244,099
vias) equal the flow's own report.

4 Incremental ECO routing
=========================

The new ECO stage (commit b6c8bf7) was run by hand on r22's routed
database, step by step as flow/eco.mk runs it. The repair session, with the
extraction read from its own session, repeated r22's figures and put one
hold buffer before the FF endpoint at +1.1 ps, with 185 Vt swaps::

    hold repair    ff   setup   123.7 ps,     0 failing  hold     3.0 ps,     0 failing
    ECO: 1 cells placed, 29 nets of their neighbours added
    ECO: 31 nets changed, 30 of them lost their wires
    reference      ff  clk_core: -0.02 ps against the corner's own choice
    reference      ff  clk_cfg: +0.13 ps against the corner's own choice
    routed         tt   clock pins above 57.0 ps: 0, worst 51.6 ps at u_llr_unit/g_entry[16].stored[43]$_DFF_P_/CLK

The routing session ran out of memory three times while sign-off or CI ran
beside it (the router takes 28 to 30 GB even at 8 threads). Run alone, it
routed without violations through 40% of its first pass and then stopped::

    [ERROR DRT-1231] Pin u_cov_accum/cov_matrix\[171\]$_DFF_P_/SE does not have access point

The flop stands 20 um from the buffer, and its scan enable net was not among
the changed nets; the same stop came before the neighbours' nets were
added. The routing session now unroutes the net of such a pin and runs
again (at most three times in all). That try, with the scan enable net
unrouted as well, routed to zero violations in four passes (231 after the
first, 1,204,627 um), 27 min for the routing session. The wire comparison
then failed the stage, as it must when any other net moves::

    nets expected to change: 32, of which changed: 26
    other nets: 4 with other wires (3 in length, 1 in vias), 0 removed, 0 added
      u_matrix_unit/g_engine\[1\].u_engine/net26739 length 74559 -> 73695, vias 91 -> 89
    FAIL wires: 4 other nets differ, more than 0

So the router kept the wires of 217,330 of the 217,334 untouched nets and
rerouted four near the changed ones. The second round, the figures and
sign-off of this database were not run. Whether four moved nets are to be
allowed (ECO_MOVED_NETS), or held by the method of making them special
nets, is the next decision.

5 The hold gap
==============

r21 signed off at +0.14 ps of FF hold where its ECO read +0.8 ps. On r22 the
same endpoint (scan_in[33] to matrix engine 1 off_im[1][14] SI) read +1.1 ps
in the ECO and +1.054 ps at sign-off. Each term was compared on r22's final
database:

============================ ===================================================
Term                         Finding
============================ ===================================================
Parasitics                   The ECO's SPEF and sign-off's FF.spef give equal
                             resistance and capacitance on each of 3,000 nets
                             compared (both use the platform's rules and via
                             resistances)
Libraries                    Sign-off's SEQ libraries drop the ``when`` of the
                             clock gates' CLK to GCLK arcs (10 lines a file),
                             no delay
Mode constraints             With scan_en held at 0 (func mode) the endpoint
                             reads +1.05 ps, as with the flow's SDC
Reference register           Three corners loaded: clk_core's reference is
                             0.015 ps earlier at FF than the FF-only choice,
                             clk_cfg's 0.12 to 0.15 ps later at each corner
Session                      FF only: +1.05 ps; SS, TT and FF: +1.07 ps
============================ ===================================================

On r22 the gap is therefore 0.05 ps, and the only term that can differ between
the ECO and sign-off is the reference register. The ECO now prints that
offset for each clock and corner (``reference`` lines of its figures). r21's
build no longer exists, so its 0.66 ps gap could not be examined.

6 What was not run
==================

No ``make signoff`` of the release 1.4 commit has been run.
