.. ----------------------------------------------------------------------------
.. plan.rst  Fuxin-SD specification, floorplan and clocking
.. ----------------------------------------------------------------------------

==============================
Fuxin-SD Block Specification
==============================

1 Design
========

Fuxin-SD is the interference-whitened MU-MIMO sphere detector of one component
carrier in a 5G NR handset modem. It detects up to two own layers on four receive
antennas, at up to 256-QAM, and delivers 6-bit max-log LLRs. The block is hardened
as one flat ASAP7 macro, closed at 1.0 GHz at the SS corner (0.63 V, 100 C). The
modem places four identical instances in a row, one per carrier, and a 141-bit
broadcast bus runs through all of them from west to east.

Everything seen at the ports and registers, including the bus contract and
the reset behaviour, is specified in the interface document
(doc/interface.rst).

1.1 Data flow
-------------

Each bus beat is registered at the west edge and again at the east edge, and
leaves the block two cycles after it entered. The tap beside the input register
keeps the beats of the instance's carrier. Channel estimates and DMRS residuals go
to the covariance accumulator and the matrix unit, which write one 384-bit word per
PRB bundle into the matrix store. Data REs wait in the RE buffer until their
bundle's word is written, and then pass through the whitening stage, the four
search levels and the LLR unit. They leave on the AXI4-Stream port in the order in
which they arrived.

The units are listed below in data-flow order. The module names are fixed.

=================== ================ ==================================================
Unit                Module           Function
=================== ================ ==================================================
Bus repeater, tap   ``bus_tap``      Two-stage repeater, carrier filter, beat decode,
                                     bundle completeness and ordering checks
Covariance          ``cov_accum``    Residual outer products per bundle, scaling by
                                     the residual count, diagonal loading
Matrix unit         ``matrix_unit``  Cholesky factor, whitened channel, 2x2 R and
                                     2x4 whitening-rotation matrix W
Matrix store        ``matrix_store`` Six 256x128 SRAMs, two banks of three slices
RE buffer           ``re_buffer``    Two 256x64 SRAMs as one 256-RE FIFO, run queue,
                                     head checks and issue
Whitening           ``whiten``       y~ = W y per RE
K-best search       ``kbest_level``  Four real-valued levels, sorted insertion
LLR unit            ``llr_unit``     Max-log LLRs, output FIFO, AXI4-Stream master
Register file       ``cfg_regs``     AXI4-Lite slave on clk_cfg, status and counters
=================== ================ ==================================================

1.2 Rates and the sizing parameter K
------------------------------------

K, the number of paths kept per search level, is a top-level parameter of
``fuxin_sd``. It is planned at 6 and accepted from 4 to 8. After the first
synthesis it is set within that range so that the cell count comes nearest to
the specification's estimate of 50,000. Every accepted K gives about four times
that, so the smallest, K = 4, is chosen. The corrected cell count is derived in
section 4.5, and the outline, derived once from the netlist at K = 4, is frozen
(section 7.1).

One RE leaves every K cycles, which is 1000/K RE/us at 1.0 GHz. The bus delivers
at most one beat of a carrier every 8 cycles (125 RE/us), and a 100 MHz carrier at
30 kHz subcarrier spacing needs 273 PRBs x 12 subcarriers x 14 symbols per 0.5 ms,
which is 91.7 M RE/s. The detection rate at each accepted K is compared with both
figures in the table below.

=== ========= =========== ==============
K   RE/us     vs carrier  vs bus maximum
=== ========= =========== ==============
4   250.0     2.73        2.00
5   200.0     2.18        1.60
6   166.7     1.82        1.33
7   142.9     1.56        1.14
8   125.0     1.36        1.00
=== ========= =========== ==============

At K = 8 the detector runs exactly at the densest RE rate of the bus. REs that
gather during an llr_tready stall in a dense data symbol are then held by the RE
buffer until the symbol ends, because issue can't run faster than arrival. At
K <= 7 the backlog drains during the symbol.

2 Arithmetic
============

This specification fixes all widths, roundings and saturations, so that the
netlist matches the reference model bit for bit. The K-best principle and the
partial Euclidean distances (PEDs) follow the reference paper on energy-efficient
adaptive K-best MIMO decoders, Section II. The input word lengths (received
signal 16 bits, channel 14 bits) follow its Section III-A. Its adaptive word
length is not used.

2.1 Notation
------------

All values are two's-complement integers with an implied scale. The operators
used in this section are defined in the following table.

================ ==============================================================
Notation         Meaning
================ ==============================================================
f=N              value = integer x 2^-N
rnd(x, s)        (x + 2^(s-1)) >> s with an arithmetic (floor) shift, s >= 1,
                 which is round-half-up
satW(x)          x clamped to [-2^(W-1), 2^(W-1) - 1]
usatW(x)         x clamped to [0, 2^W - 1]
rsqrt(x)         isqrt(floor(2^38 / x)) for an integer x in [1, 2^24 - 1],
                 with isqrt the exact integer square root (floor)
conj(), \|z\|^2  complex conjugate, I^2 + Q^2
================ ==============================================================

Complex values are (I, Q) = (real, imaginary). Complex products and sums are
exact, and each sum is formed over all its terms before it is rounded once, so
the order of accumulation never changes a result. The result of rsqrt is at most
2^19 (20 bits unsigned). It is the largest integer u with u*u*x <= 2^38,
which a radix-2 or radix-4 digit recurrence gives exactly. Callers clamp x into
range first.

The main signals and their formats are listed below.

=========================== ========= ======= ====================================
Signal                      Bits      Scale   Note
=========================== ========= ======= ====================================
Received RE y, residual e   16 I/Q    f=15    per antenna
Channel H                   14 I/Q    f=13    in the integer constellation scale
Covariance C                24        f=22    10 values, 16 real components
Cholesky factor L           18 I/Q    f=15
Pivot inverse inv_j         20 u      f=8
Inverse T = L^-1            22 I/Q    f=8
Whitened channel G          20 I/Q    f=10
r00, r11, r01               16        f=4
inv_r00, inv_r11            20 u      f=16
Whitening matrix W          16 I/Q    f=7     2 x 4
Whitened RE y~              16 I/Q    f=4
PED                         20 u      f=4     saturates at 2^20 - 1
LLR                         6         f=0     saturates at +-31
=========================== ========= ======= ====================================

2.2 Covariance accumulator
--------------------------

A bundle carries n residual vectors e (12 <= n <= 255). The accumulator forms
the interference-plus-noise covariance as follows, for antennas a and b::

    acc_aa  = sum(eI_a^2 + eQ_a^2)                                 f=30
    acc_ab  = sum(e_a conj(e_b)),  a > b
              Re = eI_a eI_b + eQ_a eQ_b,  Im = eQ_a eI_b - eI_a eQ_b
    recip   = floor(2^24 / n)
    C_x     = sat24(rnd(acc_x * recip, 32))     each real component, f=22
    C_aa    = min(C_aa + loading, 2^23 - 1)     loading 16 bits unsigned, f=22

The loading is the slot's diagonal loading (interface document, LOADING
register). The hand-off word to the matrix unit holds C in the order c00, c11,
c22, c33 (real), then c10, c20, c30, c21, c31, c32 (Re before Im), value v at
bits [24v+23:24v]. It also holds H as h[l][a] for layer l = 0..1 and antenna
a = 0..3, with I at [28(4l+a)+13 : 28(4l+a)] and Q at
[28(4l+a)+27 : 28(4l+a)+14]. An absent layer is zero.

The accumulator takes a residual every 8 cycles without a stall. Its hand-off
to the matrix unit is two bundles deep. Each 16 x 16 product is built over two
pipeline stages from four-bit slices of one factor, because a single multiply
stage missed the period by 153 ps after placement (run r05).

2.3 Matrix unit
---------------

The matrix unit takes C, H and the layer count, and computes the store word.
Each step below is a function of these inputs only, and a non-positive pivot is
clamped as written.

Step A, Cholesky factor, for j = 0..3::

    d_j   = max(1, rnd((C_jj << 8) - sum_{k<j} |L_jk|^2, 8))       f=22
            (d_0 = max(1, C_00))
    inv_j = rsqrt(min(d_j, 2^24 - 1))                               f=8
    for i > j:
      s_ij = rnd((C_ij << 8) - sum_{k<j} L_ik conj(L_jk), 8)        f=22, per component
      L_ij = sat18(rnd(s_ij * inv_j, 15))                           f=15

