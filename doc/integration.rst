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
Instance   West edge at x (um)   Beat at west pins  Beat at east pins
========== ===================== ================== ======================
0          0                     t                  t + 2
1          219.240               t + 2              t + 4
2          438.480               t + 4              t + 6
3          657.720               t + 6              t + 8
========== ===================== ================== ======================

The die of one instance is 219.240 um wide and 326.700 um tall, and the row is
876.960 um long. The outline is fixed in the flow, so a new synthesis of the
block does not move its pins.

2 Abutment
==========

Each east bus pin has the offset and layer (M4 or M6) of the matching west pin.
The bus_out pins of one instance therefore touch the bus_in pins of the next,
and no routing is needed between them. The pin-offset check compares the west
and east bus pins of the final layout.

The bus crosses an abutment in one clk_core cycle. The driving instance's output
register reaches its east pin within 350 ps of the mean clock arrival at its
registers (the 650 ps output budget of section 3), which is the arrival that the receiving instance's 350 ps input delay
assumes. The crossing therefore holds only if the clock reaches the registers
of adjacent instances at the same time, and any difference between the clock
arrivals at adjacent instances comes out of the slack in the table below.

The checks on the abutted pair are listed in the following table. The pair
is timed from the early and late models of section 9 and flat from the two
instances' netlists and SPEF, with the same derates, on every port path of
both instances. The figures are from the final database of run r25, whose
views are the committed ones (run r19: at most 2.34 ps apart).

=================================== =============== ==========================================
Check                               Bar             Result (run r25)
=================================== =============== ==========================================
West and east pin offsets, layers   Equal           Equal, 141 of 141
Bus link, model vs flat             Within 5 ps     Setup 2.68 ps, hold 2.04 ps apart (worst
                                                    of SS, TT, FF)
Bus in, bus out, LLR stream, scan   Within 5 ps     Setup 2.67 ps, hold 2.38 ps apart
AXI4-Lite                           Within 5 ps     Setup 1.29 ps, hold 0.58 ps apart
=================================== =============== ==========================================

Every port path of the pair agrees within 5 ps at SS, TT and FF. On run r16
the hold of cfg_araddr differed by 5.19 ps at TT, because the models' hold
checks were read back from the derated SDF at their late-slew values; the
views now leave the hold checks to the Liberty tables (run r17).

3 Port budgets
==============

The block's constraints budget each port as listed below. The delays count from
the mean clock arrival at the block's registers, and every minimum delay is 0.
Inputs are timed with a BUFx2_ASAP7_75t_R driver and outputs with a 4 fF load.

=============================== =========== =============== ===============
Ports                           Clock       Input delay     Output delay
=============================== =========== =============== ===============
bus_in_*                        clk_core    350 ps
bus_out_*                       clk_core                    650 ps
llr_tready                      clk_core    450 ps
llr_tvalid, tdata, tlast, tuser clk_core                    450 ps
cfg_*                           clk_cfg     1.0 ns          1.0 ns
scan_en, scan_in, scan_out      clk_core    200 ps          200 ps
=============================== =========== =============== ===============

The bus output budget is tighter than the 350 ps output delay of the
requirements, for the crossing of section 2. In the shift mode both clocks run at 5.0 ns and every port is budgeted at
1.0 ns. The reset ports are asynchronous and pass synchronizers inside the
block, so they have no input delay budget.

4 Clocks and latency
====================

clk_core and clk_cfg enter at the southwest corner of each instance, on the
south edge. clk_cfg must be divided from the source of clk_core so that its
rising edge coincides with every other rising edge of clk_core at the pins of
all instances. Inside the block the two are timed together, with no
synchronizer between them.

The modem's trunk balances the array by the insertion delay of each instance.
The limits are 350 ps of insertion and 80 ps of skew on each clock at SS with
the 5% late derate, and clk_cfg within 30 ps of clk_core. The figures measured
on the routed, extracted block of run r25 are listed below.

=========== =========== =========== =========== ===========
Clock       Maximum     Minimum     Mean        Skew
=========== =========== =========== =========== ===========
clk_core    331.3 ps    290.9 ps    310.1 ps    40.3 ps
clk_cfg     310.4 ps    302.7 ps    305.8 ps    7.7 ps
=========== =========== =========== =========== ===========

The mean insertion of clk_cfg is 4.3 ps before that of clk_core. The Liberty
views carry the insertion of each clock pin at each corner as its minimum and
maximum clock tree path. Those of run r25 (rising edge, no derate; the same
in the early and the late model) are listed below.

=========== ======================= =======================
Corner      clk_core                clk_cfg
=========== ======================= =======================
SS          237.7 to 316.2 ps       251.0 to 298.9 ps
TT          193.0 to 256.6 ps       191.5 to 227.6 ps
FF          170.1 to 227.4 ps       159.8 to 189.6 ps
=========== ======================= =======================

The latencies seen from outside are listed in the following table.

=============================== ==================================
Path                            Latency (clk_core cycles)
=============================== ==================================
bus_in to bus_out               2, fixed
Data RE to its LLR beat         Not measured
Channel beat to store write     238 to 243 (one layer),
                                283 to 288 (two layers)
Detection interval              K = 4
=============================== ==================================

The RE latency runs from the west pins to llr_tvalid, for an RE whose bundle is
ready, with llr_tready high. The matrix latency runs from the last channel beat
of a bundle at the west pins to its matrix-store write. It was measured in
block simulation through BUNDLES, to within five cycles, and does not grow over
256 bundles at the densest spacing.

