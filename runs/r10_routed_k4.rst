======================================================================
Run r10: detailed routing, fill and GDS of the r09 database
======================================================================

The globally routed database of run r09 was taken through detailed routing
(14 threads, at most 40 passes, at most two antenna reroutes), filler cells,
the flow's final report and the GDS merge. Detailed routing took 96 minutes
with a peak of 31.8 GB, and the final stages 20 minutes.

.. image:: r10_routed_k4.png
   :width: 320

Detailed routing
----------------

The violation count fell quickly and then held at one::

    [INFO DRT-0199]   Number of violations = 61418.
    [INFO DRT-0199]   Number of violations = 7835.
    [INFO DRT-0199]   Number of violations = 5278.
    [INFO DRT-0199]   Number of violations = 160.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 1.
    Total wire length = 1171795 um.
    Total number of vias = 2297611.

The one violation left is an M4 spacing error where the two RE-buffer SRAMs
abut, between a pin of the lower macro and the obstruction of the upper one::

    violation type: Metal Spacing
        srcs: inst:u_re_buffer/u_high/u_ram net:u_re_buffer/low_data\[0\]
        bbox = (18.8560, 100.7760) - (18.8800, 100.8240) on Layer M4

The lower macro's top edge and the upper macro's bottom edge are both at
y = 100.824 um, so the pins at the top of the lower macro have no room for a
wire beside the upper macro. The floorplan needs a gap of a few tracks
between the two macros. That change reruns every stage from the floorplan
and has not been made.

Antenna checking after routing found no net or pin violation. M3 carries the
most wire (563,757 um), and M6 and M7 carry 39,517 and 6,964 um.

Flow's final report
-------------------

The flow's static IR analysis, which assumes a default switching activity and
feeds the grid over all its top straps, gave 0.508 W at SS and a worst drop
of 5.53% on VDD and 5.33% on VSS, against the specification's 1% block
share::

    Net              : VDD
    Total power      : 5.08e-01 W
    Worstcase IR drop: 3.48e-02 V
    Percentage drop  : 5.53 %

That power is about 7 W per square millimetre of core, far above a handset
block's, so the default activity overstates it. Sign-off computes power from
the bench workload.

Sign-off checks
---------------

The checks of ``signoff run`` were started on the final database in groups,
each with its own output folder. Those that had ended when this record was
written are listed below.

==============  ==========================  =================================================
Check           Result                      Note
==============  ==========================  =================================================
placement       pass                        every instance legal, taps on every row
antenna         pass                        the kit has no antenna rules
grid            pass                        every supply pin on its net, each net in one piece
macros          pass                        inside the die, no overlap, pins agree
power           pass                        activity from the bench workload without delays;
                                            SRAM power from the macro limits only
lvs             pass                        no ASAP7 deck: metal and vias traced to the
                                            cell pins, SRAMs as LEF black boxes
structure       pass                        37 listed constant outputs, 20 listed unread
                                            inputs
equiv           pass                        compared with scan_en = 0, scan outputs left out
crossings       pass after a fix            the shift-mode reset entry matched nothing and
                                            was removed
gatesim         pass                        all ten runs on the synthesized and the final
                                            netlist, from three random starts and all ones
size            fail                        200,060 cells without buffers and ties, bar
                                            150,000
drc             fail                        one V1.S.2 corner-to-corner spacing error at
                                            (157.09, 111.61) um, in the 146 of 726 die
                                            windows that the deck ran on; 63,763 markers in
                                            rules that stock blocks also break
==============  ==========================  =================================================

In the func mode, read from the flow's SDC with scan_en free, the worst
setup slack at SS was -220.6 ps, on scan_en into the test enables of the
clock-gate copies, and hold was -36.5 ps at SS from scan_in[0] into the
first register of chain 0 and -10.0 ps at FF on scan shift paths::

    -0.2206 Startpoint: scan_en (input port clocked by clk_core) | Endpoint: u_whiten/u_sequence_gate/u_icg
    -0.0365 Startpoint: scan_in[0] (input port clocked by clk_core) | Endpoint: u_reset_cfg/stage1$_DFF_P_
    -0.0100 Startpoint: u_matrix_unit/g_engine[0].u_engine/cdiag[2][22]$_DFF_P_ | Endpoint: u_cov_accum/cov_matrix[93]$_DFF_P_

In functional operation scan_en is 0, so the sign-off func mode now sets
that case before it reads the flow's SDC, and the shift mode times the scan
paths at 5 ns. The hold misses on the shift paths remain for the shift mode
and need an ECO round on the routed database, which has not been made. The
RTL match, the frozen check, IR drop and the timing with the new func mode had
not ended when this record was written.

