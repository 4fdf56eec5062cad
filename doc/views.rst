.. ----------------------------------------------------------------------------
.. views.rst  Hand-off views of the Fuxin-SD macro
.. ----------------------------------------------------------------------------

=========================
Fuxin-SD Hand-off Views
=========================

1 Views
=======

The Fuxin-SD macro is handed to chip integration as a set of views written
from the routed database. Every view comes from the same database, so the
Liberty models, the netlist and the SPEF describe exactly the layout in the
GDS. The views are listed in the following table.

======================== ================================= ==========================================
File                     View                              Made by
======================== ================================= ==========================================
fuxin_sd.gds             Layout                            Copy of the flow's final GDS
fuxin_sd.lef             Abstract, pins and obstructions   write_abstract_lef -bloat_occupied_layers
fuxin_sd_ss.lib          Timing model, SS                  write_timing_model
fuxin_sd_tt.lib          Timing model, TT                  write_timing_model
fuxin_sd_ff.lib          Timing model, FF                  write_timing_model
fuxin_sd.v               Netlist, scan stitched            write_verilog
fuxin_sd_ss.spef         Parasitics, SS                    extract_parasitics
fuxin_sd_tt.spef         Parasitics, TT                    extract_parasitics
fuxin_sd_ff.spef         Parasitics, FF                    extract_parasitics
constraints/             Functional and shift SDC          Copies of the block's own constraints
pin_order.cfg            Pin order, layers and pitch       Copy of flow/pin_order.cfg
======================== ================================= ==========================================

The SDC files are in ps and fF and source ``/opt/signoff/sdc.tcl`` for the
port budgets. They are read from the folder that holds ``constraints/``, with
``::clock_tree_built`` set to 1.

2 Corners
=========

Each timing model is written in an openroad session of its own, which loads
only the libraries of its corner. With several corners loaded in one session,
the models take the slowest corner's clock-to-output. The corners are listed
in the following table.

======= ================= ============ =============================================
Corner  Voltage           Temperature  Libraries
======= ================= ============ =============================================
SS      0.63 V            100 C        asap7sc7p5t \*_SS_\* (AO, INVBUF, OA, SEQ, SIMPLE)
TT      0.70 V            25 C         asap7sc7p5t \*_TT_\*
FF      0.77 V            0 C          asap7sc7p5t \*_FF_\*
======= ================= ============ =============================================

LVT, RVT and SLVT are loaded at every corner. The fakeram macros have a single
typical view, which is used at all three corners, so every figure that rests
on SRAM timing is an estimate.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
parasitics. They are written per corner so that the views of each corner
stand alone.

3 Making the models
===================

A corner's session reads the database and
``constraints/fuxin_sd_views.sdc``. That file holds the functional clocks,
loads, derates and port budgets, but no driving cell on any input. The timing
model counts a clock port's driving cell into every arc, while the modem drives
the clock pins from its own tree.

The bus is characterised for abutment. Each bus_out pin is loaded with the
capacitance of the bus_in net of the same bit, and each bus_in pin is driven
with the slew that the matching bus_out pin then has. The slews are written
to ``fuxin_sd_CORNER.bus_slew.txt``. Other ports keep the SDC's 4 fF load and
an ideal input slew.

Note that the models hold nominal delays. write_timing_model leaves the SDC's
derates out, so the modem applies its own on-chip variation to the model's
arcs.

The views are made as listed below. ``VIEWS_PARASITICS=placement`` estimates
the parasitics from placement on a database that is not routed, and a SPEF
file can be named instead.

============================================= ===============================================
Command                                       Result
============================================= ===============================================
``make views``                                Every view, from build/flow/final.odb
``make views-timing VIEWS_DB=DB``             Every view but the GDS, from another database
``make abutted-pair``                         Pair check at SS, TT and FF
``make abutted-pair-fault``                   Pair check on a model with one shifted arc
============================================= ===============================================

4 Abutted pair check
====================

Two instances are joined in a pair netlist, with the bus_out pins of the
upstream instance on the bus_in pins of the downstream instance, bit for bit
and with no wire. clk_core and clk_cfg come from top ports to both instances
with no wire, so both see the same latency. The 141 bus paths are timed from
the upstream output register to the downstream input register, for setup and
hold, in two forms:

1. Both instances as the Liberty model of the corner.
2. Both instances flat, from the netlist and the corner's SPEF, read once for
   each instance with ``read_spef -path``.

read_spef -path keeps only the driver's part of a net that crosses an
instance boundary, and none of the clock port nets. The flat form therefore
also reads a SPEF of the top nets, written by the check, in which the bus_out
net of one instance and the bus_in net of the other meet at the shared pin.
The clock nets of both instances meet at the top port in the same way.

Neither form is derated, since the models are nominal. Both use the
clock uncertainty of the functional SDC (30 ps setup, 10 ps hold).

Note that a timing model holds one delay for each arc, while the flat timing
gives early and late paths different loads from the cells' rise and fall
capacitance ranges. The early and late arrivals of one clock tree therefore
differ in the flat form and not in the model form, and the hold slack of the
model form comes out higher by about that spread at each end of the path.

For every bus bit, check and corner, the slack of the model form must lie
within 5 ps of the slack of the flat form. The check fails on a larger
difference, on a bit that has a path in one form only, on a missing file and
on a value that it cannot read. Its tables and reports are written to
``build/views/pair/CORNER/``.

The fault run adds 10 ps to the SS clock-to-output arcs of bus_out_data[37]
and compares the shifted model with the flat timing of the last pair run.
It must fail at that bit.