Step B, inverse T = L^-1, lower triangular, with T_jj = inv_j (real)::

    for i > j:
      u_ij = rnd(sum_{k=j}^{i-1} L_ik T_kj, 15)                     f=8
      T_ij = sat22(rnd(-(inv_i * u_ij), 8))                         f=8

Step C, whitened channel G = T H, 4 x layers::

    G_il = sat20(rnd(sum_{k<=i} T_ik H_kl, 11))                     f=10

Step D, triangular R::

    a00     = max(1, min(2^24 - 1, rnd(sum_i |G_i0|^2, 14)))        f=6
    inv_r00 = rsqrt(a00)                                            f=16
    r00     = sat16(rnd(a00 * inv_r00, 18))                         f=4

With two layers::

    a01     = rnd(sum_i conj(G_i0) G_i1, 14)                        f=6
    r01     = sat16(rnd(a01 * inv_r00, 18))                         f=4
    a11     = rnd(sum_i |G_i1|^2, 14)                               f=6
    d_r     = min(2^24 - 1, max(1, rnd((a11 << 2) - |r01|^2, 2)))
    inv_r11 = rsqrt(d_r)
    r11     = sat16(rnd(d_r * inv_r11, 18))

With one layer, r01, r11 and inv_r11 are 0.

Step E, whitening-rotation matrix W = Q^H L^-1, 2 x 4::

    P_lc = rnd(sum_{i>=c} conj(G_il) T_ic, 8)                       f=10
    W_0c = sat16(rnd(P_0c * inv_r00, 19))                           f=7
    t_c  = rnd((P_1c << 1) - conj(r01) * W_0c, 1)                   f=10, two layers
    W_1c = sat16(rnd(t_c * inv_r11, 19))                            f=7, two layers

With one layer, W_1c is 0.

The matrix unit accepts a new bundle at least every 104 cycles and writes its
word at most 1,000 cycles after the hand-off (section 4). A write that meets a
read of the same bank waits, and the matrix unit holds the word until it is
taken.

2.4 Store word
--------------

The word of one bundle is 384 bits, held as three 128-bit slices. Its layout
is given in the following table.

======= ============= =========================================================
Slice   Bits          Content
======= ============= =========================================================
0       [32c+31:32c]  W_0c, c = 0..3, Re in [32c+15:32c], Im in [32c+31:32c+16]
1       [32c+31:32c]  W_1c, same layout
2       [15:0]        r00
2       [31:16]       r11
2       [47:32]       Re r01
2       [63:48]       Im r01
2       [83:64]       inv_r00
2       [103:84]      inv_r11
2       [104]         two_layers
2       [127:105]     zero
======= ============= =========================================================

2.5 Whitening
-------------

For each RE the whitening stage forms the two whitened layer values::

    y~_l = sat16(rnd(sum_c W_lc y_c, 18))                           f=4

It accepts at most one RE every K cycles.

2.6 K-best search
-----------------

The search runs over four real-valued levels, in the order given below. Each
symbol is an odd integer x in [-(P-1), P-1], with P = 2^m and m = 1, 2, 3, 4 for
QPSK, 16-QAM, 64-QAM and 256-QAM. In the table, b is the level's target, r its
diagonal element and rr the reciprocal used for the first child.

===== ============ ======================================== ======= =========
Level Symbol       b                                        r       rr
===== ============ ======================================== ======= =========
1     x1I = Re s1  Re y~_1                                  r11     inv_r11
2     x1Q = Im s1  Im y~_1                                  r11     inv_r11
3     x0I = Re s0  Re y~_0 - (Re r01 x1I - Im r01 x1Q)      r00     inv_r00
4     x0Q = Im s0  Im y~_0 - (Im r01 x1I + Re r01 x1Q)      r00     inv_r00
===== ============ ======================================== ======= =========

For a one-layer RE, levels 1 and 2 have a single point x = 0 with a PED
increment of 0.

The children of one parent are generated in Schnorr-Euchner order::

    z     = b * rr                                                  f=20
    x0    = 2 * (z >>> 21) + 1, clamped to [-(P-1), P-1]
    delta = +2 if z >= (x0 << 20), else -2
    order x0, x0+delta, x0-delta, x0+2 delta, x0-2 delta, ...
          skipping points outside the range; the first min(K, P) are the children
    e     = sat18(b - r * x)                                        f=4
    inc   = min(2^20 - 1, (e * e + 8) >> 4)
    PED   = min(2^20 - 1, parent PED + inc)

No parent can place more than K children among the K best of a level, so
min(K, P) children per parent are enough. Each child list is computed in a
pipeline ahead of the merge, one parent per cycle, so that no multiplier sits
inside the merge loop.

The sort key is {invalid, PED}, 21 bits. An invalid entry has the key 2^20 and
sorts after all valid ones. Each level holds two K-entry lists in flops and
uses them alternately for successive REs. The merge of one RE runs as follows:

1. Parents arrive in the order in which the previous level emits its survivors.
   Level 1 receives the root (valid, PED 0) followed by K-1 invalid parents.
2. Fill. The first child of each arriving parent is inserted into the filling
   list. An invalid parent gives an invalid entry. A new entry is placed after
   all held entries whose keys are less than or equal to its key.
3. Drain, K cycles. In each cycle the head (smallest) entry is removed and
   emitted as a survivor, and the next child of that entry's parent is inserted
   among the remaining K-1 entries by the same rule. If that parent has no
   further child, or the head is invalid, an invalid entry is inserted.

Survivors carry their validity, PED and the symbols chosen so far. The sorted
insertion (compare the new entry with all held entries, then shift) is the only
one-cycle loop in the design. Everything else is pipelined around it.

2.7 LLR computation
-------------------

For each RE the LLR unit takes the valid final survivors. The bits of one PAM
component x with P = 2^m follow the mapping of 3GPP TS 38.211::

    c_0 = (x < 0);  u = |x|
    for k = 1..m-1:  c_k = (u > 2^(m-k));  u = |u - 2^(m-k)|
    symbol bits:     b_2k = c_k(I),  b_2k+1 = c_k(Q)

For each layer l in use and each symbol bit j = 0..2m-1, d0 and d1 are the least
PEDs among the valid survivors with bit j equal to 0 and to 1. The LLR is then
computed as follows::

    both seen:       LLR = clamp(rs(d1 - d0, llr_shift), -31, 31)
                     rs(v, 0) = v,  rs(v, s) = (v + 2^(s-1)) >>> s
    only 0 seen:     LLR = +31
    only 1 seen:     LLR = -31

Layer 0 is s0 and layer 1 is s1. The placement of the LLRs on the stream is
given in the interface document.

3 Control and storage
=====================

3.1 Bus tap
-----------

The tap decodes the beats of the instance's carrier and applies the bus
contract of the interface document. It holds the state listed below.

=========================== =========== ==================================================
State                       Size        Use
=========================== =========== ==================================================
Tap state                   IDLE/ACTIVE Whether a slot is in progress
Latched carrier             2 bits      Carrier of the slot in progress
Current bank                1 bit       Bank of the slot in progress
Settings sets               2 x 7 bits  two_layers, modulation, llr_shift per bank
Loading                     2 x 16 bits Diagonal loading per bank
Open bundle                 index,      Residual count (saturating at 255), channel
                            flags       columns received, broken flag
Last bundle index           8 bits      For the increasing-index rule, per slot
Spacing counter             3 bits      Cycles since the last accepted beat, up to 8
Complete bits               2 x 256     Bundle present with all channel beats
=========================== =========== ==================================================

The settings are held per bank and loaded at the slot-start beat of that bank.
Each RE carries its bank bit through the RE buffer, whitening, search and LLR
stages, and each stage uses the settings of that bank. The last REs of a slot
are therefore detected with their own slot's settings while the next slot's
bundles are being factored.

3.2 RE buffer and issue
-----------------------

The RE buffer is one 256-entry FIFO of 128-bit REs, built from two 256x64 SRAMs
(antennas 0 and 1 in ``u_low``, antennas 2 and 3 in ``u_high``). A flop queue of
32 runs records {bank, bundle, count} for consecutive REs of one bundle. An RE
that finds 256 REs held, or whose run can't be queued because 32 runs are held,
is dropped and counted as an overflow.

