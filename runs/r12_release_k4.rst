======================================================================
Run r12: the release run, ``make signoff`` from a clean checkout
======================================================================

Run r12 is ``make signoff SIGNOFF_FLAGS="-j 12 --record"`` in a fresh clone
of the repository, with an empty ``build/``. It rebuilds every stage from
synthesis, writes the views, runs the whole sign-off and then the own checks
and the abutted pair. It is the first run with ``flow/synth_names.tcl`` in
synthesis, and it carries the fixes below for the misses of run r11, none of
which needs new RTL.

Diagnosis on run r11's databases
--------------------------------

Before the run, the causes of r11's misses were measured on r11's own
databases (scratch sessions, not part of the flow).

**clk_cfg late by 48.9 ps.** ``scripts/check_clocks.tcl`` on r11's tree
database, with every clock wire estimated once as M5 (as the tree stage did)
and once as M6::

    M5  clk_core insertion  max 406.2 ps, min 345.0, mean 372.8
        clk_cfg insertion   max 373.6 ps, min 368.6, mean 371.0
    M6  clk_core insertion  max 378.3 ps, min 319.5, mean 343.2
        clk_cfg insertion   max 373.1 ps, min 368.5, mean 370.8

After routing and extraction r11 had clk_core's mean at 314.0 ps and
clk_cfg's at 362.9 ps. The M6 estimate is the nearer (29.2 ps and 7.9 ps
high), and the two errors differ by 21.3 ps: clk_core's long tree is
overstated more than clk_cfg's short one. The tree stage now estimates clock
wires as M6 and balances clk_cfg to arrive 21.3 ps before clk_core in the
estimate, so that the routed means should agree within half a delay buffer.
A trial of the changed ``flow/cts_post.tcl`` on r11's tree database (which
already holds 19 delay buffers) added none and read clk_cfg 27.6 ps after
clk_core.

**Setup lost before global routing.** The hook before global routing runs in
a new session, where the platform estimates clock wires at 51 ohm/um. The
same hold query on r11's tree database gave, with the tree stage's estimate
and with the platform's::

    M5 estimate    worst hold -23.41 ps, worst setup +16.73 ps, 165 hold misses (88 port-fed)
    51 ohm/um      worst hold -87.22 ps, worst setup  +0.27 ps, 843 hold misses (107 port-fed)

The worst misses of the second view are clk_cfg registers launching into
clk_core ones (``u_cfg_regs`` into ``u_bus_tap/loading_setting``), whose
clocks the inflated estimate pulls apart. The hook then buffered 977
endpoints in its first round. None of the 165 misses of the tree stage's view
had less than 30 ps of setup slack. The hook now estimates clock wires as M6,
holds port-fed endpoints to 25 ps, and gives any other endpoint only as many
buffers as its setup slack allows (25 ps a buffer, 10 ps left over). A trial
of the changed hook on r11's tree database, at both corners::

    Hold round 0: 162 endpoints below target, 0 held back by setup, 162 to buffer
    Hold round 1: 0 endpoints below target, 0 held back by setup, 0 to buffer
    Hold: 436 delay buffers; 0 endpoint rounds held back by setup slack
    worst slack min 0.00
    worst slack max 17.25

against 2,159 buffers and a worst setup slack of -18.41 ps in r11.

**Slew on two nets of over 80 loads.** The net of the test enables of
``u_whiten/u_operand_gate``'s clock-gate copies had 83 loads on one BUFx10
on r11's tree database, and the design repair after the tree had passed it.
Counted there, 1,537 signal nets had 32 or more loads, 476 had 50 or more,
169 more than 64, 33 at least 80 and 4 at least 100. The tree stage now sets
a fanout limit of 64 before its design repair (the limit is the flow's own;
the sign-off constraints set none). The trial split 156 nets::

    [INFO RSZ-0035] Found 156 fanout violations.
    [INFO RSZ-0039] Resized 162 instances.
    [INFO RSZ-0038] Inserted 269 buffers in 156 nets.

**Scan outputs without port buffers.** Each chain's last register drives its
functional loads and the scan output on one net. The stitch now puts a
BUFx4f beside that register to drive the port; on r11's floorplan database
the changed stitch buffered all 80 scan outputs.

Synthesis and placement
-----------------------

