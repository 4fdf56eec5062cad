======================================================================
Run r06: placement with two-stage products and a registered LLR head
======================================================================

Run r05 left two causes above the -50 ps bar of the trial netlist: the
one-stage 16 x 8 products of the covariance accumulator (-153.2 ps) and 56
llr_tdata outputs driven through the output FIFO's read select. This run has
both fixed in the RTL, together with the one-cycle STATUS clear of review row
R27, and adds the flow's optional setup repair after detailed placement. It
took 80 minutes at 8 threads (synthesis 16, floorplan 6, global placement 20,
resizing 9, detailed placement 10, placed repair 10, of which 7 were the
flow's metrics report).

.. image:: r06_placed_k4.png
   :width: 320

Changes
-------

- ``cov_accum``: each 16 x 8 product is built from four-bit slices of one
  factor in one stage and summed in the next, so the accumulator gains one
  pipeline stage. The ring swap marker is one cycle longer to match.
- ``llr_unit``: the last of the 20 output places is a head register that
  drives llr_tdata and llr_tuser. A beat written while the FIFO behind it is
  empty goes to the head directly, so the stream timing is unchanged.
- ``cfg_regs``: the STATUS clear is a toggle with a mask, applied in one core
  cycle (R27).
- Flow: ``do-3_6_place_repair_timing`` after detailed placement.

Figures
-------

The placed figures are listed below against run r05 (SS, ideal clocks,
placement parasitics, ``scripts/report_placed.tcl``).

==========================================  ===================  ====================  ====================
Item                                        r05                  r06 detailed place    r06 placed repair
==========================================  ===================  ====================  ====================
Synthesized cells                           217,071              217,124               217,124
Placed standard cells (no taps)             210,880              209,217               209,278
Scan flops on 80 chains, longest chain      27,846, 352          28,173, 356           28,173, 356
Core                                        214.488 x 321.840    214.596 x 321.840     214.596 x 321.840
Utilization at the floorplan                53.99%               54.00%                54.00%
clk_core WNS                                -153.2 ps            -67.6 ps              -2.9 ps
clk_core TNS                                -5.58 ns             -0.456 ns             -7.9 ps
Failing endpoints of 85,424                 177                  37                    6
clk_cfg WNS                                 +317.2 ps            +270.5 ps             +267.9 ps
llr_tdata against its 450 ps budget         56 failing           0 failing             0 failing
SLVT share                                  0.1%                 0.0%                  0.01% (17 cells)
==========================================  ===================  ====================  ====================

The repair step resized 21 cells (2 upsized, 19 swapped to a faster Vt) and
inserted 61 hold buffers on bus inputs, whose hold is checked against a 0 ps
input delay::

    [INFO RSZ-0094] Found 37 endpoints with setup violations.
    [INFO RSZ-0051] Resized 21 instances: 2 up, 0 up match, 0 down, 19 VT
    [INFO RSZ-0032] Inserted 61 hold buffers.

The floorplan check, ``scripts/check_vt.tcl`` and ``scripts/check_pins.tcl``
passed every item on the repaired database (utilization 0.5400, aspect
1.4997, 80 of 80 chains, longest 356 flops, 141 of 141 bus pin pairs).

Worst paths
-----------

After detailed placement the worst paths started at one slice operand flop
of the accumulator, a weak SDFHx1 driving 22.5 fF at 284 ps of slew::

    -67.6 ps  u_cov_accum/factor_b[53]$_DFF_P_/QN -> u_cov_accum/slice_product[0][58]$_DFF_P_/D
    -16.9 ps  u_level4/g_search.g_own.u_children/span_3[6]$_DFF_P_/QN -> .../magnitude_4[3][11]$_DFF_P_/D
    -15.1 ps  u_matrix_unit/g_engine[0].u_engine/low_re[18]$_DFF_P_/QN -> .../u_rsqrt/trial[0][48]$_DFFE_PP_/D

After the repair step the six endpoints left are within 3 ps::

    -2.9 ps  u_cov_accum/factor_a[35]$_DFF_P_/QN -> u_cov_accum/slice_product[1][78]$_DFF_P_/D
    -2.0 ps  u_matrix_unit/g_engine[1].u_engine/low_re[18]$_DFF_P_/QN -> .../u_rsqrt/trial[0][44]$_DFFE_PP_/D
    -1.0 ps  u_level4/g_search.g_own.u_children/b_2[7]$_DFF_P_/QN -> .../candidate_3[3][5]$_DFF_P_/D

Result and what is unchecked
----------------------------

Placed clk_core WNS is -2.9 ps and clk_cfg +267.9 ps, inside the -50 ps and
-100 ps bars. The bus output budget was also read on run r04's tree, to see
whether the clock insertion leaves room for the 650 ps output delay. With the
budgets counted from the mean register arrival, the worst bus_out path had +13.0 ps of slack at 562 ps mean
insertion, so the insertion delay does not come out of the output budget.
Hold is not judged before the clock tree. The cell count stays at about four
times the plan's 50,000 (R24).
