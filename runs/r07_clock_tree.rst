======================================================================
Run r07: own clock trees on the r05 placement
======================================================================

The clock trees of run r05's placed database were rebuilt three times and
measured by ``scripts/check_clocks.tcl`` at SS with placement parasitics and
clock wires estimated on M5. The last tree was then run through the flow's
clock tree stage with timing repair. The picture shows the database that the stage
wrote.

.. image:: r07_clock_tree.png
   :width: 320

1. Stock tree
-------------

The flow's tree builder from the southwest pins (BUFx12_ASAP7_75t_L, SRAM
clock pins joined to a register leaf afterwards, as in run r04) took 71 s and
gave the same picture as r04::

    clk_core insertion   FAIL max 662.4 ps, min 472.3, mean 568.5 (27748 sinks, 8 SRAMs, limit 350)
    clk_core skew        FAIL 190.1 ps between late arrivals (limit 80)
    clk_cfg to clk_core  FAIL mean insertion differs by -387.0 ps (limit 30)

The worst path has thirteen cells from the pin to the register. Three wire
repeaters (BUFx6f_ASAP7_75t_SL) carry the pin net to the root at the centre
of the sinks, which is reached at 169 ps. Three delay buffers follow, which
the builder adds to balance the gated branches. The clock gate itself
(ICGx1_ASAP7_75t_R, 34 ps at 1.3 fF) is followed by four more buffer levels,
because the RTL has 99 gates of up to 1,179 registers each, spread over as
much as 130 by 160 um. Every BUFx12_ASAP7_75t_L level costs about 40 ps at
SS. The ICG clock pins are reached between 281 and 537 ps, so the gated
branches start 256 ps apart.

2. Gate copies under the tree builder
-------------------------------------

Each clock gate was split into local copies (ICGx8DC_ASAP7_75t_SL, same
enable and test enable), one for each group of at most 40 of its registers
within 45 um, which gave 1,514 gates. The builder was run on the two pin
nets only, with SLVT buffers, so that every copy drives its registers
directly::

    clk_core insertion   FAIL max 508.8 ps, min 390.5, mean 442.1
    clk_core skew        FAIL 118.3 ps between late arrivals (limit 80)
    clk_cfg to clk_core  FAIL mean insertion differs by -312.6 ps (limit 30)

The builder still spends seven levels on the gate copies, several of them
with a single load, and builds the ungated registers as a separate tree
four to five levels deep behind two delay buffers.

3. Own tree
-----------

``flow/cts_pre.tcl`` now builds both trees itself. Every register group gets
one leaf driver at its centre: a gate copy as above, or a
BUFx12f_ASAP7_75t_SL for ungated registers and the SRAM clock pins, which
join the register tree directly. The 1,294 leaf drivers of clk_core are
split four ways by median cuts to equal depth, with a BUFx24_ASAP7_75t_SL at
the centre of each part and BUFx16f_ASAP7_75t_SL driving about ten leaf
drivers at the bottom. A trunk of BUFx12f_ASAP7_75t_SL every 100 um joins
the root to the pin. ``flow/cts_post.tcl`` then adds buffers at the clk_cfg
pin until the mean arrivals of the two clocks agree. The tree takes 1 s to
build::

    clk_core insertion   FAIL max 417.5 ps, min 345.3, mean 373.3 (27748 sinks, 8 SRAMs, limit 350)
    clk_core skew        ok   72.2 ps between late arrivals (limit 80), 119.0 from the earliest early arrival
    clk_cfg insertion    FAIL max 369.6 ps, min 363.9, mean 367.3 (106 sinks, 0 SRAMs, limit 350)
    clk_cfg skew         ok   5.7 ps between late arrivals (limit 80)
    clk_cfg to clk_core  ok   mean insertion differs by -6.0 ps (limit 30)

4. Why 350 ps is not reached
----------------------------