The run started at 20:29:51. Synthesis took 16 minutes and gave 218,136
standard cells and eight SRAMs (r11: 217,116). The stitch made 80 chains of
28,172 scan flops. Floorplan to the placed repair took 43 minutes. Detailed
placement ended at -54.0 ps, and the placed repair closed it::

    [INFO RSZ-0094] Found 144 endpoints with setup violations.
        0* | ... |  -53.997 | ... u_level4/g_search.g_own.u_children/...
     final | ... |    1.320 | ...
    [INFO RSZ-0032] Inserted 65 hold buffers.

Clock tree and repair
---------------------

The tree hook built 1,347 leaf drivers (1,151 of them clock-gate copies) and
put 16 delay buffers at the clk_cfg pin (r11: 19)::

    CTS: clk_core root at 114.0 135.4, trunk of 3 buffers over 245.1 um
    CTS: clk_cfg root at 27.8 6.0, trunk of 1 buffers over 28.5 um
    CTS: 16 delay buffers on clk_cfg; its estimated mean arrival is -24.2 ps after clk_core's

The design repair with the fanout limit::

    [INFO RSZ-0034] Found 79 slew violations.
    [INFO RSZ-0035] Found 174 fanout violations.
    [INFO RSZ-0036] Found 5 capacitance violations.
    [INFO RSZ-0038] Inserted 593 buffers in 240 nets.

Setup repair reached its full 20 ps margin (r11: +16.7 ps). Hold repair
inserted twice as many buffers as in r11 for the same area (+4.4% against
+4.5%), and stopped with -28.7 ps left on one scan input::

    [INFO RSZ-0046] Found 25105 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 24599 hold buffers.
    worst slack max 19.51
    worst slack min -28.72

The stage took 52 minutes.

Global routing
--------------

The hook before global routing, now with the M6 clock estimate and the setup
bound::

    Hold round 0: 244 endpoints below target, 0 held back by setup, 244 to buffer
    Hold round 1: 46 endpoints below target, 0 held back by setup, 46 to buffer
    Hold round 2: 29 endpoints below target, 0 held back by setup, 29 to buffer
    Hold round 3: 12 endpoints below target, 0 held back by setup, 12 to buffer
    Hold: 746 delay buffers; 0 endpoint rounds held back by setup slack
    worst slack min 0.26
    worst slack max 19.51

Setup kept its +19.5 ps (r11 fell from +16.7 ps to -18.4 ps here).

Global routing had no overflow (1,561,112 um on M2 to M7, 239,106 nets;
M2 37.7%, M3 45.1% used). The stage took 32 minutes with the hook.

Detailed routing
----------------

Detailed routing took 84 minutes (peak 32.5 GB) and ended with no violation
and no antenna violation::

    [INFO DRT-0199]   Number of violations = 64233.
    [INFO DRT-0199]   Number of violations = 8775.
    [INFO DRT-0199]   Number of violations = 6066.
    [INFO DRT-0199]   Number of violations = 241.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The routed wire is 1,181,174 um.

Fill, the flow's report and the GDS merge took 14 minutes: the GDS was
written at 00:32:43, four hours and three minutes after the start.

.. image:: r12_routed_k4.png
   :width: 320

Own checks on the final database
--------------------------------

Run by hand on the final database while the make wrote the views (the make
runs them again after the sign-off). ``scripts/check_clocks.tcl`` with the
views' extracted SS parasitics::

    clk_core insertion       ok   max 339.5 ps, min 289.1, mean 310.8 (28073 sinks, 8 SRAMs, limit 350)
    clk_core skew            ok   50.4 ps between late arrivals (limit 80), 92.0 from the earliest early arrival
    clk_cfg insertion        ok   max 322.7 ps, min 315.3, mean 318.5 (107 sinks, 0 SRAMs, limit 350)
    clk_cfg skew             ok   7.4 ps between late arrivals (limit 80), 50.5 from the earliest early arrival
    clk_cfg to clk_core      ok   mean insertion differs by +7.7 ps (limit 30)
    check_clocks: PASS

clk_cfg now arrives 7.7 ps after clk_core (r11: 48.9 ps); the calibration
had predicted 2.9 ps before it. ``scripts/check_vt.tcl``::

    standard cells            237986 (left out: tapcell 8610, macro 8, decap 130863, filler 138967)
    slvt cells                2416
    slvt share           ok   1.02% (limit 32%)

``scripts/check_pins.tcl``: 141 of 141 west and east bus pin pairs equal in
offset, layer and shape (PASS).

