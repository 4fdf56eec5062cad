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

==========================================  ===================  =======================
Item                                        r03 (K=6)            r04 (K=4)
==========================================  ===================  =======================
Synthesized cells                           203,496              216,381
Flops                                       25,507               28,203
Core                                        208.656 x 312.930    214.326 x 321.300
Utilization at the floorplan                54.00%               54.02%
WNS at the floorplan repair (no wires)      -204.3 ps            +0.02 ps
Placed standard cells                       234,681              210,074
clk_core WNS                                -451.3 ps            -240.6 ps
clk_core TNS                                -1,036 ns            -47.1 ns
Failing endpoints                           4,858                499 of 84,273
clk_cfg WNS                                 +194.3 ps            +242.7 ps
SLVT share                                  1.5%                 0.18%
Scan                                        48 chains of 540     80 chains, longest 351
==========================================  ===================  =======================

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
stage (below).

Clock tree on the r04 database
------------------------------

``make cts`` (the flow's tree builder from the southwest pins, clock wires
estimated on M5, the SRAM clock pins held back and joined to the nearest
register leaf afterwards, then the SDC read again and timing repair) took 60
minutes. Its results were measured by ``scripts/check_clocks.tcl`` at SS with
placement parasitics::

    clk_core insertion   FAIL max 649.5 ps, min 449.8, mean 550.0 (limit 350)
    clk_core skew        FAIL 199.8 ps between late arrivals (limit 80)
    clk_cfg insertion    ok   max 183.7 ps, min 167.4, mean 180.1
    clk_cfg skew         ok   16.3 ps
    clk_cfg to clk_core  FAIL mean insertion differs by -369.8 ps (limit 30)

The repair after the tree ended at a setup WNS of -83.1 ps and a hold WNS
of -230.7 ps, after inserting 16,316 hold buffers on 27,986 failing hold
endpoints::

    [INFO RSZ-0032] Inserted 16316 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -83.12
    worst slack min -230.66

The tree builder balances the 57 gated branches (clock gates of up to 1,132
sinks) against the ungated clk_core net coarsely, as review rows R7 and R8
expected, and clk_cfg, with 106 sinks near the corner, is not balanced to
clk_core at all (review row R9). Every path between the two clocks then sees
about 370 ps of skew, which is what the hold repair could not absorb. The
next clock-tree run needs the planned own trunk with every gated net listed
and balanced, and a delay on the clk_cfg root to match clk_core's insertion.

Not checked
-----------

Hold, slew and capacitance with extracted parasitics, routing and every later
stage.