The farthest registers (matrix-store read registers between the SRAMs, at
x = 150 to 170 um and y = 310 to 322 um) are 480 um from the clk_core pin,
measured along x and y. A chain of buffers on the M5 wire model, which is
how the tree is judged, was timed on this database at SS with the late
derate. The best spacing for each cell is listed below.

=========================  ========  ============
Repeater                   Spacing   Delay
=========================  ========  ============
BUFx12f_ASAP7_75t_SL       100 um    0.56 ps/um
BUFx6f_ASAP7_75t_SL        80 um     0.59 ps/um
BUFx16f_ASAP7_75t_SL       100 um    0.59 ps/um
BUFx24_ASAP7_75t_SL        100 um    0.65 ps/um
BUFx12_ASAP7_75t_L         100 um    0.74 ps/um
INVx8_ASAP7_75t_SL         50 um     0.55 ps/um
=========================  ========  ============

The wire alone then takes about 270 ps to the far registers. The pin's
driver, the leaf driver and one level of fan-out above it add about 80 ps,
so 350 ps is the bound for a tree that loses nothing anywhere. The own tree
loses its 67 ps at the top, where the root drives four branches of 130 um
(81 ps for that level), and in the fan-out levels below, each of which costs
25 to 50 ps however light its load.

5. Flow run
-----------

The hooks were run through the flow's clock tree stage (``do-cts`` on a copy
of r05's placed database, 6 threads, both corners loaded). Legalising the
new clock cells moved none further than 4.6 um. Balancing clk_cfg
added 19 BUFx4f_ASAP7_75t_SL and took about 10 minutes, because every round
times the whole design again::

    CTS: 19 delay buffers on clk_cfg, mean arrival 8.1 ps after clk_core

Setup repair started from -1,031 ps at the enables of the gate copies,
which now fan out to up to 30 gates across 150 um, and ended at +0.015 ps
(236 buffers inserted, 1,081 cells resized, 11 cloned). Hold repair found
25,073 endpoints within its 20 ps margin, led by scan inputs, at a
worst slack of -67.4 ps, and stopped on a scan_in port path. Its own
count of 684 buffers is wrong: the database holds 24,025 cells named hold*,
against none after placement. The stage took 55 minutes (setup and hold
repair 35, the clk_cfg balance about 10)::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 684 hold buffers.
    worst slack max -0.94
    worst slack min -39.66

``scripts/check_clocks.tcl`` on the stage's database gave::

    clk_core insertion   FAIL max 417.3 ps, min 346.4, mean 374.3 (27748 sinks, 8 SRAMs, limit 350)
    clk_core skew        ok   70.9 ps between late arrivals (limit 80), 117.7 from the earliest early arrival
    clk_cfg insertion    FAIL max 374.7 ps, min 368.8, mean 372.3 (106 sinks, 0 SRAMs, limit 350)
    clk_cfg skew         ok   5.9 ps between late arrivals (limit 80)
    clk_cfg to clk_core  ok   mean insertion differs by -2.0 ps (limit 30)

The figures are listed below against run r04's tree.

==================================  ==================  ==================
Item                                r04 (stock tree)    r07 (own tree)
==================================  ==================  ==================
clk_core insertion, max             649.5 ps            417.3 ps
clk_core skew                       199.8 ps            70.9 ps
clk_cfg mean minus clk_core mean    -369.8 ps           -2.0 ps
Setup WNS after repair              -83.1 ps            -0.94 ps
Hold WNS after repair               -230.7 ps           -39.7 ps
Hold buffers                        16,316              24,025
==================================  ==================  ==================

The hold buffers were not sorted by path. The likely cause is the scan
shift paths between neighbouring registers on different leaf drivers: the
5% derates act on about 250 ps of clock path below the point where two
such registers part, and the 20 ps margin comes on top.

6. Not checked
--------------

The insertion and skew were not measured with extracted parasitics, where
the tree's M5 and M6 wires are less resistive than the M5 estimate. The
copies of the clock gates were not checked for equivalence or scan shift,
and the clock pin slew and the port skew of sign-off were not run.
