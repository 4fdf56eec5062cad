======================================================================
Run r11: the whole flow again, with the fixes that run r10 called for
======================================================================

The flow was run from synthesis to GDS on a new machine, from the frozen RTL,
with each stage after synthesis at 14 threads. It carries five fixes for the
misses of run r10, none of which needs new RTL.

=======================================  =================================================
Change                                   Miss of run r10 that it answers
=======================================  =================================================
RE-buffer SRAMs 1.08 um apart            one M4 spacing error where the two abutted
``repair_design`` after the tree hook    1,940 test-enable pins over the slew limit
Setup repaired to a 20 ps margin         44 ps lost from the tree stage to sign-off at SS
Port-fed endpoints held to 15 ps         -36.5 ps of hold at SS on scan_in[0]
Clock nets above the leaves on M6, M7    368.8 ps of insertion against 350
=======================================  =================================================

Synthesis gave the same netlist as run r06 (217,116 standard cells and eight
SRAMs). The stages took 18 minutes (synthesis), 45 (floorplan to the placed
repair), 51 (clock tree and repair), 28 (global routing with its hold hook),
100 (detailed routing) and 17 (fill, the flow's report and the GDS merge).

.. image:: r11_routed_k4.png
   :width: 320

Placement
---------

The 20 ps setup margin also reached the floorplan stage's repair, which the
flow runs with the same variable. Detailed placement ended at -47.8 ps (r06:
-67.6 ps), and the placed repair step closed it::

    [INFO RSZ-0094] Found 70 endpoints with setup violations.
        0* | ... |  -47.847 | ... u_cov_accum/slice_product\[0\]\[58\]$_DFF_P
     final | ... |    0.153 | ...
    [INFO RSZ-0032] Inserted 102 hold buffers.

``scripts/report_placed.tcl`` (SS, ideal clocks, the project's SDC) read
the placed database at -2.8 ps, TNS -8.8 ps, with 4 of 85,424 endpoints
failing, against -2.9 ps in run r06. ``scripts/check_floorplan.tcl`` passed
every item on the placed database, with
the RE buffer at 57.720 to 99.720 um and 100.824 to 142.824 um (1.104 um
apart).

Clock tree and repair
---------------------

The tree hook built 1,233 leaf drivers (1,037 of them clock-gate copies) and a
trunk of three buffers over 242.1 um. The new design repair fixed the copies'
nets before the timing repair::

    [INFO RSZ-0034] Found 66 slew violations.
    [INFO RSZ-0036] Found 5 capacitance violations.
    [INFO RSZ-0038] Inserted 197 buffers in 66 nets.

Setup repair to the 20 ps margin ended at +16.7 ps, with 13 endpoints inside
the margin. Hold repair took 36 minutes and stopped at 12,157 buffers with
-23.4 ps left (RSZ-0064), against 24,791 buffers in run r09::

    [INFO RSZ-0046] Found 25220 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12157 hold buffers.
    worst slack max 16.73
    worst slack min -23.41

``scripts/check_clocks.tcl`` on this database (placement parasitics, every
clock wire estimated as M5)::

    clk_core insertion       FAIL max 406.2 ps, min 345.0, mean 372.8 (28074 sinks, 8 SRAMs, limit 350)
    clk_core skew            ok   61.1 ps between late arrivals (limit 80), 106.1 from the earliest early arrival
    clk_cfg to clk_core      ok   mean insertion differs by -1.8 ps (limit 30)

The estimate does not know that the upper nets will lie on M6 and M7.

Global routing
--------------

The routing hook took the endpoints that the tree's hold repair had left::

    Hold round 0: 977 endpoints below target
    Hold round 1: 128 endpoints below target
    Hold: 2159 delay buffers on port-fed endpoints
    worst slack min 0.04
    worst slack max -18.41

Hold is met at the estimate, and setup fell from +16.7 to -18.4 ps, because
a buffer in front of a pin delays its long paths too. Global routing found no
overflow. M6 and M7 now carry the upper clock nets (demand 74,205 and 20,246,
against 69,215 and 12,208 in run r09)::

    M2             1520036        557905           36.70%             0 /  0 /  0
    M3             2131377        963715           45.22%             0 /  0 /  0
    M6             1163683         74205            6.38%             0 /  0 /  0
    M7             1174340         20246            1.72%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1555415 um

Detailed routing
----------------

Detailed routing ended with no violation after eight passes, in 100 minutes
at 14 threads with a peak of 32.6 GB::

    [INFO DRT-0199]   Number of violations = 62271.
    [INFO DRT-0199]   Number of violations = 7782.
    [INFO DRT-0199]   Number of violations = 5430.
    [INFO DRT-0199]   Number of violations = 175.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1176016 um.
    Total number of vias = 2309124.

The antenna check after routing found no net or pin violation. M6 and M7 carry
41,815 and 10,882 um of wire (39,517 and 6,964 um in run r10).

Clock trees after routing
-------------------------

``scripts/check_clocks.tcl`` on the final database with sign-off's extracted
SS parasitics::

    clk_core insertion       ok   max 344.6 ps, min 292.8, mean 314.0 (28074 sinks, 8 SRAMs, limit 350)
    clk_core skew            ok   51.8 ps between late arrivals (limit 80), 94.0 from the earliest early arrival
    clk_cfg insertion        FAIL max 366.2 ps, min 359.6, mean 362.9 (107 sinks, 0 SRAMs, limit 350)
    clk_cfg skew             ok   6.7 ps between late arrivals (limit 80), 55.0 from the earliest early arrival
    clk_cfg to clk_core      FAIL mean insertion differs by +48.9 ps (limit 30)

With the upper nets on M6 and M7, clk_core meets its insertion limit (344.6
ps, from 368.8 in run r10) and its skew limit. clk_cfg now misses both of its
limits, because of how its delay was chosen. The hook adds buffers at the
clk_cfg pin until the two mean arrivals agree at the placement estimate, which
counts every clock wire as M5. Routed, clk_core's mean arrival came out 58.8
ps below that estimate (372.8 to 314.0 ps), while clk_cfg, whose delay is
nearly all in its 19 pin buffers, kept its own. The balance must be made with
the upper clk_core nets estimated as M6, which at about 25 ps a buffer means
one or two delay buffers fewer. Neither has been tried.

Sign-off checks
---------------

The checks of ``signoff run`` were run on the final database in three groups
at once, each with its own output folder (``--only timing``, ``--only
layout,decks`` and ``--only size,equiv,structure,crossings,gatesim``). The
RTL match was not run on this database, and no whole run was made. The
clocks, sdc, constrained and exceptions checks had not ended when this
record was written.

==============  ==========================  =================================================
Check           Result                      Note
==============  ==========================  =================================================
placement       pass
lvs             pass                        metal and vias traced to the cell pins, SRAMs as
                                            LEF black boxes
grid            pass
power           pass                        activity from the bench workload without delays
macros          pass
antenna         N/A                         the kit has no antenna rules
structure       pass
equiv           pass                        final netlist against the synthesized one
crossings       pass
gatesim         pass                        20 of 20: all ten runs on both netlists
size            fail                        200,060 cells without buffers and ties, bar
                                            150,000
ir              pass                        0.64% on VDD, 0.55% on VSS at 78.5 mW
routing         pass                        the technology LEF's rules, no open or short
drc             pass                        in the 146 of 726 die windows that the deck
                                            ran on; 63,433 markers in 16 rules that stock
                                            blocks also break are not judged
==============  ==========================  =================================================

Timing, read from the check's own reports (worst slack and the count of
failing endpoints of 58,554 setup and 58,552 hold checks):

==========  =======  ==============================  ==============================
Mode        Corner   Setup                           Hold
==========  =======  ==============================  ==============================
func        SS       -29.4 ps, 143, TNS -1.04 ns     -52.4 ps, 1
func        TT       +86.5 ps                        -35.6 ps, 2
func        FF       +130.8 ps                       -23.3 ps, 11, TNS -89 ps
shift       SS       met                             -52.4 ps, 1
shift       TT       met                             -35.6 ps, 2
shift       FF       met                             -23.3 ps, 11, TNS -89 ps
==========  =======  ==============================  ==============================

The setup misses are in one matrix engine, where a single register
(``low_im[18]``) feeds the triangular-solve registers ``tri_im`` of every
row::

    max -0.029399 u_matrix_unit/g_engine[0].u_engine/tri_im[4][2]$_DFFE_PP_/D u_matrix_unit/g_engine[0].u_engine/low_im[18]$_DFF_P_/QN
    max -0.025430 u_matrix_unit/g_engine[0].u_engine/tri_im[0][2]$_DFFE_PP_/D u_matrix_unit/g_engine[0].u_engine/low_im[18]$_DFF_P_/QN

The worst hold miss is the one that run r10 had, scan_in[0] into the first
register of the clk_cfg chain, now worse because clk_cfg arrives 48.9 ps
after clk_core. The other hold misses are scan inputs of cov_matrix and
matrix-engine registers at FF, up to -14.9 ps::

    min -0.052377 u_reset_cfg/stage1$_DFF_P_/SI scan_in[0]
    min -0.014942 u_cov_accum/cov_matrix[252]$_DFF_P_/SI u_cov_accum/cov_matrix[102]$_DFF_P_/QN

Slew is over the limit on 116 pins at SS (1,940 in run r10), and no pin is
over its capacitance limit (7 in run r10). The worst are test enables of the
clock-gate copies of one whitening gate, on a net where a BUFx10 drives 83
pins, and 56 inputs in the LLR unit behind a BUFx10 with 106 loads. The
design repair after the tree passed them at the placement estimate::

    u_whiten/u_operand_gate/u_icg_clone1/SE    0.320000    0.541373   -0.221373 (VIOLATED)

The electrical check also fails on port buffers. 68 ports meet logic with no
buffer between, and on 63 scan_out ports the scan stitch joins the last
register of the chain straight to the port::

    fail port_buffers: 68 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], scan_out[12], scan_out[13], scan_out[14] and 63 more

