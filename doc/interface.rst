.. ----------------------------------------------------------------------------
.. interface.rst  Fuxin-SD ports, bus contract and registers
.. ----------------------------------------------------------------------------

==================================
Fuxin-SD Interface Specification
==================================

1 Ports
=======

An instance of ``fuxin_sd`` receives the modem's broadcast bus at its west edge
and repeats it at its east edge, sends one LLR beat per detected RE on an
AXI4-Stream port, and is configured over AXI4-Lite. The top-level parameter K
(4 to 8) sets the number of paths kept per search level. Each port is
synchronous to the clock named in the table below.

=================== ==== ===== ========= ======================================
Port                Dir  Width Clock     Function
=================== ==== ===== ========= ======================================
clk_core            in   1               Core clock, 1.0 GHz
clk_cfg             in   1               Configuration clock, clk_core / 2
rst_core_n          in   1     clk_core  Core reset, active low
rst_cfg_n           in   1     clk_cfg   Configuration reset, active low
bus_in_valid        in   1     clk_core  Bus beat valid
bus_in_tag          in   12    clk_core  Carrier, kind and bundle index
bus_in_data         in   128   clk_core  Beat payload
bus_out_valid       out  1     clk_core  Repeated bus_in_valid
bus_out_tag         out  12    clk_core  Repeated bus_in_tag
bus_out_data        out  128   clk_core  Repeated bus_in_data
llr_tvalid          out  1     clk_core  LLR beat valid
llr_tready          in   1     clk_core  LLR beat taken
llr_tdata           out  128   clk_core  LLRs of one RE
llr_tlast           out  1     clk_core  1 on every beat
llr_tuser           out  16    clk_core  RE context and sequence number
cfg_awvalid         in   1     clk_cfg   Write address valid
cfg_awready         out  1     clk_cfg   Write address ready
cfg_awaddr          in   12    clk_cfg   Write address
cfg_wvalid          in   1     clk_cfg   Write data valid
cfg_wready          out  1     clk_cfg   Write data ready
cfg_wdata           in   32    clk_cfg   Write data
cfg_wstrb           in   4     clk_cfg   Ignored
cfg_bvalid          out  1     clk_cfg   Write response valid
cfg_bready          in   1     clk_cfg   Write response ready
cfg_bresp           out  2     clk_cfg   Always OKAY (0)
cfg_arvalid         in   1     clk_cfg   Read address valid
cfg_arready         out  1     clk_cfg   Read address ready
cfg_araddr          in   12    clk_cfg   Read address
cfg_rvalid          out  1     clk_cfg   Read data valid
cfg_rready          in   1     clk_cfg   Read data ready
cfg_rdata           out  32    clk_cfg   Read data
cfg_rresp           out  2     clk_cfg   Always OKAY (0)
cfg_irq             out  1     clk_cfg   Interrupt, active high
scan_en             in   1               Scan shift enable
scan_in             in   80              Scan chain inputs
scan_out            out  80              Scan chain outputs
=================== ==== ===== ========= ======================================

The rising edge of clk_cfg coincides with every other rising edge of clk_core.
The AXI4-Lite port has no PROT signals. In functional mode scan_en must be held
at 0.

2 Broadcast bus
===============

2.1 Beats
---------

A beat is present in each cycle in which bus_in_valid is 1. Its tag is divided
as listed below.

=========== ==========================================================
Tag bits    Content
=========== ==========================================================
[11:10]     Carrier number, 0 to 3
[9:8]       Kind: 0 channel, 1 DMRS residual, 2 data RE, 3 control
[7:0]       Bundle index, or the opcode of a control beat
=========== ==========================================================

The payload of each kind is laid out as in the following table. Antenna a runs
from 0 to 3 and values are two's complement.

================= ================= ===================================
Kind              Bits              Content
================= ================= ===================================
Residual, data RE [32a+15:32a]      I of antenna a, 16 bits, f=15
Residual, data RE [32a+31:32a+16]   Q of antenna a, 16 bits, f=15
Channel           [32a+13:32a]      I of antenna a, 14 bits, f=13
Channel           [32a+29:32a+16]   Q of antenna a, 14 bits, f=13
Channel           [127]             Layer number, 0 or 1
Channel           other bits        Ignored
Control           tag[7:0] = 0x01   SLOT_START (fields below)
Control           other opcodes     Ignored
================= ================= ===================================

The channel is given in the scale of the integer constellation grid. The
received RE is y = H x + n with x on odd integers, and the modem applies the
modulation's normalisation to H.

