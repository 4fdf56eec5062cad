======================================================================
Run r04: placement of the re-staged RTL at K=4
======================================================================

The RTL after both rounds of re-staging, at K=4 with 80 scan chains, was
synthesized and placed by ``make synth place`` at 8 threads in 77 minutes
(synthesis 17, floorplan 6, global placement 26, resizing and detailed
placement 25).

.. image:: r04_placed_k4.png
   :width: 320

Figures
-------

The figures are listed below against run r03 (SS, ideal clocks, placement
parasitics, no timing repair after the floorplan).

==========================================  ================  ================
Item                                        r03 (K=6)         r04 (K=4)
==========================================  ================  ================
Synthesized cells                           203,496           216,381
Flops                                       25,507            28,203
Core                                        208.656 x 312.930 214.326 x 321.300
Utilization at the floorplan                54.00%            54.02%
WNS at the floorplan repair (no wires)      -204.3 ps         +0.02 ps
Placed standard cells                       234,681           210,074
clk_core WNS                                -451.3 ps         -240.6 ps
clk_core TNS                                -1,036 ns         -47.1 ns
Failing endpoints                           4,858             499 of 84,273
clk_cfg WNS                                 +194.3 ps         +242.7 ps
SLVT share                                  1.5%              0.18%
Scan                                        48 chains of 540  80 chains, longest 351
==========================================  ================  ================

The own checks on the placed database all passed: the floorplan check (0 of
its items failed, utilization 0.5402, aspect 1.4991, SRAM pairs R180 and MX
with 12.000 um channels, bus band centred 0.08 um from mid-height), the pin
check (141 of 141 pairs equal) and the SLVT check (0.18% of 210,074 cells).

Worst paths
-----------

Only three unit pairs fail inside the block, and 47 llr_tdata outputs miss
their 450 ps budget by up to 29 ps::

    u_level4 -> u_llr_unit        worst -240.6 ps   294 endpoints
    u_cov_accum -> u_cov_accum    worst -113.7 ps   108 endpoints
    u_matrix_unit                 worst  -25.7 ps    11 endpoints

    -240.6 ps  u_level4/g_search.u_merge/out_slot[1]$_DFFE_PP_/QN
               -> u_llr_unit/other[19]$_SDFFE_PP0P_/D
    -113.7 ps  u_cov_accum/factor_a[40]$_DFF_P_
               -> u_cov_accum/product_lower[1][23]$_DFF_P_

The worst path runs from level 4's output select (337 ps) through the PAM
bit mapping and the minima compare of the LLR unit (849 ps more). The
cov_accum path is a 16x8 partial product whose scan flop alone takes 151 ps
from clock to QN at a fanout of four.

Fix
---

The LLR unit now registers the survivors and their bits at its input
(one more cycle, issue-to-FIFO 71 cycles, FIFO depth still 20). Run r05
places that RTL. The cov_accum and matrix paths and the output ports are
left to timing repair after the clock tree, which the flow runs in its CTS
stage.

Not checked
-----------

Hold, slew and capacitance after repair, clock latency and skew, and every
later stage: the clock tree stage was started on this database and had not
finished when this record was written.