Clock trees after routing
-------------------------

``scripts/check_clocks.tcl`` on the final database with the extracted SS
parasitics written by ``make views``::

    clk_core insertion       FAIL max 368.8 ps, min 309.2, mean 335.5 (28074 sinks, 8 SRAMs, limit 350)
    clk_core skew            ok   59.6 ps between late arrivals (limit 80), 103.7 from the earliest early arrival
    clk_cfg insertion        FAIL max 366.0 ps, min 359.4, mean 362.7 (107 sinks, 0 SRAMs, limit 350)
    clk_cfg skew             ok   6.7 ps between late arrivals (limit 80), 55.3 from the earliest early arrival
    clk_cfg to clk_core      ok   mean insertion differs by +27.2 ps (limit 30)

The routed wires are faster than the M5 estimate of run r09 (396.8 ps), and
clk_core misses the limit by 18.8 ps. The clk_cfg delay chosen before routing
now leaves clk_cfg 27.2 ps late, inside its 30 ps.

Power, IR drop and views
------------------------

Sign-off's power check took its activity from the bench workload and gave
78.9 mW. Its static IR drop was 0.45% on VDD and 0.60% on VSS, inside the 1%
block share, with the supplies fed at the 20 M7 pin shapes of each net.
``make views`` wrote the GDS, the abstract LEF, the netlist, the SDC files,
the pin order, and Liberty and SPEF at SS, TT and FF from the final database,
each corner in a session of its own (SS 19 minutes, TT 13, FF 11).

Abutted pair
------------

``make -f scripts/views.mk abutted-pair`` on the views of the final database
timed two abutted instances from the Liberty models and flat from the
netlists with the extracted parasitics. The worst differences per corner
(model slack minus flat slack, ps)::

    ss     setup  bus_tag[3]            607.04    610.06     -3.02  worst
    ss     hold   bus_data[35]          402.80    377.50     25.30  worst
    tt     hold   bus_data[61]          304.96    286.34     18.61  worst
    ff     hold   bus_data[61]          236.26    221.13     15.14  worst
    abutted pair FAIL: 423 bus checks differ by more than 5.0 ps or lack a path

Setup agrees within 5 ps at every corner, and hold misses on every bit at
every corner, for the reason given in run r08. The flat hold slack across the
boundary is at least 221 ps, so the miss is in the model's accuracy and not
in the pair's timing.

Timing of the final database
----------------------------

With the func mode holding scan_en at 0, sign-off's timing (its own
extraction, 5% derates) gave the worst slacks below. 29 of its 36 items
passed. At SS, 187 of 58,197 endpoints miss setup, by 1.62 ns in all, and
hold misses on 1 endpoint at SS, 2 at TT and 6 at FF.

======  ======  ==========  ==========
Mode    Corner  Setup, ps   Hold, ps
======  ======  ==========  ==========
func    SS      -44.3       -36.5
func    TT      +97.0       -20.0
func    FF      met         -10.0
shift   SS      +3,419.7    -36.5
shift   TT      +3,584.8    -20.0
shift   FF      +3,670.9    -10.0
======  ======  ==========  ==========

The worst setup paths are in the search levels and the matrix engine's
square root, 32 to 44 ps short at SS after routing::

    -44.3 u_level3/g_search.g_own.u_children/r_1[6]$_DFF_P_ -> .../multiple_2[1][36]$_DFF_P_
    -39.9 u_level2/g_search.g_shared.u_children/span_3[13]$_DFF_P_ -> .../magnitude_4[0][3]$_DFF_P_
    -35.2 u_matrix_unit/g_engine[1].u_engine/low_re[18]$_DFF_P_ -> .../u_rsqrt/trial[0][48]$_DFFE_PP_

The worst hold path runs from scan_in[0] into the scan input of the first
register of chain 0 (u_reset_cfg/stage1), whose clock arrives later than the
mean that the port's budget counts from. The scan input's hold check in the
cell library does not depend on the scan enable, so the func mode shows it
too. The other hold misses are scan shift paths between neighbouring
registers, up to 10 ps at FF. Both need the ECO round that has not been made.

Electrical limits
-----------------

The electrical check found 1,940 pins over the slew limit at SS, nearly all
the test enables of the clock-gate copies, worst 1.292 ns against 0.32 ns.
The tree hook joins every copy's test enable to scan_en and its enable to the
original gate's enable net, and no repair of slew follows, so scan_en drives
about 1,300 gate pins through the buffer tree built for the original 99.
Seven outputs in the matrix engine exceed their capacitance limit (worst
73.5 fF against 46.08 fF). The tree hook needs a slew and capacitance repair
of the enable nets after it copies the gates.
