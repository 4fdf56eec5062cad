.. ----------------------------------------------------------------------------
.. r13_r12_studies.rst  Estimate error, DRC class and IR peak of run r12
.. ----------------------------------------------------------------------------

===========================================================
r13: Estimate error, DRC class and IR peak on r12's layout
===========================================================

Run r13 builds nothing. It reads the databases, extractions and sign-off
output of run r12 to find the causes of three r12 misses: the setup and hold
slack lost between the tree stage and sign-off, the V1.S.2 marker, and the IR
peak at the limit. Its results set the wire figures, margins, via-in-pin rule
and rail-end rule of the flow from run r14 on.

1 Wire estimate against extraction
==================================

The placement estimate (platform signal figures, clock wires on M6) was
compared with sign-off's extraction on r12's final database, so that the
netlist and placement are the same on both sides. The scripts are in
scripts/calibration. The SS, TT and FF extractions of sign-off differ only in
their date line, since the platform's rules hold one corner.

The wire figures are listed below (all 237,395 signal nets and 1,711 clock
nets, per estimated um unless noted).

=============================== ============ ============ =================
Figure                          Estimate     Extracted    Note
=============================== ============ ============ =================
Signal capacitance              0.1733 fF    0.1699 fF    total, 0.978 of estimate
Signal resistance               32.3 ohm     52.0 ohm     55% in vias, 2.76 a pin
Signal resistance, nets > 50 um 32.3 ohm     39.4 ohm     42.4 with pin resistors
Routed over estimated length    \-           1.025
Clock trunk and branches        0.176 fF     0.12 fF      84 to 100% on M6, M7
Clock leaf nets                 0.176 fF     0.17 fF      89% on M2, M3; 81% of clock wire
clk_core mean arrival, SS       344.9 ps     310.8 ps     313.4 ps with 5 ohm/um
=============================== ============ ============ =================

The timing error, extracted minus estimated slack in ps, is listed below for
the flow's estimate of r12 (negative means the estimate was optimistic).

============= ========================== ======= ====== ======= =======
Check         Endpoints                  Mean    p1     p0.1    Worst
============= ========================== ======= ====== ======= =======
Hold, FF      SI, same leaf driver       \-0.3   \-3.9  \-8.6   \-13.4
Hold, FF      SI, other leaf driver      \-0.3   \-8.7  \-15.5  \-38.8
Hold, FF      SI, from a port            \-3.5   \-24.7 \-25.7  \-25.8
Hold, FF      other                      0.2     \-22.2 \-30.5  \-84.5
Setup, SS     within 100 ps of failing   \-      \-45.7 \-      \-97.2
============= ========================== ======= ====== ======= =======

With the calibrated figures (signal 42.4 ohm/um and 0.170 fF/um, clock
5.0 ohm/um and 0.176 fF/um) the hold errors at FF become -3.6, -11.4 and
-22.1 ps (p1) for the three SI kinds, with p0.1 of -8.0, -17.0 and -33.3 and
a worst of -34.5 ps from a port, and the setup error of near-critical
endpoints becomes -38.0 ps (p1). These set the margins of the plan's section
8.4. All 48 of r12's FF hold misses were SI pins with an estimated slack of
0.5 to 14.2 ps, below the 20 ps target that the tree stage did not reach
(RSZ-0064). With the flat 20 ps margin the tree stage found 25,105 endpoints
below target and inserted 24,599 buffers.

2 The V1.S.2 marker
===================

The marker lies at (84.346, 46.071) um. Both cuts belong to the CLK pin of the
clock-gate copy u_re_buffer/u_queue_gate/u_icg_clone11 (ICGx8DC_ASAP7_75t_SL):
the pin's own V1 at the west end of its M2 bar, and a V1 that the router put
on the M1 hook at the pin's end, reached from the M2 track above. They stand
18.4 nm apart at the corner, against 23 nm. No neighbour takes part.

Two more draws of the drc check were started on r12's layout with other
seeds. Neither was run to its verdict (a draw of 146 windows takes about 200
CPU-minutes), and their finished windows were read.

============ ======= ========= ================= =====================
Draw         Drawn   Checked   V1.S.2 markers    Other rules
============ ======= ========= ================= =====================
default      146     146       1                 none
seed 7       146     44        1, the same       none
seed 23      146     92        3, the same one   none
                               and two others
============ ======= ========= ================= =====================

A search of r12's DEF for every pair of V1 cuts meeting at a corner closer
than 23 nm found four sites on the whole die, each the CLK hook of an
ICGx8DC copy reached the same way (west or east hook, 18.4 to 20.6 nm).
Seed 23's two new markers, at (138.947, 63.549) and (132.791, 12.051), are
two of these four; the fourth, at (162.275, 161.289), lies in none of the
three draws. Of
the 1,250 ICGx8DC cells, 16 have a router V1 on a hook, and whether it breaks
the rule depends on the cell's x position modulo 108 nm. The fix is in the
router's pin access: with via-in-pin on M1 an access via must keep its M1
enclosure inside the pin, which the hooks don't allow. A pin-access trial on
the 563 cells around the four sites found access for every pin and moved the
CLK access of all nine ICGx8DC there to an inner M1 bar.

3 The IR peak
=============

Both peaks (6.83 mV VDD, 6.98 mV VSS, at 106.2, 240.0 um) lie on one rail pair
beside clkleaf_clk_core_73, a BUFx12f_ASAP7_75t_SL leaf buffer drawing
47.6 uA. It sits in the channel between two matrix-store SRAMs, 4.43 um from
the only M2-M5 stack of its rail, because the strap to the west ends in the
SRAM halo. The drop rises 1.21 mV per um along the rail from the stack. The
median pin sees 0.21 mV. r11's peak was a BUFx16f branch buffer 3.88 um from
its stack (4.47 mV). Total power rose 0.9% from r11 to r12, and hold buffers
draw 1.4% of the current, none of it near the peak, so the rise comes from
where the new tree put one strong buffer. Of the 368 cells over 20 uA, only
that buffer lies more than 3 um from its stack. Halving the M5 pitch would
bound every rail end at 2.4 um but doubles the stacks through M3 and M4; the
flow instead moves strong clock cells that lie farther than 3 um from their
stack (4 cells of r12's tree).

4 What was not run
==================

The calibrated figures were timed on r12's final database only, not through
the flow. Neither extra drc draw reached a verdict, and the fourth site is
found by the DEF search only. No IR solution was run with the
rail-end rule or a denser grid.
