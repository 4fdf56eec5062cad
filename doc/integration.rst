.. ----------------------------------------------------------------------------
.. integration.rst  Fuxin-SD integration into the modem array
.. ----------------------------------------------------------------------------

==============================
Fuxin-SD Integration Notes
==============================

1 Array
=======

The modem places four instances of the Fuxin-SD macro in one row, abutted west
to east, one per component carrier. The broadcast bus enters the west edge of
instance 0 and passes through all of them, and each keeps only the beats of the
carrier in its CTRL.CARRIER register. All four instances are the same GDS, so
their timing, latency and pin positions are identical.

A beat that enters instance 0 in cycle t reaches each instance as listed below.
The east pins of instance 3 may be left unconnected.

========== ===================== ================== ======================
Instance   West edge at x        Beat at west pins  Beat at east pins
========== ===================== ================== ======================
0          0                     t                  t + 2
1          1 x 218.646  t + 2              t + 4
2          2 x 218.646  t + 4              t + 6
3          3 x 218.646  t + 6              t + 8
========== ===================== ================== ======================

The die of one instance is 218.646 um wide and 325.620 um
tall. The row is 4 x 218.646 um long.

2 Abutment
==========

Each east bus pin has the offset and layer (M4 or M6) of the matching west pin.
The bus_out pins of one instance therefore touch the bus_in pins of the next,
and no routing is needed between them. The pin-offset check compares the west
and east bus pins of the final layout.

The bus crosses an abutment in one clk_core cycle. The driving instance's output
register reaches its east pin within 350 ps of the mean clock arrival at its
registers, which is the arrival that the receiving instance's 350 ps input delay
assumes. The crossing therefore holds only if the clock reaches the registers
of adjacent instances at the same time, and any difference between the clock
arrivals at adjacent instances comes out of the slack in the table below.

The checks on the abutted pair are listed in the following table.

=================================== ======================= ========================
Check                               Bar                     Result
=================================== ======================= ========================
West and east pin offsets, layers   Equal                   Equal, 141 of 141 (run r04)
Pair, Liberty vs extracted, SS      Within 5 ps             Not run
Pair, Liberty vs extracted, TT      Within 5 ps             Not run
Pair, Liberty vs extracted, FF      Within 5 ps             Not run
Setup slack across the abutment, SS At least 0              Not run
Hold slack across the abutment, FF  At least 0              Not run
=================================== ======================= ========================

3 Clocks and latency
====================

clk_core and clk_cfg enter at the southwest corner of each instance, on the
south edge. clk_cfg must be divided from the source of clk_core so that its
rising edge coincides with every other rising edge of clk_core at the pins of
all instances. Inside the block the two are timed together, with no
synchronizer between them.

The modem's trunk balances the array by the insertion delay of each instance,
which the Liberty views carry. The insertion and skew at each corner, with the
5% late derate at SS, go in the table below once the clock tree is built. The
block has not reached clock tree synthesis yet.

=========== ======================= ======================= ====================
Corner      clk_core insertion      clk_cfg insertion       Skew (core, cfg)
=========== ======================= ======================= ====================
SS          Not built   Not built    Not built
TT          Not built   Not built    Not built
FF          Not built   Not built    Not built
=========== ======================= ======================= ====================

The latencies seen from outside are listed in the following table.

=============================== ==================================
Path                            Latency (clk_core cycles)
=============================== ==================================
bus_in to bus_out               2, fixed
Data RE to its LLR beat         Not measured
Channel beat to store write     at most 198 in the matrix path (unit test)
Detection interval              K = 4
=============================== ==================================

The RE latency runs from the west pins to llr_tvalid, for an RE whose bundle is
ready, with llr_tready high. The matrix latency runs from the last channel beat
of a bundle at the west pins to its matrix-store write.

4 Resets
========

Each instance has rst_core_n and rst_cfg_n, asserted asynchronously and
released in step with their own clocks by synchronizers inside the block. The
windows in clock edges are given in the interface document. The bus repeater
has no reset, and an instance in reset still passes the bus to its neighbours.

At power-up the bus_in_valid of instance 0 must be driven 0 from the first clock
edge, and rst_core_n must stay low for at least 12 clk_core cycles after the
clocks start. An unknown valid then leaves instance 3's input register before
its tap comes out of reset. Each instance can be reset alone without disturbing
the bus for the others.

5 Power and IR drop
===================

The block's supply pins are its M7 straps. The modem's M8 and M9 grid lands on
them, and nothing of the block lies above M7. The requirements allow a static
drop of 2% per rail in total, and the drops of the two levels add. The
allowance is split as listed below.

=========== ======================================= ======= ==============
Level       Path                                    Share   Drop at 0.7 V
=========== ======================================= ======= ==============
Block       M7 pins to the cells and macros         1%      7 mV per rail
Modem grid  Bumps to the M7 pins of all instances   1%      7 mV per rail
=========== ======================================= ======= ==============

The power of one instance under the sustained workload is listed below. The
SRAM figures are the values fixed for IR analysis, and the cell power rests on
typical-only SRAM models, so all figures here are estimates.

=================================== ==================================
Item                                Power
=================================== ==================================
Six 256x128 SRAMs                   18 mW
Two 256x64 SRAMs                    4 mW
Standard cells                      Not measured
=================================== ==================================

The static drop is measured on the routed block, which does not exist yet.

The M7 straps are 0.544 um wide at a pitch of
10.8 um. The modem's M8 straps must cross them over the full
height of the block.

6 Pin order
===========

The pin order is committed as ``flow/pin_order.cfg``. It gives each pin its edge,
layer and offset, and the floorplan and the LEF are made from it. The groups
along each edge are listed in the following table.

======= =================================================== ==========
Edge    Groups, in order                                    Layer
======= =================================================== ==========
West    bus_in_valid, bus_in_tag, bus_in_data, in a band    M4 and M6
        at mid-height
East    bus_out_* at the offsets of the west pins           M4 and M6
South   clk_core, clk_cfg, rst_core_n, rst_cfg_n from the   M5
        west end, then AXI4-Lite, scan and the LLR stream
North   None, the SRAM row
======= =================================================== ==========

7 Views
=======

The views are built by ``make views`` into ``build/views``. They are listed in
the following table.

=================== ============================ ==================================
View                Corners                      Note
=================== ============================ ==================================
GDS                                              Final layout
LEF                                              Abstract, pins and obstructions
                                                 on M1 to M7, supply pins on M7
Liberty             SS, TT, FF                   One corner per run, clocks
                                                 without the port's driving cell
Verilog netlist                                  Final, with scan stitched
SPEF                SS, TT, FF                   Extracted from the routed database
SDC                 func, shift                  The block's own constraints
=================== ============================ ==================================

Views that contain SRAM timing or power rest on the abstract fakeram models
and are estimates.

8 Software
==========

After both resets, software brings an instance up in this order:

1. Read ID and check K.
2. Write LOADING and IRQ_ENABLE.
3. Write CTRL with ENABLE 0 and the carrier number, then write CTRL with
   ENABLE 1. The instance starts at its carrier's next SLOT_START.

To move an instance to another carrier, software clears ENABLE, writes the new
carrier and sets ENABLE again. The instance finishes the slot in progress on
the old carrier until the new carrier sends a SLOT_START, and then starts on
the new carrier, also when the old carrier has stopped sending.

The modem must keep the bus contract of the interface document. Note that its
last rule, on the reuse of a bank, is not checked by the block.
