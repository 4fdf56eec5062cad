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
fuxin_sd_ss_early.lib    Timing model, SS, early paths     write_timing_model on early delays
fuxin_sd_ss_late.lib     Timing model, SS, late paths      write_timing_model on late delays
fuxin_sd_tt_early.lib    Timing model, TT, early paths     write_timing_model on early delays
fuxin_sd_tt_late.lib     Timing model, TT, late paths      write_timing_model on late delays
fuxin_sd_ff_early.lib    Timing model, FF, early paths     write_timing_model on early delays
fuxin_sd_ff_late.lib     Timing model, FF, late paths      write_timing_model on late delays
fuxin_sd.v               Netlist, scan stitched            write_verilog
fuxin_sd_ss.spef         Parasitics, SS                    extract_parasitics
fuxin_sd_tt.spef         Parasitics, TT                    extract_parasitics
fuxin_sd_ff.spef         Parasitics, FF                    extract_parasitics
constraints/             Functional and shift SDC          Copies of the block's own constraints
pin_order.cfg            Pin order, layers and pitch       Copy of flow/pin_order.cfg
======================== ================================= ==========================================

On run r25, ``make views`` built every view above from the final database
after the ECO stage, in a build in which every stage started from an empty
``build/`` in a fresh clone. Of what was run on them there: the abutted pair compared the models with flat
timing of the netlist and SPEF at each corner (section 5), and the scan shift
check read the final database. The LEF was not compared with the database in that run (the pin
check read the database only).

The SDC files are in ps and fF and source ``/opt/signoff/sdc.tcl`` for the
port budgets. They are read from the folder that holds ``constraints/``, with
``::clock_tree_built`` set to 1.

2 Corners
=========

The two timing models of a corner are written in an openroad session of
their own, which loads only the libraries of that corner. With several
corners loaded in one session, the models take the slowest corner's
clock-to-output. The corners are listed in the following table.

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
with the slew that the matching bus_out pin then has. The slews and loads are
written to ``fuxin_sd_CORNER.bus_slew.txt``. Other ports keep an ideal input
slew, and their output arcs are tables over the load.

write_timing_model leaves the SDC's derates out, and it takes every
clock-to-output arc from the longest path of the late analysis. The session
therefore writes the delays of every cell and net as SDF, scales them by the
derates of ``constraints/fuxin_sd_common.sdc`` and annotates them back before
each model is written. The output loads are removed before the SDF is
written, because write_timing_model removes them too and adds the load through
the driver's table. Two details of read_sdf are worked around in the scaled
files: an escaped divider in a flat instance name is removed, and the spaces
in each COND expression are removed so that it matches the Liberty's
sdf_cond. Without the second, the unconditional delay of a cell such as
OA211x2 lands on all of its conditional arcs. The hold checks are left out
of the scaled files, so that the session computes them from the Liberty
tables at its own slews, as flat timing does: read from the SDF, a hold check
takes its value at the late slews, and on r16's TT model every cfg_araddr
hold arc was 5.19 ps short for that reason (the D pin of cfg_rdata[2] held
2.77 ps against 7.96 ps; run r17). The derates are listed in the following
table.

================================= ========= =========
Arcs                              Early     Late
================================= ========= =========
Standard cells and nets           0.95      1.05
fakeram cells                     0.90      1.10
fakeram setup checks              1.00      1.10
================================= ========= =========

The two models of a corner are listed in the following table.

============================ ============== ============================================
Model                        Library role   Arcs
============================ ============== ============================================
fuxin_sd_CORNER_late.lib     max            Clock-to-output from late delays, setup and
                                            hold checks, clock insertion (min and max)
fuxin_sd_CORNER_early.lib    min            Clock-to-output from early delays, checks and
                                            insertion copied from the late model
============================ ============== ============================================

The late model is written with early delays in the min analysis and late
delays in the max analysis. Its setup arcs therefore pair late data with the
early clock, and its hold arcs pair early data with the late clock. The early
model is written with early delays in both analyses, which makes its
clock-to-output arcs early, but still taken from the longest path. Each of
its clock-to-output tables is therefore moved by the difference between the
shortest and the longest early arrival at that output from that clock,
measured in the same session at the load that the model was written with. Its
check and insertion arcs are replaced by those of the late model. Both models
have exactly the same arcs, as OpenSTA needs for a min and max library pair.
The output slews of both models are those of the late analysis.

The modem reads the two models of a corner as its min and max libraries::

    read_liberty -min fuxin_sd_ss_early.lib
    read_liberty -max fuxin_sd_ss_late.lib

The models carry the block's own on-chip variation, so the modem must not
derate their arcs again. After its own set_timing_derate commands, it sets
the cell derate of every fuxin_sd instance back to 1.0.

The views are made as listed below. ``VIEWS_PARASITICS=placement`` estimates
the parasitics from placement on a database that is not routed, and a SPEF
file can be named instead.

