======================================================================
Run r03: first placement of the full design at K=6
======================================================================

The RTL as first written (before the timing re-staging, K=6, 48 scan
chains) was taken through floorplan, global placement, resizing and
detailed placement. The strict stitching script stops on this netlist
because 25,040 scan flops do not fit in 48 chains of 400, so this run
stitched chains of up to 540 flops from a scratch copy of the script. That
finding raised the chain count to 80 (review row R23).

.. image:: r03_placed_k6.png
   :width: 320

Figures
-------

The placed figures are listed below (SS, ideal clocks, placement
parasitics, before any repair after the clock tree).

==========================================  ==================================
Item                                        Result
==========================================  ==================================
Synthesized cells, flops                    203,496 cells, 25,507 flops
Core                                        208.656 x 312.930 um
Utilization at the floorplan                54.00%, aspect 1.4997
Utilization after detailed placement        60.1% (234,681 instances)
clk_core WNS, TNS                           -451.3 ps, -1,036 ns
Failing endpoints                           4,858 of 76,152
clk_cfg WNS                                 +194.3 ps
SLVT share                                  1.5%
Runtimes                                    synthesis 22 min, floorplan 13 min,
                                            global placement 25 min, resizing
                                            11 min, detailed placement 12 min
==========================================  ==================================

Worst paths
-----------

The worst paths were the whitening products, all fed by one phase-select
register, and the reciprocal square-root step of the matrix engines::

    u_whiten/multiply_phase[1]  -> u_whiten/product[0][93]        -451 ps
    u_matrix_unit/g_engine[0].u_engine/u_rsqrt/excess[18]
                                -> .../u_rsqrt/linear[28]          -424 ps

Diagnosis and fix
-----------------

A unit-by-unit estimate at SS showed that one 16x16 multiply takes 870 to
900 ps of logic in LVT, so the stage rule of one multiply per cycle cannot
close at 1 GHz, and the radix-4 rsqrt step took 1,250 ps. The RTL was
re-staged in two rounds: products in carry-save form resolved once, the
residual products of cov_accum as 16x8 halves, the whitening operands
selected a cycle ahead (which removes the high-fanout select), level 2's
child keys added outside the insertion loop, and an rsqrt step built from
registered trial multiples. The per-unit estimate then gave at most 722 ps
per stage outside the rsqrt step (about 830 ps). Run r04 places that RTL
at K=4.

The floorplan check passed every item except the chain length; the flow
check (constraints matching, check_setup, macros, grid) found nothing, and
``signoff run --early`` passed its five groups on this floorplan.
