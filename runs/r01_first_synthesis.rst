======================================================================
Run r01: first full synthesis and floorplan at K=6
======================================================================

The first complete RTL was synthesized by the ORFS flow (Yosys with
read_slang, hierarchical, ``SYNTH_ARGS = -noabc``, empty adder map, LVT and
RVT, slow corner) at K=6 and taken to the floorplan with its timing repair.

Size
----

The netlist holds 201,758 instances, 25,430.6 um2 of standard cells and
9,831.4 um2 of macros. The plan estimated about 50,000 cells and 9,000 um2.
The table below gives the share of each unit (cells and um2 from the
flow's synthesis statistics).

==========================  =======  =========
Unit                          Cells   Area um2
==========================  =======  =========
matrix_unit (two engines)    58,382      7,019
whiten                       19,258      2,374
cov_accum                    18,562      2,403
level 4 (children, merge)    26,538      3,289
level 3 (children, merge)    25,981      3,235
level 2 (children, merge)    18,817      2,407
level 1 (children only)       7,208        926
llr_unit                     12,187      1,666
bus_tap                       5,669        729
re_buffer                     5,007        619
matrix_store                  4,475        568
cfg_regs                      1,268        168
==========================  =======  =========

The matrix path needs about 1,000 bit-products per cycle at the 104-cycle
bundle interval, and every search level beyond the first holds two sorted
lists, two child-key tables and K child lanes, so no setting of K brings the
block near 50,000 cells. K is set to 4, the accepted value nearest the plan,
which removes about 10,000 cells from the search and raises the detection
rate to 250 RE/us.

Timing at the floorplan
-----------------------

Timing repair at the floorplan (no wires) ended at a WNS of -204 ps with
3,958 failing endpoints. The worst paths start at the whitening products,
the first level's centre product ``z = b * rr`` and the matrix engine's
accumulator::

    final | 0 | 5194 | 0 | 0 | 1078 | +0.1% | -204.333 | -203910.3 | -332780.1 | 3958 |
          u_level1/g_root.u_children/z_high_1[32]$_DFF_P_/D

A per-unit estimate (each unit mapped alone to LVT at SS, ideal clocks) put
a 16x16 multiply at 870 to 900 ps of logic, and the radix-4 step of the
reciprocal square root at 1,250 ps, so a stage budget of one 16x16 multiply
is not enough at SS. The RTL was re-staged in two rounds after this run.
