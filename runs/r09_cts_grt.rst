======================================================================
Run r09: own clock trees and global routing on the r06 placement
======================================================================

The clock-tree hooks of run r07 were run through the flow's clock-tree stage
on the placed database of run r06 (the current RTL), at 8 threads with both
corners loaded. The stage took 45 minutes, of which the setup and hold repair
took 28.

Clock trees
-----------

``scripts/check_clocks.tcl`` on the stage's database (SS, late derate,
placement parasitics with clock wires on M5) gave::

    clk_core insertion       FAIL max 396.8 ps, min 344.5, mean 373.6 (28074 sinks, 8 SRAMs, limit 350)
    clk_core skew            ok   52.3 ps between late arrivals (limit 80), 96.6 from the earliest early arrival
    clk_cfg insertion        FAIL max 372.9 ps, min 368.6, mean 370.6 (107 sinks, 0 SRAMs, limit 350)
    clk_cfg skew             ok   4.3 ps between late arrivals (limit 80), 53.9 from the earliest early arrival
    clk_cfg to clk_core      ok   mean insertion differs by -3.0 ps (limit 30)

The tree has 1,277 leaf drivers, 1,052 of them copies of clock gates. Skew
and the balance of the two clocks meet their limits. Insertion misses by
46.8 ps on clk_core, and clk_cfg misses because it is delayed to match
clk_core. Run r07 shows why: with the M5 wire estimate the wire to the
farthest registers alone takes about 270 ps.

Repair after the tree
---------------------

Setup before repair was -874.5 ps, at the enables of the clock-gate copies,
which fan out to up to 30 gates. Repair ended at 0.0 ps. Hold repair started
at -59.6 ps (TNS -16.4 ns) and found 25,431 endpoints inside its 20 ps
margin, nearly all of them scan inputs::

    [INFO RSZ-0051] Resized 336 instances: 87 up, 0 up match, 0 down, 249 VT
    [INFO RSZ-0046] Found 25431 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 24791 hold buffers.
    worst slack max -0.00
    worst slack min -35.42

The endpoints that the repair gives up on are fed straight from ports, such
as the first register of each scan chain, which sits later than the mean
clock arrival that the port budgets count from. ``flow/grt_pre.tcl`` delays
them before global routing, one BUFx2_ASAP7_75t_R in front of each failing
pin per round::

    Hold round 0: 863 endpoints below 0 ps
    Hold round 4: 197 endpoints below 0 ps
    Hold round 7: 3 endpoints below 0 ps
    Hold: 2111 delay buffers on port-fed endpoints
    worst slack min -16.66
    worst slack max -12.92

The hook took 15 minutes. Three endpoints are left below 0 ps of hold, and
setup fell to -12.9 ps.

Scan shift
----------

``scripts/scan_shift.sh`` on the stage's database (with the clock-gate copies
and hold buffers) shifted a pattern through all 80 chains, 28,173 flops, the
longest 356, and every chain returned the pattern::

    scan_shift: PASS (80 chains, 28173 flops, longest 356)

Gate-level simulation
---------------------

``signoff run --only gatesim`` on the synthesized netlist of this run first
failed every bench run from its first random start, at clk_cfg edge 1::

    fail synth/test=workload: fails from seed1: BENCH FAIL write response withdrawn or changed before bready at cfg edge 1

The bench's AXI4-Lite monitor judged cfg_bvalid before the clk_cfg domain had
been reset, while the netlist still held its random start. With the monitors
starting at each domain's first reset window, all ten runs pass on the
synthesized netlist from three random starts and from all ones, with
re_per_us 250.00. The final netlist does not exist yet, so that half of the
check stays open.

Global routing
--------------

Global routing (M2 to M7, the platform's 0.25 adjustment on every layer)
found no overflow on any layer. The stage took 50 minutes at 8 threads, of
which the hold hook took 15, pin access 32 and the routing itself 68 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1519457        558851           36.78%             0 /  0 /  0
    M3             2131344        956297           44.87%             0 /  0 /  0
    M4             1634773        211313           12.93%             0 /  0 /  0
    M5             1678927        206174           12.28%             0 /  0 /  0
    M6             1163683         69215            5.95%             0 /  0 /  0
    M7             1174340         12208            1.04%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1551266 um
    [INFO GRT-0014] Routed nets: 238975

Antenna checking after global routing found no net or pin violation. The
platform has no antenna diode cell (GRT-0246), so any antenna repair must
come from rerouting. Timing with global-route parasitics was not reported,
because the repair after global routing is skipped at this size.

Figures
-------

The figures of the stages are listed below.

===========================================  =====================
Item                                         r09
===========================================  =====================
clk_core insertion, max / mean               396.8 / 373.6 ps
clk_core skew                                52.3 ps
clk_cfg mean minus clk_core mean             -3.0 ps
Setup WNS after the tree and repair          0.0 ps
Hold WNS after the tree and repair           -35.4 ps
Hold buffers in the tree stage               24,791
Delay buffers in the routing hook            2,111
Setup / hold WNS after the hook              -12.9 / -16.7 ps
Global route overflow                        0 on every layer
Nets routed                                  238,975
===========================================  =====================

Next
----

With the M5 estimate the trunk cannot reach the farthest registers within
350 ps. M6 and M7 have about 0.6 times M5's resistance per um, and a trunk
there at double width would take roughly 0.35 ps per um instead of 0.56,
which would bring the farthest registers near 300 ps. That needs the upper
tree nets on M6 and M7 with a non-default rule, and a new tree and global
route. The scan inputs take most of the hold buffers, and chaining each scan
chain in the order of its registers' clock arrival, latest first, would give
most shift paths positive hold without a buffer. Neither has been tried.
