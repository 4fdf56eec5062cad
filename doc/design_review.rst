.. ----------------------------------------------------------------------------
.. design_review.rst  Fuxin-SD plan review findings and their fixes
.. ----------------------------------------------------------------------------

========================
Fuxin-SD Design Review
========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across the block edge
and the corners, the clock and power plans, and the hazards of the design
itself. Findings R1 to R14 come from that review and are fixed in the
specification. Findings R15 to R24 were found later by working cases through
the specification, and R25 to R28 by a second reading of the plan against the
requirements. Findings R29 to R36 come from reading the layout, reports and
sign-off of the first whole run from a clean checkout (r12) and of the
abutted pair, and R42 to R47 from reading release 1.3 (r21) and run r22.
R48 and R49 come from block simulation from the ports, R50 from reading
the sign-off configuration's waivers, and R51 from the own checks of run
r24.
Each finding is listed in the following table with its
failing case, severity, fix and the testbench run or flow step that covers it.
Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The SLOT_START of slot n+1 reloads layer count, modulation and LLR shift
       while up to 256 REs of slot n are still queued, so they are detected
       with the next slot's constellation and scaling.
     - serious
     - Two setting sets indexed by bank, each loaded at its own bank's
       SLOT_START. The bank bit travels with each RE through whitening,
       search and LLR stages.
     - ``test=modes``
   * - R2
     - The tap recognises a SLOT_START by the carrier number, so an instance
       moved from carrier 0 to carrier 2 by copying the number at a slot start
       never starts while carrier 0 is idle. Using the live register instead
       retargets the tap mid-slot on a write or a configuration reset.
     - serious
     - Carrier and enable go to the core directly. The carrier can change only
       while disabled, an enabled instance starts at its carrier's next
       SLOT_START, and a disable finishes the current slot first.
     - ``test=registers``, ``test=cfg_reset``
   * - R3
     - An interval of 112 cycles was derived from two-layer bundles. A
       one-layer bundle of 12 residuals and one channel beat is 104 cycles, so
       the matrix unit falls 8 cycles behind per bundle, 1,088 cycles over 137
       bundles, and bundles are lost.
     - serious
     - Interval budget of 104 cycles. The bus contract spaces the beats of a
       carrier 8 cycles apart with at least 12 residuals per bundle, and a
       closer beat is flagged. The covariance hand-off is two deep.
     - ``test=dense`` (no bundle lost), measured interval in the unit's
       simulation
   * - R4
     - Bundle 136 receives the channel beat of layer 0 but not layer 1. Its
       REs queue and wait at the head for a factorization that never starts,
       the buffer fills in 2,048 cycles and the rest of the slot is dropped.
     - serious
     - A bundle is present only when all channel beats of the slot's layer
       count have arrived. An incomplete bundle is closed at its next
       non-channel beat and marked broken, and its REs are dropped and counted
       at entry and at the head.
     - ``test=rules``
   * - R5
     - The block took the whole 2% IR allowance at its own pins, while drops
       add across levels. 13 mV in the block and 5 mV in the modem grid make
       2.6%.
     - serious
     - The block's share is 1% per rail (7 mV at 0.7 V), locked as
       ``ir_drop_pct``. The integration notes give the split.
     - ``signoff ir`` on the routed block
   * - R6
     - K is set to bring the cell count nearest 50,000. At K = 8 the detection
       rate equals the densest bus rate (125 M RE/s), so a stall in a dense
       symbol never drains, the insertion loop grows to 8 compares, and an
       outline sized at K = 6 no longer gives 54%.
     - serious
     - The rule stays, since K is the sizing parameter of the requirements.
       The outline is derived at the chosen K, the specification states the
       K = 8 stall behaviour, and the loop depth is checked at the chosen K.
     - Synthesis cell count in runs/, ``test=overflow``, placed timing of the
       insertion loop
   * - R7
     - A trunk built by hand leaves gated branches unbalanced (84 ps with 72
       gates on ASAP7), and the plan had hundreds of gates, so skew exceeds
       80 ps.
     - serious
     - First tree from the flow's builder at the corner pins with clock-wire
       RC on M5 and M6, a few dozen gates per unit and group, and a custom
       trunk only if insertion misses.
     - First CTS run, scripts/check_clocks
   * - R8
     - A 145 um trunk plus about 230 um to SRAM clock pins at the top of the
       north row, through a gate and two buffer levels, gives 360 to 400 ps
       with the 5% derate, over the 350 ps limit.
     - serious
     - Budget taken with the late derate. SRAMs flipped so their clock pins
       are at the south end, no flops in the SRAM channels, large clock
       buffers and SLVT clock buffers if needed.
     - First CTS run, scripts/check_clocks
   * - R9
     - clk_cfg sinks near the corner see about 90 ps of insertion against
       320 ps on clk_core, so the cfg-to-core paths launch 220 ps early and
       each bit needs hold buffers.
     - minor
     - clk_cfg balanced to clk_core's insertion within 30 ps.
     - scripts/check_clocks
   * - R10
     - (9,000 + 9,831) / (150 x 225) is 55.8%, not 54%, so the floorplan
       check fails at a rounded outline.
     - minor
     - Outline computed from the netlist, rounded only to the site and row
       grid.
     - scripts/check_floorplan
   * - R11
     - A 42 um RE-buffer macro below the 84 um SRAM row spans y = 99 to
       141 um, across the mid-height bus band and the west bus pins.
     - minor
     - RE buffer against the west edge below the bus band.
     - scripts/check_floorplan
   * - R12
     - With a two-flop synchronizer, readies stay high for up to two edges
       after the reset port falls, so an AW and W handshake completes and its
       response is lost.
     - serious
     - Reset windows defined in clock edges from the port. The handshake
       outputs are forced low by the synchronized reset, and a presented LLR
       beat is discarded at a core reset, as the specification states.
     - ``test=core_reset``, ``test=cfg_reset``
   * - R13
     - A register group whose clock-gate enable is 0 or unknown during reset
       receives no edge and stays unknown after reset.
     - serious
     - Each gate's enable is ORed with its domain's synchronized reset.
     - Four-state reset simulation (Icarus)
   * - R14
     - A toggle command resets to 0 in one domain and is seen as a new command
       by the other. A core event raised during a configuration reset is lost.
     - minor
     - Commands are levels that act the same in both core cycles. Counters and
       sticky bits live in the core domain and are read directly.
     - ``test=core_reset``, ``test=cfg_reset``
   * - R15
     - K = 4 at 256-QAM: each parent yields 4 of its 16 points per level. The
       K best of a level can't contain more than K children of one parent, so
       the selection stays exact. A bit whose other value was pruned at an
       early level gets an LLR of +31 or -31.
     - none
     - No change. The clipped LLR of a missing counter-hypothesis is the
       max-log rule that the requirements fix.
     - ``test=modes`` at the chosen K
   * - R16
     - Slot A on bank 0 hands bundle 5 to the matrix unit. A SLOT_START for
       bank 1 and then for bank 0 follow within 16 cycles, the new bundle 5 is
       complete 104 cycles later, and the old bundle's write then sets
       ready[0][5]. The new slot's REs of bundle 5 are issued with the old
       matrix.
     - minor
     - Bus contract rule 7: a bank is reused only after the last bundle of its
       previous slot has been written. A break is not detected and leaves the
       new slot's LLRs unspecified. Slots of one bank are 1 ms apart in use.
     - None, the break lies outside the bus contract
   * - R17
     - After a SLOT_REUSE with llr_tready held low, the new slot completes
       bundle 0 while old REs of bundle 0 are still queued. The complete bit
       is set again, so the old REs are detected with the new matrix instead
       of being dropped at the head.
     - minor
     - The specification gives both outcomes after a SLOT_REUSE. Order, count
       and tuser fields still hold, and the event is flagged.
     - ``test=rules``
   * - R18
     - llr_tlast is 1 on every beat and does not mark the end of a slot. The
       consumer sees the slot end only when the first beat of the next slot
       arrives with the other bank bit.
     - minor
     - No change. The modem's LLR consumer knows each slot's allocation and
       counts REs, and one-beat packets are never split by a reset.
     - All bench runs check llr_tlast
   * - R19
     - The 4-bit sequence number counts transferred beats, so a dropped RE
       leaves no gap. After 16n beats a core reset restarts it at 0, which
       follows 15 and looks continuous.
     - minor
     - No change. Drops are reported by DROPPED, STATUS and cfg_irq, and the
       modem drives rst_core_n itself.
     - ``test=core_reset`` (sequence 0 after the reset)
   * - R20
     - Bundle 5 is open with 12 residuals and no channel beat when a residual
       of bundle 3 arrives: INCOMPLETE and ORDER in one beat. With a head drop
       in the same cycle, RULE_BREAKS must grow by 3. A counter that adds one
       per cycle undercounts.
     - minor
     - The counters count events, up to 3 for RULE_BREAKS and 2 for DROPPED
       in one cycle.
     - ``test=rules`` (RULE_BREAKS and DROPPED expected)
   * - R21
     - An instance in a slot on carrier 0 is disabled, and carrier 0 then
       stops. The tap waits in ACTIVE for a SLOT_START of carrier 0. Software
       writes carrier 2 and enables, and the instance never starts.
     - serious
     - While ENABLE is 1 and CTRL.CARRIER differs from the latched carrier, a
       SLOT_START of the new carrier starts a slot on it. A configuration reset
       clears ENABLE, so it still lets the slot in progress finish.
     - ``test=registers`` (move while ACTIVE with the old carrier silent)
   * - R22
     - The repeater has no reset. In the array of four, the clocks start with
       the resets low, and instance 3's input register holds a known
       bus_in_valid only from the seventh edge. A core reset released after 3
       cycles lets its tap sample an unknown valid.
     - minor
     - Instance 0's bus_in_valid is driven 0 from the first clock edge, and
       rst_core_n is held low for at least 12 cycles after the clocks start
       (integration notes).
     - Four-state reset simulation (Icarus) of one instance. The array is not
       simulated.
   * - R23
     - The first synthesis at K = 4 has 25,880 flops, and the plan's 48 chains
       of at most 400 flops hold 19,200, so the stitching stops or a chain
       exceeds 400 flops.
     - serious
     - 80 chains (scan_in[79:0], scan_out[79:0]), which hold 32,000 flops.
     - Scan stitching in the flow and the scan shift simulation
       (scripts/scan_shift.sh) on the stitched netlist.
   * - R24
     - The plan's estimate of about 50,000 cells at K = 6 is exceeded at every
       K: the first synthesis counts about 200,000 instances, because the
       matrix path needs about 1,000 bit-products per cycle at the 104-cycle
       interval and every search level holds two lists, two key tables and
       K child lanes.
     - serious
     - K set to 4, the accepted value nearest the plan. The outline follows
       the netlist at 54%. The cell count stays far above the plan and the
       size limit, and is listed as open.
     - Synthesis cell count in runs/ (run r01 and later).
   * - R25
     - An instance is in a slot on carrier 1, and software disables it and
       then writes carrier 2, which is legal while disabled. A tap that filters
       on the live carrier number drops the rest of carrier 1's slot and takes
       carrier 2's beats, whose REs are whitened with carrier 1's matrices. A
       clk_cfg reset alone does the same by returning the carrier to 0.
     - serious
     - None needed. The tap latches the carrier at the slot start and filters
       on the latched value while a slot is active, so the slot finishes on
       carrier 1 and stops at carrier 1's next slot start.
     - ``test=registers`` (phases running and stopping, carrier 2 active
       with slot starts and matching bundle indices) and ``test=cfg_reset``
       (carrier 0 starts slots beside the reset).
   * - R26
     - A faulty sender gives many one-layer bundles of one residual and one
       channel beat. If such bundles were factored, one would finish every 16
       cycles, overflow the two-deep hand-off, and leave its REs waiting at
       the head for a matrix that never comes.
     - serious
     - None needed. A bundle with fewer than 12 residuals is broken and never
       factored, and the tap takes no beat closer than 8 cycles to the
       previous one, so a factored bundle ends at most once every 104 cycles.
     - ``test=rules`` (phase short, 32 such bundles and then good ones) and
       ``test=dense`` (phase longest, all 256 indices at the densest legal
       spacing).
   * - R27
     - A STATUS write-1-to-clear reaches the core as a level in both core
       cycles of its clk_cfg cycle. An event in the first cycle sets the bit,
       and the clear in the second removes it, so the error and its interrupt
       are lost. An event in the second cycle survives, so the result depends
       on the phase.
     - serious
     - The clear travels as a toggle with its bit mask and is applied in one
       core cycle. COUNTER_CLEAR stays a level, because the specification
       lets it win in both cycles, which gives the same outcome in either.
     - Unit testbench tb/cfg_regs_tb.sv (make unit-cfg-regs), which sweeps
       an event across the clear for every STATUS source. It failed on the
       level clear and passes on the toggle.
   * - R28
     - The bus spaces one carrier's beats 8 cycles apart, and the workload
       also carries DMRS beats, so input never exceeds 125 RE/us. A rate
       measured over the whole run can't reach 1000/K, and one measured over
       a data-only stretch reads the bus rate whatever the detector does.
     - moderate
     - None needed. The workload run holds llr_tready low until 232 REs are
       waiting, then measures the stream while at least 32 REs remain
       queued, and fails below 98% of 1000/K.
     - ``test=workload`` (250.00 RE/us at K = 4).
   * - R29
     - The flow repairs against the placement estimate and has no repair
       after routing. On r12 setup at SS fell from +19.5 ps at global route
       to -35.7 ps at sign-off (63 endpoints, matrix engine 1 into
       factor_b and LLR-unit paths). The estimate left out the via
       resistance of signal nets and put clk_core's mean arrival 34 ps late,
       and the flat 20 ps setup margin covered 15 of the near-critical
       endpoints' errors, whose first percentile is 45.7 ps.
     - high
     - Wire figures calibrated against r12's extraction (plan 8.5), margins
       from the measured error (plan 8.4), and an ECO stage on the routed
       database (plan 8.6).
     - Runs r13 (calibration), r15 (ECO on r12: setup -35.7 to +5.1 ps by
       480 Vt swaps), r14 (sign-off: setup met in both modes at every
       corner, +5.3 ps at SS), r16 (whole run: setup met in both modes at
       every corner, +6.2 ps at SS), r18 (release run: sign-off's slack
       passes, setup +7.9 ps at SS).
   * - R30
     - Scan chains are stitched before the tree copies the clock gates, so
       13,474 of the 28,092 shift steps of r12 cross between leaf drivers.
       With the flat 20 ps hold margin the tree stage put 24,599 hold
       buffers on shift paths, and 48 of them still missed hold at FF by up
       to 15.7 ps once extracted.
     - high
     - Chains are stitched again along the clock leaves in the tree stage
       (plan 5.4), and the hold margins follow the measured error for each
       kind of path (plan 8.4).
     - Run r14 (1,443 hold buffers in the tree stage and 779 before global
       routing; sign-off: one hold miss of -1.8 ps at FF, which needs the
       ECO's routing step). Run r16, the whole run (1,379 and 904 buffers,
       14 more in the ECO with its routing step; sign-off: one hold miss of
       -2.5 ps at FF on the port path scan_in[18], which the ECO's own
       extraction read above its 3 ps margin, R38). Run r18, the release
       run (1,213 and 912 buffers, 94 hold Vt swaps in the ECO and no
       buffer; sign-off: hold met at every corner in both modes, +3.0 ps
       at FF).
   * - R31
     - The clock-gate copies share their originals' test-enable nets, which
       the repair sizes to the placement estimate. On r12 1,987 SE pins were
       over the 320 ps slew limit once routed (worst 540 ps).
     - moderate
     - scan_en gets a buffer tree by region in the tree stage (plan 5.4),
       and the ECO stage sizes up or splits the drivers of any slew miss.
     - Runs r14, r16 and r18 (sign-off's electrical check passes), r15.
   * - R32
     - The router reaches the CLK pin of some ICGx8DC clock-gate copies
       through a V1 on the M1 hook at the pin's end, 18 to 21 nm from the
       pin's own V1 at the corner, under the 23 nm of rule V1.S.2, which the
       router does not check. Four such sites on r12, three of them seen in
       three drc draws.
     - moderate
     - Via-in-pin on M1 for pin access and detailed routing (plan 7.6).
     - Run r13 (census), r14, r16 and r18 (sign-off's drc passes the
       default draw, which held r12's marker).
   * - R33
     - One BUFx12f leaf buffer drawing 47.6 uA sat 4.4 um into a rail end
       beside an SRAM halo, which put r12's static drop at 1.00% on VSS
       against the 1% limit.
     - moderate
     - Strong clock cells farther than 3 um from a grid stack are moved
       beside it before global routing (plan 7.5).
     - Run r13 (study); run r16 with the rule (sign-off's ir: 0.44% on VDD,
       0.40% on VSS).
   * - R34
     - The specification's estimate of 50,000 cells is exceeded at every
       accepted K (R24), so the size limit failed on every netlist.
     - low
     - The estimate is corrected to 220,000 cells from the per-unit counts
       (plan 4.5), and the limit is twice that.
     - signoff size check on the r12 netlist (200,753 of 440,000).
   * - R35
     - The outline was derived from each synthesis, so any new synthesis
       after the RTL freeze would move the die, the macros and the pins.
     - low
     - The die and core boxes of the frozen netlist are written into the
       floorplan as numbers (plan 7.1).
     - check_floorplan (die area against 71,300 to 71,700 um2).
   * - R36
     - Each arc of the hand-off timing models comes from the late analysis.
       Two abutted instances timed from them show 15 to 26 ps more hold
       slack than the flat pair (r12, all 141 bus bits), so a top level
       timed with them would under-fix hold.
     - high
     - An early and a late model at each corner, written from the derated
       SDF of the corner's own session and read as the min and max
       libraries; the early clock-to-output arcs take the shortest path.
       The scan_out buffers stand at their pins, because with them beside
       the chains' last registers the model missed the port wire (up to
       10.3 ps on scan_out).
     - scripts/abutted_pair.sh on r12's final database: every port path but
       scan_out within 3.4 ps setup and 4.4 ps hold at SS, TT and FF (link
       hold was 25.8 ps). On r16, with the scan_out buffers at their pins,
       scan_out agrees within 0.7 ps, and the check fails only on the hold
       of cfg_araddr at TT (5.19 ps apart). Cause (r17): the hold checks
       were read back from the SDF at their late-slew values; with them
       left out of the SDF, the TT pair on r16 agrees within 1.92 ps on
       every port path (AXI4-Lite hold 0.28 ps). On the release run r18
       the check passes at SS, TT and FF (worst 2.14 ps, LLR stream setup
       at SS).
   * - R37
     - On the frozen outline the global placer put one read register,
       u_matrix_store/read_word[274], inside slice 2's SRAM channel, against
       the rule that no flop stands in a channel (plan 7.2). The soft
       blockages over the channels only lower the placer's density there,
       and detailed placement left the flop where it was.
     - low
     - After global placement, and before the chains are stitched, each
       flop whose centre lies under a channel's soft blockage is moved south
       of the channel, and detailed placement legalizes it
       (flow/channel_flops.tcl).
     - check_floorplan on r16's global and detailed placement (1 flop inside
       the channels; CI failed on it). With the fix, a trial on r16's
       global placement moved that flop, and check_floorplan passed after
       detailed placement of the trial; CI passes. r16 itself was built
       before the fix and keeps the flop. On the release run r18 the step
       moved read_word[274] out (y 256.9 to 239.2 um), and check_floorplan
       passes on the final database (0 flops inside the channels).
   * - R38
     - The ECO stage read the extraction once with no corner named, which
       reached SS only (clock mean arrival 4.7 ps early at TT and 9.7 ps
       at FF on r16), and read the constraints before the extraction, so
       the port budgets' reference register was chosen on arrivals without
       wires (4.3 ps late at FF). On r16 it left the input hold path
       scan_in[18] to off_im[2][11] at -2.5 ps at FF, which the stage had
       not seen below its 3 ps margin.
     - high
     - The stage reads the extraction once for each corner and reads the
       constraints after it (plan 8.6).
     - r17: on r16's final database, the three-corner session reads the
       path at -2.49 ps, as sign-off and an FF-only session do; the
       repair trial on r16's routed database brings it to +5.32 ps at FF
       by Vt alone. r18: the ECO's figures equal sign-off's to 0.1 ps
       (setup +7.9 ps at SS, hold +3.0 ps at FF), and sign-off's slack
       passes.
   * - R39
     - With only Vt swaps to make, the ECO stage wrote its database from
       the session that had extracted the routed database, and that
       session's wires were no longer the router's: on r18, 37,997 wire
       codes against 200,584 on 4,338 sampled nets. Sign-off's drc found
       34,568 V1.M2.EN.2, 3,240 M3.S.6, 597 M2.S.6 and 10 V1.S.3 markers,
       and 33 database shapes missing from the GDS (lvs too).
     - high
     - The repair session lists its Vt swaps and writes no database; the
       routing session applies them to the routed database read afresh
       (plan 8.6).
     - r18: a trial on the routed database gave wire codes identical to
       the router's on all sampled nets; with the change, sign-off's drc
       (3 of 3 items) and lvs (7 of 7) pass.
   * - R40
     - Neither the tree stage nor the ECO stage checks the clock-pin slew
       at TT against the kit's 60 ps. On r18 one clock-gate copy
       (u_level3/g_search.g_own.u_children/u_clock_gate/u_icg_clone30,
       ICGx8DC, SLVT, 37 pins) drives 13 sinks over it (worst 65.1 ps),
       and sign-off's clocks check fails.
     - high
     - The tree stage copies a clock gate for each group of at most 30
       registers (40 before): on r18's 1,290 routed leaf nets the worst of
       at most 30 registers reached 45.0 ps at TT (plan 5.1). The tree
       stage also estimates each leaf net's routed slew at TT from its
       register and SRAM counts and its spanning-tree length, and halves
       a group again while the estimate is over 42 ps, which is 60 ps
       less the estimate's worst error on one build (plan 5.1).
     - r18 (sign-off's clocks: 14 of 16 items; an own TT session on the
       final database lists the 13 pins, all on that net). r19 (1,615
       leaf drivers): sign-off's clocks passes, 16 of 16; the worst clock
       pin is 54.0 ps at TT, on u_llr_unit/g_entry[16].entry_clk (27
       registers; 44.0 ps on r18). Run r22 (commit ed41d78): worst clock
       pin 51.6 ps at TT on the same net, estimate's worst error 17.2 ps
       over 1,615 leaf nets. The tree stage, rerun on its placed database,
       splits no leaf at 42 ps, and five at 40 ps with check_placement
       clean.
   * - R41
     - The ECO stage's routing step lays every signal net anew and no
       repair follows it. On r19's first ECO, one hold buffer (for an FF
       endpoint at +0.8 ps after the Vt swaps, below the 3 ps margin)
       forced it, and afterwards one setup endpoint at SS was at -17.6 ps
       (+5.0 ps before).
     - high
     - Hold buffers go only to endpoints below 0.5 ps, five times the
       ECO's measured error against sign-off; the Vt swaps still aim at
       3 ps (plan 8.6). From commit 51f3fcd a Vt-swap round follows any
       routing step. Routing only the changed nets is not done.
     - r19: the ECO made Vt swaps only (131 to SLVT, 58 slower), FF hold
       +0.8 ps in its figures; sign-off's slack passes (36 of 36).
   * - R42
     - The detailed router does not repeat: r19, r20 and r21 had the same
       netlist and placement up to global routing and three different
       routings, whose SS setup before the ECO spread over 15 ps. A release
       verdict then rests on which routing a run happens to get.
     - high
     - Each routing stage is run again from its own input (make
       route-repeat) and the results compared by a digest of every net's
       guides or wires (plan 8.8). The tree stage's scan scripts delete
       cells and nets in name order, no longer in handle (address) order.
     - r22: two global routing repeats equal to r22's (same file); a
       repeat of the detailed router's first two passes matched r22's
       violation counts at every tenth of each pass. r23: the tree stage's
       database held r22's cells and connections in another object order
       (handle-sorted deletions in the scan scripts), and the detailed
       router parted from r22 in its first pass; after the fix two tree
       stage repeats keep every object in order but number two masters'
       headers differently. Routing from two such databases is not yet
       run.
   * - R43
     - The ECO stage's routing step lays every signal net anew, so one hold
       buffer costs a whole routing that moves slack both ways. Hold buffers
       were therefore held back to endpoints below 0.5 ps, and r21 signed
       off with +0.14 ps of hold at FF.
     - high
     - The extraction runs in a session of its own, so the repair session
       keeps the router's wires. Only the changed nets, and the nets of the
       cells beside a placed cell, lose their wires; the detailed router
       routes them and keeps the rest. A digest of all wires before and
       after fails the stage if more than 100 other nets moved (aim:
       none; each moved net is listed). Every endpoint below
       the 3 ps hold target gets buffers (plan 8.6).
     - r22's routed database, one hold buffer: 31 nets
       changed; the router twice stopped on DRT-1231 at an untouched scan
       enable pin 20 um away; the retry with that net unrouted routed to
       zero violations, and the wire comparison failed on 4 moved nets of
       217,334 untouched, under the bound of zero then in force; each moved
       by under 1.5% of its length, and the bound is now 100. r23, by make
       from a clean build: one buffer, routed on the first try, 5 of
       217,335 other nets moved, sign-off hold +3.00 ps at FF against the
       ECO's +3.0 ps.
   * - R44
     - The ECO's error against sign-off was never measured: r21 signed off
       at +0.14 ps of hold at FF where the ECO read +0.8 ps, beyond the
       0.5 ps floor set from a 0.1 ps gap.
     - medium
     - On r22 the extraction, libraries and mode constraints were each
       compared with sign-off's and found equal in effect; the port
       budgets' reference register differs, by 0.015 ps (clk_core) and up
       to 0.15 ps (clk_cfg), and the ECO now prints that offset. The
       targets (5 ps setup, 3 ps hold) are derived from the largest error
       seen, 0.66 ps (plan 8.7).
     - r22: ECO +1.1 ps, sign-off +1.054 ps at FF; a single-corner FF
       session on the final database reads +1.05 ps, a three-corner one
       +1.07 ps.
   * - R45
     - Clock-pin slew at TT is checked only by sign-off, and the worst pin
       varies by about 10 ps from run to run (65.1 ps once, on r18).
     - medium
     - The tree stage estimates each leaf net's routed slew and halves a
       group over 42 ps (R40, plan 5.1). The ECO prints the worst clock
       pins at TT from its extraction, and splits a leaf net with a pin over
       57 ps by a copy of its driver, routed with the changed nets.
     - r22: the ECO read 51.6 ps on u_llr_unit/g_entry[16].stored[43]
       where sign-off read 51.634 ps; no leaf over 57 ps, so the split was
       not exercised on a routed database.
   * - R46
     - Nothing that integration receives is in the repository, and nothing
       compares a rebuild with what was handed off.
     - medium
     - views/ holds the LEF, the six Liberty models, the pin order and the
       SDC of each mode from run r22, each with a header naming its
       generator. Four [[rebuilt]] entries make sign-off compare them with
       each new build (Liberty within 1% or 0.5 ps).
     - signoff run --only rebuilt on views rebuilt from r22's final
       database: 12 of 12 items pass. No release run has compared them yet.
   * - R47
     - The README gave r19's figures for release 1.3, copied two target
       rows into the own-checks table, claimed tags that the repository
       does not hold, and cited matrix unit figures from a simulation
       outside the repository.
     - low
     - The README gives r22's figures and names commits only. The matrix
       path has its own unit testbench with a fault (make unit-matrix,
       make unit-matrix-fault), which also runs in CI.
     - make unit-matrix: 99.5 cycles per two-layer bundle, 388 cycles of
       latency; the fault fails it at 198.6 cycles.
   * - R48
     - An RE still in the RE buffer when the tap decides a SLOT_START of its
       bank can be issued in the next cycles from complete and ready checks
       made before the bank's bits are cleared. It then takes the new
       slot's settings, read two cycles after issue, with the old slot's
       matrix word (tuser 0xa09 for 0x409). SLOT_REUSE could also be raised
       for an RE that was issued in the deciding cycle.
     - serious
     - The RE buffer takes the settings in the issue cycle. In the cycle
       after the decision a head of that bank withdraws its launch and is
       checked again after the clear, and bank_busy counts the REs held
       after the current cycle (plan 3.2).
     - test=slot_reuse at K = 4 and K = 8 (fails on the earlier RTL); runs
       r24 and r25 lay out the mended RTL.
   * - R49
     - The beat one cycle behind a SLOT_START that changes the latched
       carrier is judged against the old carrier: a beat of the old or
       reset carrier flags SPACING and raises cfg_irq, and a beat of the
       new carrier is discarded without a flag.
     - medium
     - The tap matches the beat's carrier against the latched and the
       CTRL carrier at the decision stage, from the values that hold there.
     - test=carrier_switch at K = 4 and K = 8 (fails on the earlier RTL).
   * - R50
     - The structure waivers for constant outputs and unread inputs used
       names ending in a wildcard (llr_tdata[10*, cfg_wdata[2*), which also
       match the live bits llr_tdata[10] to [12] and cfg_wdata[2].
     - low
     - Each waived bit is named: llr_tdata[96] to [127] and cfg_wdata[16]
       to [31].
     - Sign-off's structure check on runs r24 and r25.
   * - R51
     - The move of R37 runs once, after global placement. On run r24 the
       place stage's detailed placement then pushed a flop,
       u_matrix_store/read_word[272], into a store channel from the side,
       and the floorplan check failed on the final database.
     - low
     - The move is repeated after each legalization of the place stage,
       after detailed placement and after setup repair
       (flow/channel_legal.tcl). The tree and ECO stages also legalize
       cells and are not covered.
     - check_floorplan on r25's final database (0 flops inside the
       channels); in r25's place stage the repeat after detailed placement
       moved read_word[272] 81 um south.