Own checks
----------

On the final database: ``scripts/check_vt.tcl`` (SLVT 1.27%, 3,043 cells),
``scripts/check_pins.tcl`` (141 of 141 pairs) and ``scripts/scan_shift.sh``
(80 chains, 28,173 flops, longest 356) pass. ``scripts/reset_xcheck.sh``
passes on the synthesized netlist. ``scripts/check_clocks.tcl`` fails on
clk_cfg, as given above.

``make views`` wrote every view from the final database (each corner's
Liberty in a session of its own, 8.5 to 10 minutes), and ``make -f
scripts/views.mk abutted-pair`` timed the pair. It fails on hold as in runs
r08 and r10 (model slack minus flat slack, ps)::

    ss     setup  bus_tag[3]            584.02    586.99     -2.97  worst
    ss     hold   bus_data[126]         404.44    379.78     24.66  worst
    tt     hold   bus_data[50]          271.89    253.46     18.43  worst
    ff     hold   bus_data[50]          208.17    193.32     14.85  worst
    abutted pair FAIL: 423 bus checks differ by more than 5.0 ps or lack a path

Next
----

- Balance clk_cfg against clk_core with the upper clock nets estimated as
  M6 (one or two delay buffers fewer). That also removes most of the
  scan_in[0] hold miss.
- Give the design repair after the tree a slew margin, so that the nets of
  over 80 loads are split before routing.
- Keep the routing hook's delay buffers off endpoints with little setup
  slack. It took setup from +16.7 to -18.4 ps at the estimate.
- Put a port buffer on each scan_out port in the scan stitch.
- Rerun synthesis with ``flow/synth_names.tcl`` (committed after this run),
  so that the RTL match can pass.