``scripts/scan_shift.sh`` on the final database (the scan outputs now pass
through their port buffers)::

    chain  0  ok   356 flops, parity 0, first known at edge 356, 65 of 65 bits right
    chain  1  ok   107 flops, parity 1, first known at edge 107, 314 of 314 bits right
    ...
    scan_shift: PASS (80 chains, 28172 flops, longest 356)

``scripts/reset_xcheck.sh`` on r12's synthesized netlist: no control output
unknown after power-up, the core reset or the cfg reset (PASS).

``scripts/abutted_pair.sh`` on the views of r12 (each corner's flat timing
took 408 to 503 s)::

    ss     setup  bus_tag[0]            629.93    633.86     -3.93  worst
    tt     setup  bus_tag[0]            726.66    729.32     -2.66  worst
    ff     setup  bus_tag[0]            783.29    785.26     -1.96  worst
    ss     hold   bus_data[77]          386.94    361.14     25.80  worst
    tt     hold   bus_data[72]          275.88    257.06     18.83  worst
    ff     hold   bus_data[73]          214.28    199.05     15.23  worst
    abutted pair FAIL: 423 bus checks differ by more than 5.0 ps or lack a path

As in r10 and r11, the Liberty pair's hold is 15 to 26 ps more optimistic
than flat timing, and setup agrees; the flat hold slack between the two
instances is at least 134.8 ps.

Sign-off
--------

