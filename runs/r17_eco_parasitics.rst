.. ----------------------------------------------------------------------------
.. r17_eco_parasitics.rst  How the ECO stage read parasitics and port budgets
.. ----------------------------------------------------------------------------

====================================================================
r17: the ECO stage's reading of r16, a repair trial, and the TT pair
====================================================================

Run r16 ended with one sign-off miss: hold at FF in both modes, -2.5 ps, on
the input path from scan_in[18] through wire35715 and wire35714 (BUFx6f) to
the SI pin of u_matrix_unit/g_engine[0].u_engine/off_im[2][11]. The ECO
stage's own figures on the same database had put every FF hold endpoint at
+1.6 ps or more, and its repair had not seen this endpoint below its 3 ps
margin. Run r17 finds why, on r16's final and routed databases (build of
commit e0713e3), and tries the corrected stage's repair step on r16's routed
database. It changes no database of r16.

1 Sessions on r16's final database
==================================

Sign-off's extraction of r16 (its FF, TT and SS files are one extraction)
and the ECO stage's own extraction after repair are the same file, but for
the date line (``cmp -l``: five bytes differ). The difference therefore lies
in how a session reads it. Three OpenROAD sessions read r16's final
database, that extraction and the functional constraints, and report the
hold path to off_im[2][11] SI at FF:

====  ========================================  ===========  ==================
Run   Libraries and parasitics                  Hold at FF   Mean clk_core
                                                             arrival at FF
====  ========================================  ===========  ==================
A     SS, TT, FF; read once for each corner     -2.49 ps     202.10 ps
B     SS, TT, FF; read once, no corner named    -1.88 ps     192.45 ps
C     FF only                                   -2.49 ps     202.10 ps
====  ========================================  ===========  ==================

In B, the extraction reaches the slow corner only: the mean clock arrival
agrees at SS (286.91 ps in A and B) and reads 4.7 ps early at TT (226.30
against 231.04 ps) and 9.7 ps early at FF. A equals C, and C equals
sign-off's report of the path (-2.4944 ps, the same reference register
u_level4/g_search.u_merge/g_list[1].row_key[1][24] for clk_core).

The ECO stage read the extraction as B did, and it also read the
constraints before the extraction. The port budgets take as reference the
register nearest the mean clock arrival (the sign-off helper's
``at_mean_arrival``), so that register was chosen on arrivals without wire
parasitics. Run r16's study with FF alone and this order found the reference
4.3 ps later at FF than sign-off's, which delays every input of that clock
by as much and makes its hold look better by as much.

Run r15's record put a 3.6 ps FF hold difference between the stage and
sign-off on r12 down to sign-off's own copies of the sequential libraries.
Sessions A to C show a reading difference that explains differences of
that size; the libraries were not compared again.

2 The change
============

flow/eco.tcl (commit b2d23dd) reads the extraction once for each corner
(``read_spef -corner``) and reads the constraints after it, in both the
repair and the figures step. The hold margin stays at 3 ps and the stage
keeps SS, TT and FF in one session; with the reading corrected, session A
gives sign-off's figure there.

3 Repair trial on r16's routed database
=======================================

The corrected repair step ran on r16's routed database with r16's routed
extraction (ECO_SPEF), 4 threads, from 20:03 to 20:11. Its figures (worst
slack in ps, failing endpoints in parentheses), against those of r16's own
repair step on the same database:

============ ============= ============= ============= ============= ============
Step         Setup SS      Setup TT      Hold SS       Hold TT       Hold FF
============ ============= ============= ============= ============= ============
r16 routed   -17.6 (12)    98.4          22.0          5.1           -7.7 (61)
r17 routed   -17.6 (12)    90.7          16.4          6.0           -8.1 (56)
r17 Vt swap  8.6           90.7          16.4          6.0           -8.1 (56)
r17 hold Vt  8.6           90.7          23.8          11.1          -0.2 (1)
r17 hold     8.6           90.7          23.8          11.1          3.0
============ ============= ============= ============= ============= ============

SS setup is unchanged, since the slow corner had the extraction before too.
The stage moved 167 cells to SLVT, moved 81 cells to a slower Vt for hold
(r16: 102) and put 14 hold buffers in front of 14 endpoints (the same count
as r16). No slew, capacitance or fanout miss was found.

An FF-only session (as C) on the trial's repaired database with r16's routed
extraction reads the path from scan_in[18] at +5.32 ps: the hold Vt step
moved wire35715 and wire35714 from LVT to RVT. The trial's routing step was
not run; the release run after this change runs every step.

4 The abutted pair at TT on r16
===============================

On r16 the abutted pair failed only at TT, on the hold of cfg_araddr[0] to
[11] of both instances: the model's hold arc was 5.19 ps below the flat
pair's on all 24 paths. The flat path of cfg_araddr[0] (to the D pin of
u_cfg_regs/cfg_rdata[2], data falling) is the same in the flat pair and in
the block's own TT session: data 92.41 ps, capture clock 226.28 ps, library
hold time 7.957 ps. In the views session, after the derated SDF is read
back, the same path shows a library hold time of 2.769 ps, and the model's
arc (136.645 ps) is short by exactly the difference. The SDF line is::

    (HOLD (negedge D) (posedge CLK) (7.95723::2.76903))

and the check is read at its second value, which write_sdf takes at the
late slews. scripts/write_views.tcl (commit 0ad3544) now leaves the hold
checks out of the scaled SDF files, so that the session computes them from
the Liberty tables, as flat timing does. The TT views of r16's final
database written again with that change (TT extraction of r16 reused), and
scripts/abutted_pair.sh at TT on them::

    tt     bus link       hold      141     -0.92  bus_tag[4]
    tt     bus out, east  hold      141     -1.44  downstream_bus_out_tag[4]
    tt     LLR stream     setup     228      1.92  downstream_llr_tdata[74]
    tt     AXI4-Lite      hold      166      0.28  downstream_cfg_wready
    tt     scan           hold      322     -0.11  downstream_scan_out[0]
    abutted pair ok: every port path agrees within 5.0 ps

The model's hold arc of cfg_araddr[0] is now 141.833 ps, the flat figure.
SS and FF were not written again on r16; the release run r18 writes and
compares all three corners.