The head RE is examined as follows:

1. If the bundle's complete bit is clear, the RE is dropped (head drop).
2. If the bundle is complete and its matrix-store ready bit is set, the RE is
   issued when the LLR unit grants a credit and at least K cycles have passed
   since the last issue.
3. If the bundle is complete and not ready, the head waits. The matrix unit is
   still factoring the bundle.

At issue the RE buffer reads the matrix store and takes its bank's settings as
they stand in the issue cycle. The RE, its bank, bundle and those settings
appear on ``re_*`` two cycles after the issue, aligned with the store's read
word. A write and a read of one RE-buffer SRAM in the same cycle
are resolved in favour of the write, and the issue waits one cycle.

The tap's ``slot_start`` is high in the cycle after it decides a slot-start
beat of bank b, and the bank's complete and ready bits are cleared at the end of
that cycle. In that cycle a head RE of bank b withdraws a launched issue, and
it is examined again from lookups made after the clear. ``bank_busy[b]`` counts
the runs of bank b held after the current cycle's write and issue or drop, so
the REs that raise SLOT_REUSE are exactly those that the new slot's bits decide.

3.3 Matrix store
----------------

Bank b holds the bundles of the slots whose slot-start beat selected bank b,
addressed by bundle index. Each bank has three 256x128 SRAMs, one per slice
(``u_bank0_slice0`` to ``u_bank1_slice2``), and 256 ready bits in flops. A
slot-start beat for bank b clears that bank's ready bits. A store write sets the
bundle's ready bit.

A read returns the 384-bit word two cycles after ``read_enable``, one cycle in
the SRAM and one in the registered bank multiplexer. The macros are single-port,
so a write and a read of one bank in the same cycle are resolved in favour of
the read. The write waits one cycle. Because reads come at most once every K
cycles, a write never waits longer than one cycle.

3.4 Output FIFO and credit
--------------------------

Because the bus can't be stopped, backpressure on the LLR stream is absorbed
before issue. The depth of the output FIFO is set by the credit rule::

    L_issue = 55 + 4K
    depth   = floor((L_issue + K) / K) + 2

Here L_issue is the latency in cycles from issue to the FIFO write. An RE is
issued only when the FIFO has room for it and for all REs already in flight. The
two entries beyond the REs in flight keep issue running at one RE per K cycles
while the port holds a beat. With llr_tready low, issue stops once the credits
run out, and REs gather in the RE buffer. The stream never loses or repeats a
beat that it has presented, except at a clk_core reset, which discards it.

The FIFO holds 20 places at K = 4 and 13 at K = 8. The last of these places is
a head register that drives the stream ports, so that llr_tdata and llr_tuser
come straight from flops (run r05 missed the 450 ps output budget through the
FIFO read select). An RE that arrives while the FIFO behind the head is empty
is written to the head directly and gains no cycle.

3.5 Register file and the clock boundary
----------------------------------------

The register file ``cfg_regs`` is the only module with both clocks. Its
AXI4-Lite slave and the configuration registers run on clk_cfg. The sticky
status bits and the counters run on clk_core and are read directly. The carrier
number, enable and loading go to the core directly. Because the rising edge of
clk_cfg coincides with every other rising edge of clk_core, each path between
the domains is an ordinary synchronous path and no synchronizer is used.

A command from clk_cfg to clk_core is a level held for one clk_cfg cycle, which
is two clk_core cycles. COUNTER_CLEAR is such a level and does the same in both
core cycles, so a counted event in either of them is lost. A STATUS clear can't
be a level, because an event in the first core cycle would be set and then
cleared in the second (R27). Each STATUS write therefore flips a toggle and
leaves its bit mask, and the core applies the mask in the one cycle in which
the toggle differs from its core copy. Events from the core are held in
core-domain flops and are kept while clk_cfg is in reset.

4 Budgets
=========

The derived budgets are listed in the following table. Each is shown by a
testbench run or a flow report, as the last column says.

======================= ======================= ======================= ====================
Budget                  Figure                  Basis                   Shown by
======================= ======================= ======================= ====================
Bus latency             2 cycles, fixed         At most 3 allowed       All bench runs
Detection rate          1000/K RE/us            One RE per K cycles     ``test=workload``
Matrix unit interval    <= 104 cycles           13 beats x 8 cycles     ``make unit-matrix``
Matrix unit latency     <= 1,000 cycles         RE buffer depth         ``make unit-matrix``
RE buffer               256 REs, 32 runs        Latency and stalls      ``test=overflow``
Output FIFO             20 places at K = 4      Credit rule             ``test=backpressure``
Cells                   218,136 (r12)           Estimate 220,000        Section 4.5, run r12
Flip-flops              28,586 (r12)            About 13,000 at K = 6   Section 4.5, run r12
======================= ======================= ======================= ====================

4.1 Matrix unit interval
------------------------

The bus contract spaces the beats of one carrier at least 8 cycles apart and
gives each bundle at least 12 residual vectors. The shortest bundle is therefore
a one-layer bundle of 12 residuals and one channel beat, 13 beats or 104 cycles.
A matrix unit that takes longer falls behind by the difference on each bundle.
Over a DMRS symbol of 137 bundles, an interval of 112 cycles (derived from
two-layer bundles) would lose 136 x 8 = 1,088 cycles, and the first data symbol
would then overflow the RE buffer. The interval must therefore be 104 cycles or
less. The covariance hand-off is two deep, so a bundle can wait while the
matrix unit finishes the previous one.

The matrix path's unit testbench (tb/matrix_unit_tb.sv, ``make unit-matrix``)
measures the interval with the hand-off kept full, averaged over two results
because the two engines finish in pairs. It is 99.5 cycles for a two-layer
bundle and 78.0 cycles for a one-layer bundle. At the densest bus spacing no
bundle is lost and every bundle has the same latency, so no backlog builds
up.

4.2 Matrix unit latency against the RE buffer
---------------------------------------------

While a bundle is being factored its REs wait at the head, and REs of later
bundles queue behind them. At the densest spacing of 8 cycles, 1,000 cycles of
latency bring in 125 REs, which is less than half of the 256 entries. The
remaining 131 entries cover an llr_tready stall of about 1,000 cycles at the
densest arrival rate. An empty buffer covers 256 x 8 = 2,048 cycles.

In the unit testbench the latency from a bundle's first bus beat to its
ready bit in the matrix store is 388 cycles for a two-layer bundle and 337
cycles for a one-layer bundle, of which 199 and 156 cycles are spent after
the hand-off.

4.3 Bus latency
---------------

With two register stages and no other state, the repeater's west-to-east latency
is 2 cycles in all instances, whatever the state of the logic and during either
reset. The input register stands against the west pins and the output register
against the east pins. The path between them crosses the core width of 214.9 um
on M6 within one cycle. The port budgets of the bus are derived in section 8.2.

4.4 Scan capacity
-----------------

Full scan uses 80 chains of at most 400 flops, which holds 80 x 400 = 32,000
flops. The plan's 48 chains held 19,200 flops against an estimate of 13,000 at K
= 6, but the first synthesis at K = 4 has 25,880 flops, so the chain count was
raised to 80. At the chosen K the stitched netlist has 28,172 scan flops, and
the longest chain holds 356 (run r12). One load of 400 bits at the 200 MHz shift
clock takes 2 us.

4.5 Cell count
--------------

The specification estimated about 50,000 placed cells. The first synthesis (run
r01, K = 6) gave four times that, and no accepted K comes near the estimate,
because about half of the cells lie in the matrix path, whose size does not
depend on K, and the search levels stay large at every K. The matrix path
(covariance accumulator, matrix unit and whitening) must form about 1,000
bit-products per cycle to take one bundle every 104 cycles (section 4.1). Each
search level beyond the first holds two sorted K-entry lists, two child-key
tables and K child lanes in flops (section 2.6). The synthesized cells of each
unit are listed below, at K = 6 from run r01 and at K = 4 from run r12.