A SLOT_START beat carries the settings of a slot in its payload. Its fields are
listed below.

=========== =============== ===================================================
Bits        Field           Values
=========== =============== ===================================================
[0]         bank            Matrix-store bank of the slot
[1]         two_layers      0 one layer, 1 two layers
[3:2]       modulation      0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
[7:4]       llr_shift       Right shift applied to LLRs, 0 to 15
[127:8]                     Ignored
=========== =============== ===================================================

2.2 Repeater
------------

bus_out_valid, bus_out_tag and bus_out_data in cycle n+2 equal bus_in_valid,
bus_in_tag and bus_in_data in cycle n. In functional mode this holds in every
cycle, in reset and out of it, whatever the configuration. The repeater has no
reset, and its outputs are unknown in the first two cycles after the clock
starts.

3 Bus contract and tap
======================

3.1 The bus contract
--------------------

The modem keeps the rules below for the beats of each carrier.

1. Any two beats of one carrier are at least 8 cycles apart.
2. A slot begins with a SLOT_START beat.
3. The bundles of a slot arrive in increasing index order.
4. A bundle is at least 12 residual beats, followed by one channel beat for each
   layer of the slot.
5. A data RE follows the channel beats of its bundle, within the same slot.
6. A SLOT_START for bank b comes when no RE of the previous slot of bank b is
   waiting in the RE buffer.
7. A SLOT_START for bank b comes after the last bundle of the previous slot of
   bank b has been written to the matrix store. The matrix unit writes a bundle
   within 1,000 cycles of its hand-off.

A break of rules 1 to 6 by a beat that the tap checks in ACTIVE (section 3.3),
or by the SLOT_START that starts a slot (section 3.2), is detected, flagged in a
sticky STATUS bit and counted, and no break can stop the RE queue. A break of
rule 7 is not detected. A late write of the previous slot can then mark a
bundle of the new slot ready with the old slot's matrix, and the LLRs of the
new slot's REs are unspecified while their number, order and tuser fields still
hold. In operation the slots of one bank are 1 ms apart.

3.2 Starting and stopping
-------------------------

The tap is IDLE or ACTIVE. In IDLE it looks at beats of the carrier in
CTRL.CARRIER. A SLOT_START of that carrier while CTRL.ENABLE is 1 starts a slot
and the tap enters ACTIVE, latching the carrier. Other beats in IDLE are
ignored, without a flag or a count. In IDLE no spacing is checked.

In ACTIVE the tap looks at beats of the latched carrier. With CTRL.ENABLE at 0,
the next SLOT_START of that carrier returns the tap to IDLE and starts nothing.
A disable therefore lets the current slot finish. STATUS.ACTIVE reads 1 while
the tap is ACTIVE.

An instance can be moved while its tap is still ACTIVE. When CTRL.ENABLE is 1
and CTRL.CARRIER differs from the latched carrier, a SLOT_START of the carrier
in CTRL.CARRIER closes the open bundle (section 3.3, rule 2) and starts a slot
on that carrier exactly as from IDLE. Until then the beats of the latched carrier are
handled as before. A configuration reset clears ENABLE, so it never moves the
tap by itself.

Starting a slot, from IDLE or by a move, does what rule 2 of section 3.3 does
once ENABLE is 1, including the SLOT_REUSE check. The SLOT_START that starts a
slot counts as the previous accepted beat of rule 1.

3.3 Beats in a slot
-------------------

In ACTIVE the beats of the latched carrier are handled by the rules below, in
order. A bundle is open from its first residual until it is closed. Closing a
bundle that is neither complete nor broken flags INCOMPLETE, and closing sets
the last bundle index to its index. A broken or incomplete bundle is never
factored.

1. Spacing. A beat that arrives less than 8 cycles after the previous accepted
   beat of the carrier is discarded and flags SPACING. All others are accepted.
2. SLOT_START. The open bundle is closed. If CTRL.ENABLE is 0 the tap returns to
   IDLE. Otherwise a slot starts. If the RE buffer holds an RE of the beat's
   bank, SLOT_REUSE is flagged and the slot still starts. An RE issued or
   dropped before the second clk_core edge after the edge that samples the beat
   at the west pins is no longer held. Then the bank's settings are loaded from
   the beat and its loading from the LOADING register, the current bank becomes
   the beat's bank, the bank's complete and ready bits are cleared, and the last
   bundle index is forgotten, so the next bundle may have any index.