5 Resets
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

Each reset acts on its own domain only, so the two can be asserted and released
in either order. Each port must be held low for at least one edge of its clock.
The handshake outputs of a domain (cfg_awready, cfg_wready, cfg_bvalid,
cfg_arready and cfg_rvalid, or llr_tvalid) stay low until just after the second
edge at which the port is sampled high, and a request presented in the next
cycle is taken at the following edge. A core reset discards an LLR beat that
is presented and not yet taken. A configuration reset loses an open AXI4-Lite
transaction, so the master must be reset with it or abandon the transaction.

6 Scan
======

Full scan uses 80 chains from scan_in[i] to scan_out[i], shifted while scan_en
is 1. In functional operation scan_en must be held at 0. In the shift mode both
clocks run at 5.0 ns (200 MHz) with coincident rising edges, and every clock
gate is open. The chains of run r25 are listed below.

=================================== ==========================================
Item                                Run r25
=================================== ==========================================
Chains                              80, one of them for the 107 clk_cfg flops
Scan flops                          28,177
Longest chain                       366 flops (limit 400)
Scan outputs                        Each driven by its own BUFx4f port buffer
=================================== ==========================================

The order of the flops on each chain is that of the final netlist in the views.
On run r25 every path of the block, the scan ports' included, meets setup
and hold at every corner in both modes (the worst hold is +3.04 ps at FF, on
a register path from u_cov_accum into u_matrix_unit; on run r19 it was
+0.5 ps on an input path from scan_in[33]; the constraints carry 10 ps of
hold uncertainty on top).

7 Power and IR drop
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

The static drop of run r25, with ideal supplies at the M7 pins, is listed
below (r19: 0.47% and 0.48%; r18: 0.49% and 0.60%; r16: 0.44% and 0.40%; r12: 0.98% and 1.00%, set
by one strong clock buffer at a rail end, which the flow now moves beside a
grid stack).

=========== =============== ===============
Rail        Drop            Share of 0.7 V
=========== =============== ===============
VDD         3.11 mV         0.44%
VSS         2.85 mV         0.41%
=========== =============== ===============

The power of one instance under the sustained workload (two slots at 256-QAM
with two layers, TT corner) is 80.8 mW, as the sign-off of run r25 reported
it (r19: 80.8 mW; r18: 78.7 mW, with a fifth fewer clock-gate copies). Its
split by group, from the same sign-off report, is listed below against run
r12's; the split of r16, r18 and r19 was not read.

=================================== ================ ================
Item                                Run r25          Run r12
=================================== ================ ================
Clock network                       16.6 mW          14.6 mW
Registers                           9.5 mW           9.5 mW
Other logic                         10.1 mW          10.4 mW
Eight SRAMs                         44.6 mW          44.6 mW
Total                               80.8 mW          79.2 mW
=================================== ================ ================

The SRAM figure rests on the typical-only fakeram models, so it and the total
are estimates. The activity comes from a simulation without cell delays, so
glitch power is left out. For the IR analysis the requirements fix the SRAMs at
3 mW per 256x128 and 2 mW per 256x64 macro (22 mW in all).

The grid is built by ``flow/pdn.tcl`` from M1 and M2 rails along the rows, M5
and M6 straps at a pitch of 5.4 um, and M7 straps at a pitch of 10.8 um. The M7
straps are the supply pins: 20 for VDD and 20 for VSS, 0.544 um wide, in VDD and
VSS pairs 0.160 um apart, running north to south over the full height of the
core. The modem's M8 straps must cross them over the full height of the block.

8 Pin order
===========

The pin order is committed as ``flow/pin_order.cfg`` and copied into the views.
It gives each edge its layers, pitch and pin order, and the floorplan and the
LEF are made from it. The groups along each edge are listed in the following
table.

======= =================================================== ========== ========
Edge    Groups, in order                                    Layer      Pitch
======= =================================================== ========== ========
West    bus_in_valid, bus_in_tag, bus_in_data, from south   M4 and M6  0.192 um
        to north in a band centred at mid-height
East    bus_out_* at the offsets of the west pins           M4 and M6  0.192 um
South   clk_core, clk_cfg, rst_core_n, rst_cfg_n from the   M5         1.008 um
        west end
South   Then AXI4-Lite, scan (scan_in[i] beside             M5         0.288 um
        scan_out[i]) and the LLR stream
North   None, the SRAM row
======= =================================================== ========== ========

The bus pins alternate between M4 and M6. A slot that falls on a supply strap
of its layer is skipped on both edges, so the west and east offsets stay equal.

9 Views
=======

The views are built by ``make views`` into ``build/views``. They are listed in
the following table.

=================== ============================ ==================================
View                Corners                      Note
=================== ============================ ==================================
GDS                                              Final layout
LEF                                              Abstract, pins and obstructions
                                                 on M1 to M7, supply pins on M7
Liberty             SS, TT, FF                   An early and a late model a
                                                 corner, read as the min and max
                                                 libraries; one corner per run,
                                                 clocks without the port's
                                                 driving cell
Verilog netlist                                  Final, with scan stitched
SPEF                SS, TT, FF                   Extracted from the routed database
SDC                 func, shift                  The block's own constraints
=================== ============================ ==================================

The fakeram SRAM views are typical-only abstracts. Every figure that rests on
them (SRAM timing at SS and FF, power and IR drop) is therefore an estimate,
and the block's constraints give the SRAM arcs a 10% derate, twice that of the
cells.

10 Software
===========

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
