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

``scripts/check_floorplan.tcl`` passed every item on the placed database, with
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