3. Residual of bundle i. If bundle i is open and has no channel beat yet, the
   residual is accumulated. The count saturates at 255, and further residuals
   are ignored without a flag. Otherwise the open bundle is closed, and bundle i
   is opened with this residual if it is the slot's first bundle or i is greater
   than the last bundle index. Else ORDER is flagged and the beat is discarded.
4. Channel beat of bundle i for layer L (payload bit 127). If bundle i is open:

   - A broken bundle absorbs the beat silently.
   - If L is not below the slot's layer count, or layer L was already received,
     BAD_CHANNEL is flagged and the bundle is broken.
   - If this is the bundle's first channel beat and it has fewer than 12
     residuals, FEW_RESIDUALS is flagged and the bundle is broken.
   - Otherwise column L is recorded. When all layers of the slot are in, the
     bundle is complete, is handed to the covariance accumulator, and is
     closed.

   If bundle i is not open, the open bundle is closed, ORDER is flagged and the
   beat is discarded.
5. Data RE of bundle i. The open bundle is closed. If bundle i of the current
   bank is complete, the RE enters the RE buffer. Otherwise NO_BUNDLE is
   flagged and the RE is dropped.

Other control opcodes are accepted for the spacing rule and otherwise ignored.

3.4 Events and counters
-----------------------

Each event sets its sticky STATUS bit and adds to the counters as listed below.

=============== ====== =========== ======= ====================================
Event           STATUS RULE_BREAKS DROPPED Raised by
=============== ====== =========== ======= ====================================
SPACING         [0]    +1                  Rule 1
ORDER           [1]    +1                  Rules 3 and 4
FEW_RESIDUALS   [2]    +1                  Rule 4
INCOMPLETE      [3]    +1                  Closing an incomplete bundle
BAD_CHANNEL     [4]    +1                  Rule 4
NO_BUNDLE       [5]    +1          +1      Rule 5, or a head drop (section 4)
SLOT_REUSE      [6]    +1                  Rule 2
OVERFLOW        [7]                +1      RE buffer full (section 4)
=============== ====== =========== ======= ====================================

The counters count events, not cycles. One beat can raise two events (a
residual that closes an incomplete bundle and breaks the order, for example),
and a head drop can fall in the same cycle, so RULE_BREAKS can grow by 3 and
DROPPED by 2 in one cycle. BUNDLES counts the words written to the matrix store
and DETECTED the beats transferred on the LLR stream.

An event that the tap raises for a bus beat sets its STATUS bit and counters at
the third clk_core edge after the edge that samples the beat at the west pins,
and OVERFLOW at the fourth.

4 Data REs
==========

The accepted data REs of a bundle wait in the RE buffer, which holds 256 REs in
at most 32 runs of consecutive REs of one bundle. An RE that finds 256 REs or
32 runs held is dropped and flags OVERFLOW. The RE at the head is handled as
follows:

1. If its bundle is no longer complete (after a SLOT_START of its bank), it is
   dropped and flags NO_BUNDLE.
2. If its bundle is complete and its matrix is written, it is issued when the
   LLR stream has room (section 5.3) and at least K cycles after the previous
   issue.
3. Otherwise it waits while the bundle is factored.

REs that are not dropped leave on the LLR stream in the order in which they
entered the block. When the stream has drained, and no core reset or counter
clear has occurred, DETECTED + DROPPED equals the number of data-RE beats
accepted in ACTIVE. The
detector issues one RE every K cycles at most. At K = 8 this equals the densest
rate of the bus, so REs that gather during an llr_tready stall inside a dense
data symbol stay in the RE buffer until the symbol ends.

After a SLOT_REUSE, the old slot's REs still queued for bank b are dropped at
the head as in item 1. If the new slot has already completed a bundle with the
same index by the time such an RE reaches the head, the RE is instead detected
with the new slot's matrix and settings. In both cases the order of the beats
and the balance of DETECTED and DROPPED still hold. An RE that is no longer
held at the SLOT_START (rule 2 of section 3.3) is detected with its own slot's
matrix and settings, whether it is then in the detector or in the output FIFO.

5 LLR stream
============

5.1 Handshake
-------------

The stream follows AXI4-Stream without TKEEP, TSTRB, TID or TDEST. Once
llr_tvalid is 1, it stays 1 and llr_tdata, llr_tlast and llr_tuser stay
unchanged until the cycle in which llr_tready is 1. A clk_core reset is the one
exception: it discards a beat that was presented and not taken. Each RE is one
packet, and llr_tlast is 1 on every beat.

5.2 Beat format
---------------