=========================== ========== ========== ==========
Unit                        Cells K=6  Cells K=4  Flops K=4
=========================== ========== ========== ==========
matrix_unit (two engines)   58,382     64,704     6,429
cov_accum                   18,562     21,535     3,428
whiten                      19,258     17,935     1,553
Search level 1              7,208      11,632     1,338
Search level 2              18,817     24,157     3,287
Search level 3              25,981     23,874     3,102
Search level 4              26,538     23,483     3,088
llr_unit                    12,187     14,323     3,214
bus_tap                     5,669      5,673      1,189
re_buffer                   5,007      4,895      813
matrix_store                4,475      4,477      899
cfg_regs                    1,268      1,361      242
Top level, reset_sync                  87         4
Total                                  218,136    28,586
=========================== ========== ========== ==========

The RTL was re-staged for timing after run r01, which added pipeline registers
to most units, so the two columns differ by more than the change of K. At K = 4
the matrix path takes 104,174 cells (48%) and the search levels 83,146 (38%). Of
the 218,136 standard cells, 17,361 are buffers and 22 are ties, which leaves
200,753. The estimate and the locked limit are derived as follows::

    estimate  = 218,136, rounded up to the next 10,000  = 220,000 cells
    limit     = 2 x 220,000                             = 440,000 cells

The limit is locked with the sign-off limits. The specification's 50,000 is
kept beside it as the original estimate, which every accepted K exceeds for the
reasons above.

5 Clocks, resets and test
=========================

5.1 Clocks
----------

clk_core (1.0 ns) and clk_cfg (2.0 ns) are divided from one source at the modem
top. The rising edge of clk_cfg coincides with every other rising edge of
clk_core, and the two clocks are timed together in both modes. Both clock pins
are at the southwest corner, where the modem's clock trunk runs.

The limits on the two trees are listed below. They are measured on the routed
database at SS with the 5% late derate.

=================================== =========== ==========================================
Quantity                            Limit       Reason
=================================== =========== ==========================================
Insertion delay, both clocks        <= 350 ps   The top balances the four instances
Skew, each clock                    <= 80 ps    Requirements
clk_cfg insertion vs clk_core       <= 30 ps    Paths from clk_cfg to clk_core are
                                                timed with both arrivals
=================================== =========== ==========================================

At the estimated outline the farthest sinks lie about 290 um (Manhattan) from
the clock pins, in the northeast corner of the logic just below the SRAM row.
The SRAM clock pins of slice 1, at about (132, 145) um, are 277 um away because
the macros are flipped to put the clock pin at their south end. Without the
flip they would be 360 um away, and the tree would reach 360 to 400 ps with the
derate. No flops are placed in the SRAM channels.

At the frozen outline (core 214.9 x 322.4 um) the farthest sinks, the
matrix-store read registers between the SRAMs, lie about 480 um from the clock
pins.

The first tree was built by the flow's tree builder (run r04) and missed every
limit, because the builder balances the gated branches coarsely and adds
levels behind each clock gate. The trees are therefore built by the project's
own clock-tree hook. Each clock gate is copied next to every group of at most
30 of its registers within 45 um (40 up to run r18; see below), with the same
enable and test enable, and ungated registers and SRAM clock pins get SLVT leaf buffers. A four-way tree of
equal depth joins the leaf drivers, and a trunk repeated every 100 um joins
its root to the pin. clk_cfg is then delayed at its pin until its mean
insertion matches clk_core's, because a clk_cfg tree near the corner would
otherwise launch the cfg-to-core paths about 290 ps early, and each bit would
need hold buffers.

With the M5 wire estimate the best repeater chain costs 0.56 ps per um at SS
with the derate, so the wire to the farthest sinks alone takes about 270 ps.
The own tree reaches 396.8 ps with 52.3 ps of skew and 3.0 ps between the two
clocks (run r09), and 368.8 ps once routed and extracted (run r10). The 350 ps
insertion limit is not met there.

The nets above the leaf drivers (trunk and branches) are therefore routed on
M6 and M7, whose resistance per um is about 0.6 times that of M5, while the
leaf nets stay on the signal layers. The clock-gate copies share their
originals' enable and test enable nets, so those nets are repaired for slew
and capacitance once the copies exist, ahead of timing repair. Routed so,
clk_core has 344.6 ps of insertion and 51.8 ps of skew (run r11). The clk_cfg
pin delay was then matched to the M5 estimate of clk_core, which lies 58.8 ps
above the routed mean, so clk_cfg ended 48.9 ps late and missed both of its
limits in that run.

From run r14 on, the tree stage and the routing hook estimate wires with
figures calibrated against the routed, extracted database of run r12
(section 8.5). With them clk_core's estimated mean arrival at SS lies within
3 ps of the extraction, and clk_cfg is balanced to arrive 3.5 ps after
clk_core in the estimate, the offset that r12's extraction shows for that
estimate. Up to run r12 the tree was estimated with the M6 figures, which put
clk_core's mean arrival 34 ps above the extraction.

