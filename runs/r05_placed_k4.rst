======================================================================
Run r05: placement with the LLR unit's input registered
======================================================================

The only change from run r04 is the input register of the LLR unit, which
took the worst path of r04 (level 4 into the LLR minima, -240.6 ps). The
run took 66 minutes at 8 threads (synthesis 14, floorplan 7, global
placement 25, resizing 9, detailed placement 10).

.. image:: r05_placed_k4.png
   :width: 320

Figures
-------

The placed figures are listed below against run r04 (SS, ideal clocks,
placement parasitics).

==========================================  ===================  =======================
Item                                        r04                  r05
==========================================  ===================  =======================
Synthesized cells                           216,381              217,071
Scan flops on 80 chains, longest chain      27,789, 351          27,846, 352
Core                                        214.326 x 321.300    214.488 x 321.840
Utilization at the floorplan, aspect        54.02%, 1.4991       53.99%, 1.5005
clk_core WNS                                -240.6 ps            -153.2 ps
clk_core TNS                                -47.1 ns             -5.58 ns
Failing endpoints                           499                  177 of 84,446
clk_cfg WNS                                 +242.7 ps            +317.2 ps
level 4 -> LLR unit, worst                  -240.6 ps            -5.6 ps
cov_accum, worst                            -113.7 ps            -153.2 ps
SLVT share                                  0.18%                0.1%
==========================================  ===================  =======================

The floorplan check passed every item, and ``signoff run --early`` on the
globally placed database passed lock, placement, exceptions, constrained and
sdc (SIGNOFF PARTIAL).

Worst paths
-----------

Every one of the ten worst paths starts at one operand flop of a cov_accum
residual multiplier::

    -153.2 ps  u_cov_accum/factor_a[55]$_DFF_P_/QN -> u_cov_accum/product_lower[0][23]$_DFF_P_/D
    -140.7 ps  u_cov_accum/factor_a[55]$_DFF_P_/QN -> u_cov_accum/product_lower[0][21]$_DFF_P_/D
    -140.3 ps  u_cov_accum/factor_a[55]$_DFF_P_/QN -> u_cov_accum/product_upper[0][22]$_DFF_P_/D

The remaining failures are these multiplier stages (101 endpoints), three
matrix-engine endpoints (-16.3 ps), two in level 3 (-6.0 ps), three at the
LLR unit (-5.6 ps) and 56 llr_tdata outputs against their 450 ps budget.

Next fix, not made
------------------

The multiplier operand bit drives every Booth row of its product, so the
operand register should be duplicated per partial product (or per row
group) to cut its fanout, and the llr_tdata outputs should come straight
from a register rather than through the FIFO read select. Neither change has
been made, so the placed WNS of -153.2 ps stays above the -50 ps bar of the
trial netlist.