============================================= ===============================================
Command                                       Result
============================================= ===============================================
``make views``                                Every view, from build/flow/final.odb
``make views-timing VIEWS_DB=DB``             Every view but the GDS, from another database
``make abutted-pair``                         Pair check at SS, TT and FF
``make abutted-pair-fault``                   Pair check on models with one shifted arc
============================================= ===============================================

4 Abutted pair check
====================

Two instances are joined in a pair netlist, with the bus_out pins of the
upstream (west) instance on the bus_in pins of the downstream (east) instance,
bit for bit and with no wire. clk_core and clk_cfg come from top ports to both
instances with no wire, so both see the same latency. Every other port of both
instances is a top port of the pair. The pair is timed for setup and hold in
two forms:

1. Both instances as the early and late models of the corner, read as the min
   and max libraries.
2. Both instances flat, from the netlist and the corner's SPEF, read once for
   each instance with ``read_spef -path``.

read_spef -path keeps only the driver's part of a net that crosses an
instance boundary, and none of a net driven from a top port. The flat form
therefore also reads a SPEF of the top nets, written by the check. In it the
bus_out net of one instance and the bus_in net of the other meet at the shared
pin, and the clock nets and every other port net meet at their top port.

Both forms take the derates of ``constraints/fuxin_sd_common.sdc``, except
that the model instances are not derated again. Both use the clock
uncertainty (30 ps setup, 10 ps hold) and the port budgets of the functional
SDC, counted from the clocks at the top ports. The resets keep their false
hold path but are timed against the clock period, because a model's reset arc
counts from the clock pin and the block's ``-ignore_clock_latency`` bound would
drop the insertion delay from it. The west bus inputs take the slews of
``fuxin_sd_CORNER.bus_slew.txt``, the east bus outputs its loads, and every
other output 4 fF. The loads are set before the flat form reads its
parasitics.

Each bus bit of the link is compared through the downstream bus_in pin, for
each capture clock. Each other port is compared by its own slack, which is
that of its worst path in any clock. An input that reaches no endpoint (such
as cfg_wdata[31:16]) has no path in either form. The ports fall into the
groups listed below.

================ ===========================================================
Group            Paths
================ ===========================================================
Bus link         Upstream bus_out register to downstream bus_in register
Bus in, west     bus_in ports of the upstream instance
Bus out, east    bus_out ports of the downstream instance
LLR stream       llr_* ports of both instances
AXI4-Lite        cfg_* ports of both instances
Scan             scan_en, scan_in and scan_out of both instances
Resets           rst_core_n and rst_cfg_n of both instances (setup only)
================ ===========================================================

For every path, check and corner, the slack of the model form must lie within
5 ps of the slack of the flat form. The check fails on a larger difference, on
a path that exists in one form only, on a group without a path, on a missing
file and on a value that it cannot read. Its tables and reports are written to
``build/views/pair/CORNER/``.

The fault run adds 10 ps to the SS clock-to-output arcs of bus_out_data[37] in
both models and compares them with the flat timing of the last pair run. It
must fail setup and hold at that bit.

5 Results of run r25
====================

The check was run on the views of run r25. The worst difference
of model slack less flat slack in each group is listed in the following
table, in ps (the check's own group table; the scan group holds scan_en,
scan_in and scan_out).

=============== =============== =============== ===============
Group           SS setup, hold  TT setup, hold  FF setup, hold
=============== =============== =============== ===============
Bus link        +2.34, -1.57    +2.52, -1.84    +2.68, -2.04
Bus in, west    0.00, 0.00      0.00, 0.00      0.00, 0.00
Bus out, east   +2.33, -2.08    +2.51, -2.25    +2.67, -2.38
LLR stream      +2.24, -1.01    +1.91, -0.94    +1.54, -1.04
Resets          0.00, none      0.00, none      0.00, none
AXI4-Lite       +1.29, +0.58    +1.06, +0.25    +0.86, -0.40
Scan            +0.68, +0.09    +0.56, -0.12    +0.50, -0.18
=============== =============== =============== ===============

Every port path agrees within 5 ps at every corner, and the check passes::

    abutted pair ok: every port path agrees within 5.0 ps

On the release run r19 the worst difference was 2.34 ps (LLR stream setup
at SS). Earlier runs failed elsewhere. The r12 views held one delay per arc, taken
from the late analysis, and differed by up to 25.80 ps in hold on the bus
link; with the early and late models, r12's final database still differed
by up to 10.33 ps on scan_out, and r14's by 25.12 ps, because the scan_out
buffers stood beside the chains' last registers, far from the pins. The
flow now puts them at their pins, and on r16 scan_out agreed within 0.7 ps.
On r16 the hold checks of cfg_araddr[0] to [11] still differed by 5.19 ps at
TT, because the models' hold checks were read back from the SDF at their
late-slew values (run r17); the views now leave hold checks out of the SDF.