The leaf nets, from a clock-gate copy or leaf buffer to its registers, run on
M2 and M3, whose resistance the clock estimate leaves out, since it is fitted
to the trunk and branches. The ASAP7 kit holds register clock pins to 60 ps of
slew at TT. On run r18, with groups of up to 40 registers, one leaf net of 36
registers reached 65.1 ps at TT once routed and extracted (37.3 ps in the
tree stage's estimate), and sign-off's clock check failed on its 13 farthest
pins. Across r18's 1,290 leaf nets the routed slew follows the register count
more than the span: the worst net of at most 30 registers reached 45.0 ps
(925 nets), of 31 to 34 registers 50.5 ps, and of 35 to 40 registers 65.1 ps.
From run r19 on, a group holds at most 30 registers, which costs a quarter
more leaf drivers (1,615 on r19 against 1,290 on r18). Routed, r19's worst
clock pin reached 54.0 ps at TT, on u_llr_unit/g_entry[16].entry_clk (27
registers), which reached 44.0 ps on r18, so the routed slew of a net varies
by about 10 ps from run to run, and the tree stage, whose estimate leaves the
leaf layers' resistance out, does not predict it.

The tree stage therefore estimates the routed slew at TT of each leaf net's
worst clock pin from the group alone, once the groups are formed, and halves
a group again, as often as needed, while its estimate is over 42 ps. The
estimate is::

    slew = 2.90 ps + 0.494 ps x registers + 16.7 ps x SRAMs + 0.206 ps/um x L

where L is the length of a rectilinear spanning tree over the clock pins
and a driver at their centroid. It was fitted by least squares to the 1,615
leaf nets of run r22 (commit ed41d78), whose final database was
extracted at TT. The driver type (ICGx8DC or BUFx12f) moved the fit by
0.2 ps and is not used. ICGx8DC is the kit's largest clock gate, so a slow
gated leaf can only be split. The error of the estimate on that build is
listed below, as the routed slew less the estimate. The last two rows give
the worst error of two simpler fits, for comparison.

=============================== ========= ==================================
Quantity                        Value     Note
=============================== ========= ==================================
Worst error                     17.2 ps   u_llr_unit/g_entry[16].entry_clk,
                                          27 registers, 51.6 ps routed
                                          against 34.4 ps estimated
99th percentile                 8.1 ps
95th percentile                 3.4 ps
Median                          -0.4 ps
Lowest                          -6.8 ps
Standard deviation              2.0 ps
Worst, half-perimeter as L      21.7 ps   Refitted
Worst, counts without L         26.5 ps   Refitted
=============================== ========= ==================================

The limit is 60 ps less the worst error, rounded down to 42 ps. The highest
estimate of that build was 41.0 ps, so on its placement the tree stage
splits no group and builds the same tree as before. The limit rests on one
routing. On r19 the same net reached 54.0 ps, and if its placement was the
same as on commit ed41d78 its error there was 19.6 ps, which would put the
limit at 40 ps. At 40 ps the tree stage splits five leaves of the LLR unit's
entry registers (27 registers each, estimates 40.1 to 41.0 ps) and adds five
clock-gate copies.

5.2 Clock gating
----------------

Clock gates are instantiated through the ``clock_gate`` wrapper (ports clk,
enable, test_enable, gated_clk), which holds one ICGx1_ASAP7_75t_R cell. They are
placed per unit and per register group of at least 16 flops, a few dozen in
all. Pipeline data registers behind a valid bit are the usual groups. Each
gate's enable is ORed with its domain's synchronized reset, so that each gated
group receives edges during reset. Each gate's test enable is scan_en.

5.3 Resets
----------

Each reset port is asserted asynchronously and passes a ``reset_sync`` wrapper
of two plain flops on its own clock. The synchronized reset is active high and
is used synchronously everywhere else. The ASAP7 scan flops have no
asynchronous reset, so no other flop has one. Valid bits, state registers
and counters have a reset. Datapath registers have none. The bus repeater has no
reset and passes the bus with the same latency while the instance is in reset.

The handshake outputs of a domain are forced low combinationally by its
synchronized reset, so no transfer completes at an edge at which the logic
behind the port is in reset. The reset windows in clock edges and what each
reset alone does are given in the interface document.

5.4 Scan
--------

Scan flops are swapped in after synthesis and stitched by location after global
placement, by a project script, because the flow's own scan insertion doesn't
serve ASAP7. The chains are listed below.

=========================== ================================================
Item                        Rule
=========================== ================================================
Chains                      80, scan_in[i] to scan_out[i]
Length                      At most 400 flops
clk_cfg flops               On chains of their own
Synchronizer first stage    Never the last flop of a chain
Clock gates                 Test enable is scan_en
Shift mode                  Both clocks at 5.0 ns, scan_en held at 1
=========================== ================================================

In the RTL, scan_in is unused and scan_out is tied low until the chains are
stitched. The chain's last register also drives its functional loads, so the
stitch puts a port buffer (BUFx4f) between it and scan_out.

The first stitch comes before the clock tree, so neighbours in a chain hang on
different leaf drivers. On run r12, 13,474 of the 28,092 steps between
registers crossed from one leaf driver to another, and the tree stage put
24,599 hold buffers on the shift paths. Once the trees exist, the chains are
stitched again along the leaves. The leaf groups of each clock are split
into 80 compact regions of about equal register count by recursive
bisection, one chain to a region, numbered from west to east. Inside a region
the chain visits the leaf groups in an order that stays under one branch
buffer where it can. On r12's tree this leaves 1,267 leaf changes, and
between registers on one leaf driver the hold slack at FF is at least 11 ps
before any buffer. The synchronizer rule and the port buffers are kept.

scan_en reaches the SE pins of 28,172 scan registers and 1,250 clock gates.
It is distributed by a buffer tree of its own, built in the tree stage: leaf
buffers (BUFx4f) each drive at most 32 pins within 40 um, clock-gate copies
and registers together, and BUFx12f buffers join at most 12 of them a level
up to a root beside the pin. On the placement estimate the worst SE slew at
SS is 135 ps against the 320 ps limit, so the routed wire can be more than
twice the estimate before a pin fails.

6 Memories
==========

The memories are listed below. The fakeram views are abstract and typical-only,
so all figures that depend on them (SRAM timing, power and IR drop) are
estimates.

===================== ================= ===== ================ =================================
Instances             Macro             Count Size (um)        Content
===================== ================= ===== ================ =================================
u_bank{0,1}_slice0    fakeram_256x128   2     16.72 x 84.0     W row 0
u_bank{0,1}_slice1    fakeram_256x128   2     16.72 x 84.0     W row 1
u_bank{0,1}_slice2    fakeram_256x128   2     16.72 x 84.0     R, reciprocals, two_layers
u_low, u_high         fakeram_256x64    2     16.72 x 42.0     Antennas 0-1 and 2-3 of an RE
===================== ================= ===== ================ =================================

The SRAMs are reached only through the ``sram_256x128`` and ``sram_256x64``
wrappers (clk, chip_enable, write_enable, address, write_data, read_data). The
fakeram read data appears one cycle after the edge that samples the enable.
The typical view gives 218 ps from clock to read data, or 240 ps with the 10%
derate, which leaves room for the bank multiplexer and a register within the
cycle.

The macro area is 6 x 16.72 x 84 + 2 x 16.72 x 42 = 9,831.4 um2.

7 Floorplan
===========

7.1 Outline
-----------

The core is a rectangle 1.5 times as tall as it is wide, at 54% starting
utilization over standard cells and macros. It was derived once, from the cell
area of the netlist frozen at K = 4 (A_cells = 27,590.9 um2, run r12) and the
macro area of section 6 (A_macros = 9,831.4 um2)::

    A_core      = (27,590.9 + 9,831.4) / 0.54   = 69,300.6 um2
    W           = sqrt(69,300.6 / 1.5)          = 214.943 um
                  down to 3,980 sites of 0.054  = 214.920 um
    H           = 1.5 x 214.920                 = 322.380 um (1,194 rows of 0.270)
    A_core      = 214.920 x 322.380             = 69,285.9 um2
    utilization = 37,422.3 / 69,285.9           = 54.01%

W and H are rounded down to the site width and the row height only, which
moves the utilization by less than 0.2%. The die adds a margin of 2.160 um to
the core on each side for pin access. The outline is listed below.

=========== ======================================== ===================
Item        Corners (um)                             Size (um)
=========== ======================================== ===================
Die         (0.000, 0.000) to (219.240, 326.700)     219.240 x 326.700
Core        (2.160, 2.160) to (217.080, 324.540)     214.920 x 322.380
=========== ======================================== ===================

The die area is 71,625.7 um2, inside the locked goal of 71,300 to 71,700 um2.
The flow writes these numbers as they stand and no longer derives them from
each synthesis, so a new netlist moves neither the die nor the macros nor the
pins. It changes only the utilization.

7.2 Macro placement
-------------------

The six matrix-store SRAMs form one row along the north edge, in three pairs.
Each pair holds one slice, bank 0 to the west and bank 1 to the east. The
native fakeram pins are on the west edge of the macro and the clock pin is at
its north end. The bank 0 macro is rotated by 180 degrees (R180) and the bank 1
macro is mirrored about the horizontal axis (MX). The pins of a pair then face
each other across a channel of about 12 um, which holds that slice's bank read
multiplexer, and both clock pins are at the south end, nearest the clock root
and the logic.

From west to east the pairs hold slice 0 (W row 0), slice 2 (R) and slice 1
(W row 1). The read registers, write staging and whitening for each row of W
then sit below their slice, and R sits in the middle above the first search
levels. The width of the row is derived as follows::

    6 x 16.72 um + 3 x 12 um  = 136.32 um
    214.92 um - 136.32 um     = 78.60 um, two gaps of 39.30 um

The outer pairs stand against the west and east core edges, and the two gaps
between pairs face only the pinless backs of the macros. The row fills the top
84 um of the core, so its south edge is at about y = 240.5 um.

The two RE-buffer SRAMs stand one above the other against the west edge,
oriented so that their pins face east towards the tap, 1.08 um (four rows)
apart. The upper macro stays below the bus band. When the two macros abutted,
each was moved onto the M4 track grid on its own, and the router left an M4
spacing error on their shared edge (run r10). The gap lies inside the macro
halo, so no row is placed in it.

Halos keep cells away from the macro edges, and soft blockages lower the
global placer's density in the pair channels. Any flop that global placement
still puts under one is moved south of its channel before the chains are
stitched (flow/channel_flops.tcl). Detailed placement can push a flop back
in from the side (run r24), so the move is repeated after each legalization
of the place stage (flow/channel_legal.tcl); on run r25 that repeat moved
the flop out, and the final database has none in a channel.

7.3 Logic regions and the bus band
----------------------------------

The bus band crosses the block at mid-height. The input register stands against
the west pins and the output register against the east pins, and the band's
wires run on M6. The RE buffer stands against the west edge below the band,
with the tap above it. The covariance accumulator and the matrix unit occupy the
west half. The search levels run from the middle of the die down towards the
south edge, and the LLR unit and output FIFO stand against the LLR stream pins.
The register file stands in the southwest, beside the clock pins and the
AXI4-Lite pins.

The 384-bit matrix read that feeds the whitening multipliers is the most
congested region. Splitting it by slice, with each slice's whitening below its
own pair, keeps each 128-bit read local.

7.4 Pins
--------

The pins are allotted to the edges as listed below. The committed pin-order
file holds the order and offsets.

======= ===== ========================================================= ===========
Edge    Pins  Content, in order                                         Layer
======= ===== ========================================================= ===========
West    141   bus_in_valid, bus_in_tag, bus_in_data, in the bus band    M4 and M6
East    141   bus_out_* at the west offsets                             M4 and M6
South   419   clk_core, clk_cfg, rst_core_n, rst_cfg_n at the west      M5
              end, then AXI4-Lite (107), scan (161), LLR stream (147)
======= ===== ========================================================= ===========

Each east pin has exactly the offset and layer of its west pin. The bus band is
27.1 um tall and centred at mid-height. The 419 south pins on the 214 um
edge leave about 0.51 um per pin, against the 0.288 um pin pitch of the
pin-order file.

7.5 Power grid and IR drop
--------------------------

Signals route on M2 to M7. The power grid is built as listed below.

=========== ======================= ================================================
Layer       Use                     Note
=========== ======================= ================================================
M1, M2      Rails along the rows
M5          Straps                  Cross the SRAMs' M4 supply pins
M6          Straps
M7          Straps, supply pins     The modem's M8 and M9 grid lands on them
=========== ======================= ================================================

The requirements allow a static drop of 2% per rail for the block and the
modem's grid together, because the two drops add. The block takes 1% of the
typical supply of 0.7 V, which is 7 mV per rail at its M7 pins, and the modem's
grid takes the other 1%. The analysis uses 3 mW per 256x128 SRAM and 2 mW per
256x64 SRAM (22 mW for the eight macros) and the standard-cell power of the
sustained workload. Nothing is routed or placed above M7.

A row's M1 and M2 rails reach the grid only where an M5 strap crosses them,
through one M2-M5 via stack. Beside the SRAM halos and at the east edge a
rail can run up to 5.1 um past its last stack. On run r12 a BUFx12f leaf
buffer of the clock tree, which draws 47.6 uA, sat 4.4 um into such a rail
end and set the block's peak at 0.98% on VDD and 1.00% on VSS, while the
median pin saw 0.03%. Within the 2.7 um that the strap pitch allows, such a
cell sees about 0.6%. Before global routing, every strong clock cell (BUFx12f,
BUFx16f, BUFx24 and the ICGx8DC copies) farther than 3 um from the nearest
VDD stack on its rail is therefore moved beside it and legalized, which moves
4 cells of r12's tree. Halving the M5 pitch would bound every rail end at
2.4 um, but it doubles the via stacks through M3 and M4, which carry over
half of the signal wire, so the placement rule was chosen.

7.6 Routing
-----------

Signal nets are routed on M2 to M7 and the clock nets above the leaves on M6
and M7. The detailed router places access vias on M1 pins only where their
M1 enclosure lies within the pin (via-in-pin on M1). Without that rule it
reached the CLK pin of 16 of the 1,250 ICGx8DC clock gates through a V1 on
the short M1 hook at the pin's end, and at 4 of them that V1 stood 18 to 21
nm from the pin's own V1 at the corner, under the 23 nm of rule V1.S.2. The
router does not hold that rule, and sign-off found one of the four on r12.

8 Timing constraints
====================

8.1 Modes
---------

The constraints are written by mode and, within a mode, by clock and interface.
The modes are listed below.

======= ============================== ====================================================
Mode    Clocks                         Settings
======= ============================== ====================================================
func    clk_core 1.0 ns, clk_cfg 2.0   Setup uncertainty 30 ps, hold 10 ps, at SS and FF
        ns, synchronous 2:1
shift   Both clocks 5.0 ns             scan_en held at 1 by case analysis
======= ============================== ====================================================

Cell and net delays carry a 5% derate early and late. The fakeram macros carry
10%, since they have a typical view only. LVT cells are used freely, and SLVT
cells are at most 32% of all cells.

8.2 Port budgets
----------------

The port delays count from the mean clock arrival at the registers. They are
listed in the following table.

=============================== =========== =============== ====================
Ports                           Clock       Input delay     Output delay
=============================== =========== =============== ====================
bus_in_*                        clk_core    350 ps
bus_out_*                       clk_core                    650 ps
llr_tready                      clk_core    450 ps
llr_tvalid, tdata, tlast, tuser clk_core                    450 ps
cfg_*                           clk_cfg     1.0 ns          1.0 ns
scan_en, scan_in, scan_out      clk_core    20% of period   20% of period
=============================== =========== =============== ====================

The bus output is budgeted with an output delay of 650 ps, which is tighter
than the 350 ps of the requirements. In a row of abutted instances the driving
instance's clock-to-pin time (at most 1000 - 650 = 350 ps) is the arrival that
the receiving instance's 350 ps input delay assumes, so one period holds both
halves of the crossing. Because both budgets count from the mean register
arrival, the insertion delay is not taken from the 350 ps. What remains for
the output is clock-to-output, the path to the pin and the offset of the east
registers' clock from the mean. On the first clock tree (run r04, mean
clk_core insertion 562 ps at SS) the worst bus output slack was +13.0 ps. The
margin is small, so the bus output paths are read after every clock-tree run. Inputs are driven by a BUFx2_ASAP7_75t_R and outputs
are loaded with 4 fF.