The LLR of layer l and symbol bit j is field n = 8l + j, held in
llr_tdata[6n+5:6n] as a 6-bit two's-complement value from -31 to +31. A positive
LLR favours bit value 0. Bit j = 2k is bit c_k of the in-phase component and
bit j = 2k + 1 bit c_k of the quadrature component, with the bit mapping of
3GPP TS 38.211. Layer l is the layer whose channel beats carry layer number l.
The fields in use are listed
below, and all other fields and llr_tdata[127:96] are 0.

=========== === ================= ==========================
Modulation  m   Layer 0 fields    Layer 1 fields (two layers)
=========== === ================= ==========================
QPSK        1   0 to 1            8 to 9
16-QAM      2   0 to 3            8 to 11
64-QAM      3   0 to 5            8 to 13
256-QAM     4   0 to 7            8 to 15
=========== === ================= ==========================

The arithmetic that produces the LLRs is given in the block specification
(doc/plan.rst, section 2.7). The context of the RE is carried in llr_tuser as
listed below.

=========== ============== ====================================================
Bits        Field          Content
=========== ============== ====================================================
[7:0]       bundle         Bundle index of the RE
[8]         bank           Bank of the RE's slot
[9]         two_layers     Layer count of the RE's slot
[11:10]     modulation     Modulation of the RE's slot
[15:12]     sequence       Transferred beats modulo 16, 0 for the first beat
                           after a core reset
=========== ============== ====================================================

The sequence number counts transferred beats, not REs, so a dropped RE leaves no
gap. Drops are reported by DROPPED, STATUS and cfg_irq.

5.3 Rate and backpressure
-------------------------

Backpressure is absorbed before issue by the credit rule of the block
specification, so the consumer may hold llr_tready low for any time without
loss of a presented beat. With llr_tready held high and REs ready, beats follow at
one per K cycles. While llr_tready is low, arriving REs gather in the RE buffer
and are dropped as overflows once it is full.

6 Configuration port
====================

The configuration port is an AXI4-Lite slave on clk_cfg with 12-bit addresses
and 32-bit data. It behaves as follows:

- All responses are OKAY. cfg_wstrb is ignored, and writes are whole-word
  writes.
- The write address and write data may arrive in either order or together. Each
  is held until both are present, and one write is handled at a time. The next
  write address and data are accepted after the response has been taken.
- cfg_awready, cfg_wready and cfg_arready are registered, so no ready depends
  combinationally on a valid.
- A write changes its register no later than the edge at which cfg_bvalid
  rises. A read accepted after that edge returns the new value.
- Read data are returned in request order. The slave may hold cfg_arready low
  until the previous read data have been taken.
- Addresses outside the map read 0 and ignore writes. An address whose bits
  [1:0] are not 0 is outside the map. Writes to read-only registers are
  ignored.

7 Registers
===========

The register map is given in the following table. All fields reset to 0.
Bits outside the listed fields read 0 and ignore writes.

======= =============== ====== =================================================
Address Name            Access Content
======= =============== ====== =================================================
0x000   CTRL            RW     [0] ENABLE, [5:4] CARRIER
0x004   LOADING         RW     [15:0] diagonal loading, unsigned, f=22
0x008   IRQ_ENABLE      RW     [7:0] one enable per STATUS bit
0x00C   STATUS          R/W1C  [7:0] sticky event bits, [8] ACTIVE (read only)
0x010   DETECTED        RO     Beats transferred on the LLR stream
0x014   DROPPED         RO     REs dropped
0x018   BUNDLES         RO     Bundles written to the matrix store
0x01C   RULE_BREAKS     RO     Events of STATUS bits 0 to 6
0x020   COUNTER_CLEAR   WO     [0] = 1 clears the four counters, reads 0
0x024   ID              RO     0x46530100 + K
======= =============== ====== =================================================

The register fields act as follows:

- CTRL.ENABLE allows the tap to start at the next SLOT_START of its carrier.
  Clearing it lets the current slot finish (section 3.2).
- CTRL.CARRIER is written only while ENABLE reads 0 before the write. The tap
  uses it in IDLE and latches it at the start of a slot.
- LOADING is copied into the bank's settings at each SLOT_START, so a write
  takes effect at the next slot. LOADING must be at least 64 (2^-16 at f=22).
  Below that, a covariance eigenvalue under 2^-16 of full-scale power can
  saturate the whitening matrix W, and detection then fails.
- STATUS bits 0 to 7 are set by the events of section 3.4 and cleared by
  writing 1. A written 0 and bit 8 are ignored. A write is taken at the
  clk_cfg edge at which the later of the write address and the write data is
  accepted, and at which cfg_bvalid rises. The clear acts in one clk_core cycle,
  the first after that edge, so an event in that cycle or later leaves its bit
  set.
