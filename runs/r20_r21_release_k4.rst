.. ----------------------------------------------------------------------------
.. r20_r21_release_k4.rst  Two release runs from an empty build
.. ----------------------------------------------------------------------------

==========================================================================
r20 and r21: single ``make signoff`` runs from an empty build
==========================================================================

Each run is a fresh clone with an empty ``build/`` and one
``make signoff SIGNOFF_FLAGS="-j 12 --record"`` at 14 threads per flow stage.

1 Run r20 (commit 7168358): SIGNOFF FAIL on slack
===================================================

Started 06:52:23, ended 10:26:37 (3 h 34 min), exit status 2. Synthesis
gave the same netlist as r19 (synth.v equal byte for byte), and the tree
stage's and global routing's databases held the same instances, masters,
locations and nets as r19's (compared by a dump of each; the files differ
byte for byte). Detailed routing did not repeat r19's: 1,204,617 um and
2,244,041 vias against 1,204,596 um and 2,242,353 on r19. The detailed
router is therefore not repeatable from run to run at 14 threads.

The ECO's figures (ps, failing endpoints)::

    routed         ss   setup    -4.3 ps,     7 failing  hold    11.4 ps,     0 failing
    routed         ff   setup   133.4 ps,     0 failing  hold    -5.7 ps,    19 failing
    hold Vt        ff   setup   133.4 ps,     0 failing  hold     0.4 ps,     0 failing
    after ECO      ss   setup    -3.3 ps,     2 failing  hold    18.4 ps,     0 failing
    after ECO      ff   setup   126.8 ps,     0 failing  hold     2.5 ps,     0 failing

165 cells went to SLVT and 55 to a slower Vt; one FF hold endpoint stayed at
+0.4 ps, below the 0.5 ps floor, so the ECO put one hold buffer and its
routing step laid all 217,366 signal nets anew. Sign-off's verdict::

    FAIL  slack        35 of 36 items passed, 2335 s
    SIGNOFF FAIL fuxin_sd (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

setup/func/SS: -3.297 ps, u_matrix_unit/g_engine[1].u_engine/u_rsqrt
trial[1][20] to trial[3][27]; 2 of 58,545 endpoints miss. Hold at FF
+2.5 ps. Every other check passed (clock pin slew 45.9 ps at TT, IR 0.48%).

Fix (commit 51f3fcd): after a routing step, a second ECO round makes Vt
swaps only, from its own extraction of the new routing, and applies them
to it (flow/eco.mk). Tried by hand on r20's ECO database with the same
commands: 34 cells to SLVT and 3 slower, SS setup -3.3 to +6.9 ps, FF hold
+2.5 to +3.1 ps (ECO figures; sign-off was not run on that database).

2 Run r21 (commit 51f3fcd): SIGNOFF PASS
========================================

Started 11:22:45, ended 14:28:24 (3 h 05 min 39 s), exit status 0, the own
checks and the abutted pair included. Detailed routing again differed
(routed.odb 395,784,324 bytes; r20 395,804,200). The ECO needed Vt swaps
only (107 to SLVT, 52 slower, no routing step), so the second round added
in 51f3fcd did not run::

    after ECO      ss   setup     7.8 ps,     0 failing  hold    18.4 ps,     0 failing
    after ECO      tt   setup    93.7 ps,     0 failing  hold     9.4 ps,     0 failing
    after ECO      ff   setup   135.1 ps,     0 failing  hold     0.8 ps,     0 failing
    after ECO      all  slew 0, capacitance 0, fanout 0

Sign-off::

    SIGNOFF PASS fuxin_sd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============ ============ ========== ================================================
Corner       Setup (ps)   Hold (ps)  Worst hold path
============ ============ ========== ================================================
func SS      +7.8         +17.7      scan_in[18] to matrix engine 0 off_im[2][11] SI
func TT      +185.3       +9.1       the same
func FF      +255.3       +0.14      scan_in[33] to matrix engine 1 off_im[1][14] SI
============ ============ ========== ================================================

Clock pin slew 51.9 ps at TT (u_llr_unit/g_entry[16], limit 60); IR drop
0.47% VDD, 0.48% VSS; power 80.81 mW at TT. ``runs/signoff.csv`` is r21's.

Weakness: FF hold passes by 0.14 ps. The ECO read that endpoint at +0.8 ps,
a gap of 0.66 ps, beyond the 0.5 ps hold-buffer floor, which was set from
r18's gap of 0.1 ps (r19: 0.3 ps). With the detailed router not repeatable,
each run's margins differ; the floor and the gap are not yet understood.

The layout picture of r21's final database is ``runs/r21_routed_k4.png``
(scripts/layout_picture.tcl).