8.3 Exceptions
--------------

The reset ports are asynchronous inputs. They are bounded by a maximum delay
that ignores the clock latency, with the hold check removed, and their
synchronizers time everything after the first stage. No other exception is
planned. Each exception carries a written reason in the constraint file.

8.4 Repair margins
------------------

The flow repairs timing against the placement estimate (section 8.5), while
sign-off reads extracted parasitics with the derates of section 8.1. The
margins below are the error of the estimate against r12's extraction for the
paths each repair acts on, at the corner that decides it.

==================================== ========= ============================== ==================================
Repair                               Margin    Error it covers                Stages
==================================== ========= ============================== ==================================
Setup                                40 ps     38.0 ps, SS, first percentile  Floorplan, placement, clock tree
Hold, every endpoint                 10 ps     8.0 ps, FF, 0.1th percentile   Clock tree
                                               (launch and capture on one
                                               leaf driver)
Hold, launch and capture on          26 ps     24.3 ps, FF, worst on r14      Before global routing
different leaf drivers                         (17.0 ps, 0.1th percentile,
                                               on r12)
Hold, endpoints fed from a port      35 ps     34.5 ps, FF, worst             Before global routing
Capacitance                          30%       Routed nets up to 1.43 times   Clock tree, design repair
                                               the estimate (99th percentile)
Slew                                 25%                                      Clock tree, design repair
Fanout (flow only)                   64 loads                                 Clock tree, design repair
==================================== ========= ============================== ==================================

Before global routing an internal endpoint gets only as many hold buffers as
its setup slack allows (25 ps a buffer, 10 ps left over). What the margins
leave is repaired on the routed database by the ECO stage (section 8.6).
Up to run r12 the setup and hold margins were a flat 20 ps. With them the
tree stage found 25,105 endpoints below the hold target, and r12 still ended
with 63 setup and 48 hold misses after extraction. Run r14 set the
other-leaf target at 20 ps; 24 endpoints then missed hold at FF by up to
4.3 ps after extraction, and one of them, a shift step between two leaf
drivers whose launching register had no setup slack for a slower Vt, was
left for a delay buffer. The target is now that worst error, rounded up.

8.5 Wire estimate
-----------------

The tree stage and the routing hook time the design with wires estimated from
placement. The estimate was compared net by net with the extracted parasitics
of r12's routed database, and the results are listed below.

=============================== ==================== ==================== ===================
Quantity                        Platform estimate    Extracted            Flow setting
=============================== ==================== ==================== ===================
Signal capacitance              0.173 fF/um          0.170 fF/um          0.170 fF/um
Signal resistance               32.3 ohm/um          42.4 ohm/um (nets    42.4 ohm/um
                                                     over 50 um, vias
                                                     included)
Routed over estimated length    —                    1.025                —
Clock capacitance (M6 figure)   0.176 fF/um          0.160 fF/um          0.176 fF/um
Clock resistance (M6 figure)    11.9 ohm/um          fitted               5.0 ohm/um
=============================== ==================== ==================== ===================

The resistance gap of the signal nets lies in the vias, 2.76 cuts a pin on
average, which the platform figure leaves out. The clock tree has two kinds of
net: the trunk and branches on M6 and M7 at about 0.12 fF/um, and the leaf
nets on M2 and M3, which hold 81% of the clock wire. No one per-um figure fits
both, so the clock resistance is the value that puts clk_core's mean arrival
at SS within 3 ps of the extraction. It is a fitted figure, not a layer's.