``signoff run signoff/fuxin_sd.toml -j 12 --record`` started at about 00:53,
after the views (abstract 28 s; SS 376 s, TT 397 s, FF 403 s, each corner in
a session of its own). Results as they came in::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 89 s
            fail cells: 2.0075e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    PASS  design       14 of 14 items passed, 106 s
    PASS  bench        14 of 14 items passed, 107 s
    PASS  structure    7 of 7 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 257 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  mutants      2 of 2 items passed, 541 s
    PASS  gatesim      20 of 20 items passed, 729 s
    PASS  crossings    3 of 3 items passed, 1807 s
    FAIL  rtl          7 of 8 items passed, 1897 s
            fail pending/*: nothing fails under the pending row fuxin_sd:rtl: remove the row
            note: not a full proof: 30 of 87961 compare points rest on 20000 random cycles

    FAIL  drc          3 of 4 items passed, 2553 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (84.35, 46.07) in fuxin_sd; stock blocks have none
            note: the deck ran on 146 of the die's 726 windows; --seed draws others
            note: 63617 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  grid         7 of 7 items passed, 2559 s
    PASS  lvs          7 of 7 items passed, 2718 s
    PASS  placement    4 of 4 items passed, 2893 s
    PASS  macros       11 of 11 items passed, 3426 s

    OPEN  electrical   7 of 13 items passed, 4625 s
            fail slew/func/SS: 1987 pins over; worst u_matrix_unit/g_engine[1].u_engine/u_pipe_gate/u_icg/SE 0.5395 ns (at most 0.32)
            fail slew/func/TT: 124 pins over; worst u_matrix_unit/g_engine[1].u_engine/u_pipe_gate/u_icg/SE 0.4789 ns (at most 0.32)
            fail slew/func/FF: 120 pins over; worst u_whiten/u_sequence_gate/u_icg_clone5/SE 0.464 ns (at most 0.32)
            (the same three in the shift mode)
    PASS  parasitics   3 of 3 items passed, 4631 s
    OPEN  slack        31 of 36 items passed, 4640 s
            fail setup/func/SS: -0.035692 ns (at least 0), u_matrix_unit/g_engine[1].u_engine/term[0]$_SDFFE_PP0P_/QN to u_matrix_unit/g_engine[1].u_engine/factor_b[0][2]$_DFF_P_/D; 63 of 58295 endpoints miss, by 0.7165 ns in all
            fail hold/func/TT: -0.002341 ns (at least 0), u_level1/g_slot[0].r11[15]$_DFF_P_/QN to u_matrix_unit/g_engine[1].u_engine/partial_carry[25]$_DFF_P_/SI; 2 of 58293 endpoints miss, by 0.002504 ns in all
            fail hold/func/FF: -0.015714 ns (at least 0), (same path); 48 of 58293 endpoints miss, by 0.1951 ns in all
            (hold the same in the shift mode)
    PASS  corners      11 of 11 items passed, 4642 s
    PASS  power        4 of 4 items passed, 4879 s

    PASS  exceptions   3 of 3 items passed, 7572 s
    PASS  constrained  19 of 19 items passed, 7573 s
    FAIL  clocks       16 of 17 items passed, 7574 s
            fail pending/*: nothing fails under the pending row fuxin_sd:clocks: remove the row
    PASS  sdc          21 of 21 items passed, 7574 s
    PASS  ir           2 of 2 items passed, 8324 s
            note: static, with ideal supplies: VSS over its 20 pin shapes on M7; VDD over its 20 pin shapes on M7

The IR check's own reports give 0.98% of drop on VDD (6.83 mV) and 1.00% on
VSS (6.98 mV), against 0.64% and 0.55% in r11; VSS stands at its limit.
r12 has about 12,400 more hold buffers than r11; whether they or the power
figure cause the rise was not measured.

The RTL match passes with ``flow/synth_names.tcl``; its only failure is the
pending row written for r11, which was then removed. The clocks check passes
in the same way (its row was written for r11, whose run had not reached it),
and its row is removed too.

**Electrical.** The port-buffer item passes (r11: 68 ports without one), and
no pin is over its capacitance limit. The slew misses grew from 116 to 1,987
pins at SS. The worst net, the test enables of
``u_matrix_unit/g_engine[1].u_engine/u_pipe_gate``'s copies, holds 64 loads
on a BUFx4: the fanout limit split the nets, and the design repair sized the
new drivers to the placement estimate, which these long nets of clock-gate
copies spread over a whole engine exceed once routed. The limit of 64 does
not answer the cause; a slew margin on these nets, or a smaller fanout
limit for test-enable nets, is the next step.

**Slack.** Hold at SS now passes in both modes (r11: -52.4 ps on scan_in[0]
into the clk_cfg chain). Setup at SS is -35.7 ps on 63 endpoints (r11:
-29.4 ps on 143). The worst path runs from ``term[0]`` of matrix engine 1
through two long nets (a BUFx10 with 24 loads, then an OR3x1 whose arc takes
136 ps with its wire) into ``factor_b[0][2]``. At FF, 48 scan shift paths miss
hold by up to 15.7 ps; in the worst, ``u_level1/g_slot[0].r11[15]`` feeds an
SI pin in matrix engine 1 through one BUFx2 hold buffer, and the capture clock
arrives 56 ps after the launch clock (a different branch, and 14.7 ps of
leaf wire to the capturing flop).

The DRC marker lies on the west end of the clock-gate copy
``u_re_buffer/u_queue_gate/u_icg_clone11`` (ICGx8DC, 84.078 to 86.670 um,
45.900 to 46.170 um), between it and the scan flop
``u_re_buffer/run_count[10][6]`` below-left of it: two V1 cuts whose corners
stand closer than 23 nm. The router reported no violation there; its rule
set does not hold this end-cap rule. r11 had no marker in its sampled
windows. No ECO round exists to reroute the net, so it is listed in
``signoff/pending``.

The routing check passed after 10,028 s, and the run ended at 03:40 (2 h
47 min)::

    PASS  routing      6 of 6 items passed, 10028 s
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row fuxin_sd:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=2.1814e+05 ... power_mw=79.171 period_ns=1 setup_slack_ns=-0.035692 hold_slack_ns=-0.015714 ...
    SIGNOFF FAIL fuxin_sd (not signed off): 22 passed; failed: rtl, drc, clocks, record; open: size, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` is the file that run wrote. The rtl, clocks and record
rows of ``signoff/pending`` are removed, since their checks pass; the make's
own checks were still running after it when this record was written (the
same scripts had passed by hand, above).

Summary
-------

=============================  ===================  ===================
Item                           r11 (groups)         r12 (whole run)
=============================  ===================  ===================
Setup at SS, func              -29.4 ps, 143 ends   -35.7 ps, 63 ends
Hold at SS / TT / FF           -52.4 / -35.6 /      met / -2.3 /
                               -23.3 ps             -15.7 ps
Slew pins over at SS           116                  1,987
Ports without a buffer         68                   0
clk_cfg after clk_core         48.9 ps              7.7 ps
clk_core insertion, skew       344.6 ps, 51.8 ps    339.5 ps, 50.4 ps
RTL match                      fails                passes
DRC markers (sampled)          0                    1
IR drop VDD / VSS              0.64% / 0.55%        0.98% / 1.00%
Hold buffers (tree stage)      12,157               24,599
Routing hook buffers           2,159                746
=============================  ===================  ===================