- COUNTER_CLEAR acts in both clk_core cycles of the clk_cfg cycle after the
  write is taken, and an event counted in either of them is lost.
- The four counters are 32 bits wide and wrap.
- ID reads 0x46530106 at K = 6.

The clk_core registers (STATUS and the counters) are read directly across the
synchronous boundary. A read returns a value that the register held between the
edge at which the read address is accepted and the edge at which cfg_rvalid
rises.

8 Collisions
============

Requests that can meet on one register, bit or resource are listed below with
the outcome. Where the order is free, any outcome of the listed kind is
correct.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Requests
     - Outcome
   * - Read and write of one address accepted at the same clk_cfg edge
     - The read returns the value before the write
   * - Read and write of different addresses at one edge
     - Independent, order free
   * - Write address before, after or with the write data
     - The same write
   * - A STATUS clear and that bit's event in one of the two clk_core cycles
       of the clear
     - The bit stays set (the event wins)
   * - COUNTER_CLEAR and a counted event in one of the two clk_core cycles of
       the clear
     - The counter reads 0 and the event is lost (the clear wins)
   * - Two events of one counter in one cycle
     - Both are counted
   * - Two sources of one STATUS bit in one cycle
     - The bit is set, and both events are counted
   * - CTRL write while ENABLE reads 1
     - ENABLE is written, CARRIER is kept
   * - CTRL write while ENABLE reads 0
     - Both fields are written
   * - ENABLE set again while a disabled slot is finishing
     - The slot goes on, and the next SLOT_START starts a slot as usual
   * - LOADING write during a slot
     - Used from the next SLOT_START
   * - SLOT_START of bank b while REs of bank b are queued
     - SLOT_REUSE, and the REs are handled as in section 4
   * - Core reset while a beat is presented and not taken
     - The beat is discarded and not counted
   * - W1C or COUNTER_CLEAR during a core reset
     - No effect, since the core registers are in reset

9 Interrupt
===========

cfg_irq is a clk_cfg register loaded with the OR of (STATUS[7:0] and
IRQ_ENABLE[7:0]). It rises at the first clk_cfg edge after an enabled bit is
set, and falls at the first clk_cfg edge after all enabled bits have been
cleared or disabled.

10 Resets
=========

10.1 Reset windows
------------------

Each reset port is asserted asynchronously, and its effect is defined in rising
edges of the port's own clock. The edges are named in the table below.

=========== ====================================================================
Edge        Event
=========== ====================================================================
E1          First edge at which the port is sampled low
E2          Last edge at which a handshake of the domain can complete
E3          First edge at which the domain's registers are reset
F1          First edge at which the port is sampled high
F1, F2      Registers are still reset
F3          First edge at which a handshake of the domain can complete
=========== ====================================================================

From just after E2 until just after F2, the handshake outputs of the domain are
held at 0. They are cfg_awready, cfg_wready, cfg_bvalid, cfg_arready and
cfg_rvalid for clk_cfg, and llr_tvalid for clk_core. A master may present a
request in the first cycle after F2, and it is taken at F3. The port must be
held low for at least one sampling edge. After a core reset the tap handles the
bus beats sampled from F2 on.

10.2 One reset alone
--------------------

Each reset acts on its own domain only. What each clears or keeps is given in
the following table.

========================== ======================================== ================================
Item                       rst_core_n alone                         rst_cfg_n alone
========================== ======================================== ================================
Bus repeater               Runs on, latency unchanged               Runs on
Tap                        IDLE, open bundle and bank state cleared Finishes its slot, then stops
Complete and ready bits    Cleared                                  Kept
RE buffer, pipelines       Cleared, queued REs lost                 Kept, REs detected
Presented LLR beat         Discarded                                Kept
Sequence number            Restarts at 0                            Kept
STATUS, counters           Cleared                                  Kept
CTRL, LOADING, IRQ_ENABLE  Kept                                     Cleared (ENABLE 0, CARRIER 0)
cfg_irq                    Follows the cleared STATUS               0 from E3
AXI4-Lite transaction      Completes normally                       Lost
========================== ======================================== ================================

After a core reset with ENABLE still 1, the tap starts at the next SLOT_START of
the carrier in CTRL.CARRIER. After a configuration reset, the slot in progress
is finished with its own settings, and the tap stops at the next SLOT_START of
its carrier. An AXI4-Lite master with a transaction open at a configuration
reset must be reset with the port or abandon the transaction.