The error that remains is per net. Capacitance spreads from 0.57 to 1.43
times the estimate and resistance from 0.35 to 2.2 times (first to 99th
percentile by length), and the skew between two leaf drivers is off by up to
about 18 ps. The repair margins of section 8.4 are taken from the endpoint
slack error that this leaves.

8.6 ECO stage
-------------

After detailed routing the flow runs an ECO stage on the routed database
(flow/eco.tcl and flow/eco.mk, make eco) in sessions: extraction, repair,
routing and figures. The extraction session extracts the routed database
with the platform's rules and writes the SPEF. It runs on its own because
the extraction rewrites the wires of the database that it reads (run r18: a
sample of 4,338 nets held 200,584 wire codes in the routed database and
37,997 afterwards, and sign-off's drc found 34,568 V1.M2.EN.2 markers on a
database written after it). The repair session reads the routed database
and that SPEF once for each of SS, TT and FF, and only then the constraints,
so that the port budgets' reference register is chosen on extracted
arrivals (run r17). It repairs in this order:

1. Setup at SS: every combinational cell on a path within the setup target
   is swapped to SLVT, round by round. The SLVT cells keep the footprint and
   pins of their LVT and RVT twins, so no wire changes. Registers keep their
   Vt.
2. Hold by Vt: on each path below the hold target at any corner, the first
   cell (the launching register first) that can move one step to a slower
   Vt and keep the setup target through its output does so. A swap that
   breaks the setup target is undone. No wire changes.
3. Slew by Vt: the driver of each net with a pin over its limit moves to
   SLVT.
4. Only if slew, clock-pin slew or hold misses remain: a leaf clock net with
   a register clock pin above 57 ps at TT gets a copy of its driver for the
   farther half of its pins. The driver of each net with a pin over its slew
   limit is sized up two steps in its buffer or inverter family (a driver at
   the largest size keeps the nearer half of its loads, and the farther half
   get a buffer). Each endpoint still below the hold target gets delay
   buffers in front of its pin, as far as its setup slack at SS allows
   (25 ps a buffer, 10 ps left over). Only new and resized cells are
   legalized, with the others locked in place.

With Vt swaps alone, the swaps are listed, and the routing session applies
them to the routed database. Otherwise the repair session removes the wires
of every net with a new, moved or resized pin, and of every net of a cell
within 1 um and one row of a placed cell, since such a cell can lose the
access point that its pins' wires use. The global router routes those nets
incrementally and the session writes its database. The routing session runs
the detailed router on that database with the flow's settings. The router
keeps the other nets' wires and routes the changed nets from their new
guides. If it stops on a pin without an access point (DRT-1231), that pin's
net loses its wires too and the session runs again, at most three times in
all. Antennas are then repaired, the fillers put back and the supplies
connected. A digest of every net's wires (length, vias and the whole wire
encoding) is taken before and after the routing session, and the stage
fails if more than 100 nets that the repair did not change have other
wires. The aim is none, but the router's repair passes route again every
wire inside a window that holds a violation, so a neighbour of a new cell
can move; each moved net is listed in the stage's wires report, and the
second round and sign-off extract the whole block again. The bound stops
the stage when the router lays whole regions anew. On run
r14 the same incremental route had been tried from the repair session's own
database, whose wires the extraction had rewritten, and the router saw 5.6
million violations in its first pass.

The incremental route has been tried on r22's routed database only. With
one hold buffer (31 changed nets, 29 of them beside the placed cell) the
repair session took 7 min, and the router found no violation in the first
part of its first pass, but twice stopped on DRT-1231 at the scan enable pin
of a flop 20 um from the buffer, on a net that the repair had not touched,
after its 8 min of pin access. A third try with that net's wires removed,
as the routing session now does, routed to zero violations, but 4 of the
217,334 untouched nets had other wires, so the stage failed at the wire
comparison, whose bound was then zero. Each moved net was within 1.5% of
its length (cov_matrix[279] 25.70 to 25.84 um; a matrix engine net 74.56 to
73.70 um with two vias fewer), and the bound is now 100. With it, the rest
of the stage ran on that database: the second round changed nothing, and
the figures read +6.3 ps setup at SS and +3.0 ps hold at FF. In run r23
the stage ran by make from a clean build: one hold buffer, 31 changed nets,
routing on the first try in 29 min to no violation, 5 of 217,335 other
nets moved (each within 1.5% of its length), the second round with nothing
to change, +6.9 ps setup at SS and +3.0 ps hold at FF; the whole stage took
62 min.

A routing step is followed by a second round: extraction and repair again on
the new routing, with Vt swaps only, applied to the new routing. The
figures session takes the ECO's database, extracts it again and writes the
setup, hold, electrical and clock-pin slew figures at SS, TT and FF (make
eco-figures). The final stage, the views and sign-off take the ECO's
database. The resizer's own repair commands are not used here, because its
Vt swap stopped with a segmentation fault on extracted parasitics.

8.7 ECO targets
---------------

The ECO aims at 5 ps of setup slack at SS and 3 ps of hold slack at every
corner in its own figures. The targets must cover the error of those
figures against sign-off, and the change of slack that the ECO's own routing
step brings. The measured error is listed in the following table, as the
ECO's worst slack less sign-off's. The ECO's figures are printed to 0.1 ps.

======= =================== ============= =============== ==================
Run     Endpoint            ECO (ps)      Sign-off (ps)   Error (ps)
======= =================== ============= =============== ==================
r18     FF hold             +3.0          +3.02           under 0.1
r19     FF hold             +0.8          +0.52           0.3
r21     FF hold             +0.8          +0.14           0.66
r22     FF hold             +1.1          +1.05           0.05
r22     SS setup            +6.3          +6.28           0.02
======= =================== ============= =============== ==================

On r22 each possible cause was compared on the final database. The ECO's
extraction and sign-off's are the same (resistance and capacitance equal on
every one of 3,000 nets compared). Sign-off's libraries differ from the
kit's only in the condition of the clock gates' clock arcs, not in any
delay. The functional-mode constraints (scan_en held at 0) leave the worst
FF hold endpoint at +1.05 ps, as the flow's constraints do. The one term that
differs is the port budgets' reference register: the ECO loads three corners
and takes the register nearest the mean arrival at all of them, while
sign-off loads one corner at a time and takes the register nearest that
corner's mean. On r22 the two references of clk_core differ by 0.015 ps at
FF, and those of clk_cfg by 0.12 to 0.15 ps at each corner. The ECO now
writes this offset for each clock and corner in its figures. The 0.66 ps of
r21 could not be examined, since its build no longer exists.

The largest error seen is therefore 0.66 ps. Its routing step changes only
the nets that the repair changed and a few neighbours (the wire comparison
lists them and fails the stage beyond 100), and the second round repairs the
slack that those nets move, from an extraction of the new routing. The
detailed router's spread between runs (section 8.8) moves the slack that the
ECO starts from, not its error. The targets of 5 ps and 3 ps leave 4.3 ps
and 2.3 ps over the largest error, so sign-off's worst setup and hold must
lie at or above 4.3 ps and 2.3 ps on a run whose ECO reached its targets.
On r22 the ECO of release 1.3 did not reach the hold target (it buffered only
endpoints below 0.5 ps), so sign-off's FF hold of +1.05 ps was below it.

8.8 Routing repeatability
-------------------------

The flow's routing stages run at a pinned 14 threads. On run r22 the global
routing stage was run twice more from r22's own tree-stage database (make
route-repeat REPEAT_STAGE=grt), and all three results were the same file,
with equal guides on all 217,366 nets. The detailed router was run again
from r22's global routing with its first two passes only (make route-repeat
REPEAT_ARGS="DETAILED_ROUTE_END_ITERATION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1"),
and its violation counts at every tenth of each pass equalled r22's (72,936
after the first pass, 9,904 after the second).

Run r23 built commit 06098f5 in a fresh clone. Its synthesis, floorplan,
global placement and detailed placement databases were the same files as
r22's, but its tree-stage database was not. It held the same cells at the
same places with the same connections (a digest of every instance and net:
make route-repeat REPEAT_STAGE=cts, DIGEST_KIND=cells), in another order:
869 nets and 19 scan enable buffers stood at other places in the database's
object lists. Global routing of it gave r22's guides on every net. The
detailed router, which takes nets and pins in the database's order, read
12,876 violations at 30% of its first pass against r22's 13,009, and ended
at 1,204,762 um and 2,243,645 vias (r22: 1,204,636 um and 2,244,099). The
detailed router therefore repeats from one file, and parts from a file whose
object order differs.

Four repeats of the tree stage from r22's placed database, with address-space
randomization on, gave four different files (two of them 56 nets apart in
order). With it off (setarch -R), two repeats in one folder gave one file,
but a repeat in another folder and one with another environment each gave
a third and a fourth. The order followed memory addresses in the stage's
own scripts: the scan chain restitch and the scan enable tree deleted cells
and nets in the order of a list of object handles sorted as strings, which is
the order of their addresses, and the database gives the slots of deleted
objects to the next objects created (the repair buffers and their nets, the
scan enable tree). Both scripts now delete in name order. Two repeats of the
stage, in different folders with different environments and randomization
on, then gave every instance, net and pin in the same order. Their files
still differ in 36 bytes: the numbers of two masters' headers (OA33x2 and
NOR3x1 in SLVT) are swapped, in the order in which the stage's timing repair
first used each master. Whether those numbers move the detailed router has
not been measured; the routing of two such tree-stage databases is the next
step, and the release runs of 1.4 come after it. Until the routing repeats,
the ECO works on whatever routing a run has, and its targets (section 8.7)
rest on its error against sign-off on that routing, not on the spread.

Run r26 built the design and flow files of run r25 again in another fresh
clone with an empty build, through detailed routing. Every database, from
synthesis to the routed one, was the same file as r25's (cmp), so these two
clean builds routed alike; the master header numbers came out the same
this time. One pair does not show that every pair will, and the stages
after routing were not repeated.

9 Module interfaces
===================

Each core-domain module takes clk (clk_core), reset (synchronized, active high)
and scan_en. Pulses are one cycle wide. The names and widths below are fixed.
The ports of each unit are listed in the following table, one link to a line.

=============== ======================================================================
Module          Ports
=============== ======================================================================
bus_tap         | in bus_in_valid, bus_in_tag[11:0], bus_in_data[127:0]
                | out bus_out_valid, bus_out_tag[11:0], bus_out_data[127:0]
                | in cfg_enable, cfg_carrier[1:0], cfg_loading[15:0]
                | in bank_busy[1:0]
                | in complete_query_bank, complete_query_bundle[7:0];
                  out complete_query_hit (combinational lookup)
                | out res_valid, res_first, res_data[127:0]
                  (res_first marks the first residual of a bundle)
                | out chan_valid, chan_layer, chan_data[127:0]
                | out done_valid, done_bank, done_bundle[7:0], done_two_layers,
                  done_loading[15:0] (bundle complete)
                | out re_in_valid, re_in_data[127:0], re_in_bank, re_in_bundle[7:0]
                | out slot_start, slot_bank
                | out set_two_layers[1:0], set_modulation[3:0], set_llr_shift[7:0]
                  (bank b at [b], [2b+1:2b], [4b+3:4b])
                | out tap_active
                | out event_spacing, event_order, event_few_residuals,
                  event_incomplete, event_bad_channel, event_no_bundle,
                  event_slot_reuse
cov_accum       | in res_*, chan_*, done_*
                | out cov_valid, cov_matrix[383:0], cov_channel[223:0], cov_bank,
                  cov_bundle[7:0], cov_two_layers; in cov_ready
matrix_unit     | in cov_*; out cov_ready
                | out store_write_valid, store_write_bank, store_write_bundle[7:0],
                  store_write_word[383:0]; in store_write_ready
matrix_store    | in store_write_*; out store_write_ready
                | in read_enable, read_bank, read_bundle[7:0];
                  out read_word[383:0] (2 cycles after read_enable)
                | in ready_query_bank, ready_query_bundle[7:0];
                  out ready_query_hit (combinational from flops)
                | in slot_start, slot_bank
                | out event_bundle_written
re_buffer       | in re_in_*; out bank_busy[1:0] (bank b holds REs after
                  this cycle)
                | in slot_start, slot_bank
                | out complete_query_*; in complete_query_hit
                | out ready_query_*; in ready_query_hit
                | out read_enable, read_bank, read_bundle[7:0]
                | in set_two_layers[1:0], set_modulation[3:0], set_llr_shift[7:0]
                | in issue_grant; out issue (same cycle as read_enable)
                | out re_valid, re_data[127:0], re_bank, re_bundle[7:0],
                  re_two_layers, re_modulation[1:0], re_llr_shift[3:0]
                  (2 cycles after issue)
                | out event_overflow, event_head_drop
whiten          | in re_*, word[383:0] (the store's read_word)
llr_unit        | in issue; out issue_grant
                | out llr_tvalid, llr_tdata[127:0], llr_tlast, llr_tuser[15:0];
                  in llr_tready
                | out event_detected (one per transferred beat)
cfg_regs        | clk_cfg, reset_cfg, clk_core, reset_core, scan_en
                | cfg_* AXI4-Lite ports, cfg_irq
                | out cfg_enable, cfg_carrier[1:0], cfg_loading[15:0]
                | in the event pulses, tap_active
=============== ======================================================================

The links between ``whiten``, the four ``kbest_level`` instances and
``llr_unit`` belong to the search unit and carry the RE context (y~, r00, r11,
r01, inv_r00, inv_r11, two_layers, modulation, llr_shift, bank, bundle) with each
RE.

The wrappers are listed below. Each SRAM wrapper instantiates its fakeram macro
with the kit's port names (clk, ce_in, we_in, addr_in, wd_in, rd_out).

=============== ===============================================================
Wrapper         Ports
=============== ===============================================================
reset_sync      clk, rst_n, reset
clock_gate      clk, enable, test_enable, gated_clk
sram_256x128    clk, chip_enable, write_enable, address[7:0], write_data[127:0],
                read_data[127:0]
sram_256x64     clk, chip_enable, write_enable, address[7:0], write_data[63:0],
                read_data[63:0]
=============== ===============================================================

10 Verification
===============

This specification and a bit-exact reference model (Python with NumPy) come
before the RTL. The model writes the test vectors into tests/cases/ with their
generator. The self-checking testbench is written from this specification by an
author other than the RTL's, reads those vectors and compares every LLR beat.
It also checks the bus repeater latency and the stream and AXI4-Lite protocols
in all runs. Its runs are listed below.

=================== ==========================================================
Run                 Content
=================== ==========================================================
``workload``        Two slots at 256-QAM with two layers at sustained issue,
                    prints ``FIGURE re_per_us`` and gives the power activity
``backpressure``    Random llr_tready
``modes``           All modulations and layer counts, changed at slot
                    boundaries while REs of the old slot are queued
``dense``           Densest one-layer DMRS symbol, no bundle lost
``rules``           Each rule break of the bus contract, later bundles still
                    detected
``overflow``        RE-buffer overflow with llr_tready held low
``core_reset``      clk_core reset alone in mid-traffic, first access after it
``cfg_reset``       clk_cfg reset alone in mid-traffic, first access after it
``registers``       Register collisions, counter clear, carrier change, ID
``slot_reuse``      SLOT_START of a bank with queued REs, swept over the first
                    issues after a stall
``carrier_switch``  Beats of the old and the new carrier right behind a
                    SLOT_START that changes the latched carrier
=================== ==========================================================

The checks that the sign-off command doesn't make are short project scripts.
Their bars are listed below.

=================== ==============================================================
Check               Bar
=================== ==============================================================
Floorplan           54% starting utilization, aspect 1.5, macros inside and
                    oriented as in section 7.2, keep-outs, pin sides and layers,
                    routing layers M1 to M7, chain count and length
Clock latency       Section 5.1, on the routed database
Vt share            SLVT at most 32% of cells
Pin offsets         West and east bus pins equal in offset and layer
Abutted pair        Two instances timed from Liberty and from extracted netlists
                    agree within 5 ps on every port path at SS, TT and FF
Scan shift          A pattern shifted through every chain of the final netlist
Reset               Four-state Icarus run, no control output unknown after either
                    reset
=================== ==============================================================

11 References
=============

1. Paper on energy-efficient adaptive K-best MIMO decoders: Section II (K-best
   sphere decoding and partial Euclidean distances) and Section III-A (word
   lengths of the received signal and the channel).
2. 3GPP TS 38.211, NR physical channels and modulation: modulation mapping.
