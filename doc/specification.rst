.. ---------------------------------------------------------------------------
.. specification.rst : cd_tracker design specification
.. ---------------------------------------------------------------------------

=========================================
cd_tracker residual-dispersion estimator
=========================================

1 Design
========

cd_tracker measures the residual chromatic dispersion left by the bulk
dispersion filter of the coherent receiver and steers that filter. On request
it takes one 512-sample block per polarization from the filter's output,
transforms it to the frequency domain, and evaluates the constant-modulus
cost of the block after three trial corrections: one register-set offset below
the current setting, the setting itself, and one offset above. The gradient
and curvature of the three costs, averaged over 1 to 64 blocks, give a clamped
Newton step. The block then writes the filter's 1,024-coefficient table for the
new 20-bit setting and commits it on a valid/acknowledge port.

The block is one flat ASAP7 level, ``cd_tracker``, timed at 888.8 ps
(1.125 GHz) at the SS corner (0.63 V, 100 C) with hold also at FF. It holds ten
SRAM macros and about 49,000 placed cells. The ports, registers and protocols
are given in the cd_tracker interface specification. The reference model
(``model/cd_tracker_model.py``) is bit-exact at the ports and status
registers and is the final word on every number below.

1.1 Freeze
----------

The RTL (``rtl/`` and the macro models in ``models/``) is frozen as of commit
91578aa, with BUTTERFLIES at 2. The outline is frozen with it, at 174.96 um by
109.35 um (19,131.9 um2), and so is the south pin order file
``flow/south_pins.txt``. After the freeze an RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

The four-butterfly derivative of section 14 shares this RTL. Its one change
is the default of BUTTERFLIES, which the define ``CD_TRACKER_BUTTERFLIES``
sets and which stays 2 when the define is not set. The block's synthesized
netlist is the same, byte for byte, before and after that change.

The 1.25 GHz grade of section 17 is this RTL as it stands, synthesized and
laid out at 800 ps in the same outline.

2 Units and data flow
=====================

The units below are one module each. Wrappers stand between the logic and every
macro, clock gate and synchronizer.

===================== ====================================================================
Unit                  Function
===================== ====================================================================
tap_ingest            Block request, beat handshake, sign extension, 8 row writes a beat
bank_memory (x8)      fakeregfile_128x64 with its address, read and write registers
permutation_network   Read crossbar from 8 banks to the butterflies, write crossbar back
butterfly (x2)        Radix-2 butterfly with a 14x12 complex multiplier on each input
stage_sequencer       Block sequence, pass and stage control, bank mapping, addresses
coefficient_generator Eight lookup lanes with quarter-wave tables and interpolation
chirp_accumulator     Quadratic phase for four consecutive frequencies per accumulator
coefficient_port      Filter coefficient table write, four coefficients per cycle
cost_lane (x4)        Constant-modulus error, overlap mask, 40-bit saturating sum
loop_filter           Gradient, curvature, history, step division, clamp, setting port
history_memory (x2)   fakeram7_64x28 for the gradient and the curvature history
ring_node             Register ring node and register file on clk_ring
config_sync           Snapshot of the register file from clk_ring to clk_core
status_sync           Status transfer from clk_core to clk_ring
clock_gate            Library clock gate; reset and scan enable force it open
sync_cell             Two-flop synchronizer
reset_sync            Reset synchronizer
===================== ====================================================================

The number of butterflies is the parameter ``BUTTERFLIES`` (2 or 4) of the top
level, set to 2 by the sizing rule of section 9. The butterflies, the network's
butterfly side and the cost lanes (section 7) scale with it. The eight banks
and the eight lookup lanes of the coefficient generator keep their full size at
either value. The banks hold the whole block and its working copy. The chirp
accumulator gives the eight chirps of a quad at once, which the network spreads
over the two cycles of the quad (section 6.2), and the table write takes four
coefficients a cycle. Figures per cycle and per pass below are for two
butterflies unless stated. With four, a quad takes one cycle instead of two.

3 Number formats
================

The formats below are used throughout. Complex values are packed with the real
part in the low half.

========================= ========= =================================================
Quantity                  Bits      Format
========================= ========= =================================================
Tap sample                8         Two's complement, I and Q per polarization
Data word                 2 x 14    Two's complement, {Q, I}; input sample x 32
Coefficient               2 x 12    Two's complement, {Q, I}; unity is 2047 / 2048
Phase word                28        Unsigned, one turn is 2^28
Cost lane sample          2 x 9     Top 9 bits of I and Q (arithmetic shift by 5)
Cost                      40        Unsigned, saturating at 2^40 - 1
History word              28        Two's complement, gradient or curvature / 2^8
Running sum               34        Two's complement
Setting accumulator       26        Two's complement, 20 integer and 6 fraction bits
Setting                   20        Two's complement
========================= ========= =================================================

Rounding is round half to even, written rhe(x, n) for x / 2^n, after every
multiply, every stage scaling, the lookup's interpolation and the cost scaling.
Saturation to n bits clamps to [-2^(n-1), 2^(n-1) - 1].

4 Transforms
============

4.1 Forward transform
---------------------

The 512 input words of one polarization, x[n] = 32 s[n], are transformed in
place by a radix-2 decimation-in-time transform that takes natural order and
leaves the spectrum in bit-reversed order, so that the word at position P holds
bin bitrev9(P). Stage s (0 to 8) pairs positions i and i + h, where h = 256 / 2^s
and bit log2(h) of i is 0. The twiddle of the pair is W^m with

    m = bitrev_s(i >> (log2(h) + 1)) x h,     W = exp(-j 2 pi / 512)

where bitrev_s reverses s bits (bitrev_0 is 0).

4.2 Inverse transforms
----------------------

Each inverse transform takes the bit-reversed spectrum and returns natural
order. Stage s (0 to 8) pairs positions i and i + h, where h = 2^s, with the
twiddle W^-m, m = (i mod h) x 256 / h. Stage 0 reads the captured spectrum and
writes the working copy; stages 1 to 8 work in place on the working copy.

In stage 0 every twiddle is 1, so both multipliers apply a chirp instead. The
pair at positions 2q and 2q + 1 holds bins f = bitrev9(2q) and f + 256. The
chirp of bin f for a trial offset d (in setting units) is c(P) with

    P = (16 d f'^2) mod 2^28,     f' = f for f < 256, else f - 512

The three inverse transforms use d = -offset (below), d = +offset (above) and
no chirp (at the current setting, both multipliers bypassed), in that order.

4.3 Butterfly arithmetic
------------------------

A butterfly multiplies each input by its coefficient or bypasses the multiplier,
then forms the sum and difference and applies the stage scaling:

    p = sat14(rhe(x_re c_re - x_im c_im, 11)) + j sat14(rhe(x_re c_im + x_im c_re, 11))
    top = sat14(rhe(p_a + p_b, k)),   bottom = sat14(rhe(p_a - p_b, k))

The real and imaginary parts are rounded and saturated apart. A twiddle with
m = 0 and the input a of every twiddled stage bypass the multiplier. The stage
scaling k is 1 in forward stages 0 to 4 and in inverse stages 0 to 3, and 0
elsewhere, so that a block passes a forward and an inverse transform with unity
gain. A full-scale tone saturates; a block of the filter's output at the
nominal level does not.

5 Coefficient lookup
====================

Twiddles, chirps and the filter's coefficients all come from one lookup,
c(P) = exp(-j 2 pi P / 2^28), in eight identical lanes. The phase word is split
into the quadrant q = P[27:26], the table index i = P[25:18] and the fraction
u = P[17:6]; P[5:0] is not used. Each lane holds two 256-entry tables,

    C[i] = floor(32752 cos(2 pi i / 1024) + 1/2),   S[i] = floor(32752 sin(2 pi i / 1024) + 1/2)

and interpolates to first order, cos(a + e) = cos a - e sin a:

    e   = (u x 6434) >> 16                       (radians x 2^16)
    c16 = C[i] - rhe(e S[i], 16),   s16 = S[i] + rhe(e C[i], 16)
    c12 = min(rhe(c16, 4), 2047),    s12 = min(rhe(s16, 4), 2047)

The quadrant rotates (c12, s12) to (c12, s12), (-s12, c12), (-c12, -s12) or
(s12, -c12) for q = 0 to 3, giving (cos, sin) of the phase, and the coefficient
is {Q, I} = {-sin, cos}. Twiddles fall on table entries (u = 0). The
first-order step alone leaves at most 0.039 LSB of the 12-bit result; with the
rounding of the tables and products the error before the last rounding is under
0.11 LSB, and under 0.61 LSB after it, at every phase. The model's accuracy
check measures both over every table interval.

6 Bank mapping and pass schedule
================================

6.1 Rows and banks
------------------

A row holds two words of one polarization, at positions 2r and 2r + 1 (word 0
in bits 27:0, word 1 in bits 55:28; bits 63:56 are written as 0). Polarization
p (0 for X, 1 for Y) has rows r = 0 to 255. The bank of a row is a linear
function over GF(2) of the bits of r and p,

    bank(p, r) = p.100 + r0.001 + r1.010 + r2.100 + r3.011 + r4.101 + r5.110 + r6.111 + r7.001

and its address in the bank is {half, p, r[7:3]}, where half is 0 for the
captured block and its spectrum and 1 for the working copy. For fixed p and
r[7:3], r[2:0] maps one to one onto the eight banks, so the mapping is a
bijection.

6.2 Access patterns
-------------------

A pass takes the 256 rows of one polarization as 64 quads of four rows. Each
quad takes two cycles, and each cycle reads two of its rows and, nine cycles
later, writes the same two rows. The four rows of a quad are base + span(D, E)
for two row bits D and E, so their banks are bank(base) + span(bank(D),
bank(E)), which are four distinct banks exactly when bank(D) and bank(E) are
non-zero and differ. The table below gives D and E for every stage, and every
stage passes that test. The rows of one cycle are therefore in distinct banks,
with two butterflies and with four. A beat of ingest writes the rows 4b to
4b + 3 of both polarizations, whose banks are bank(4b) + span(001, 010, 100),
all eight. No bank port therefore takes two accesses in one cycle. The read and
write ports of a bank are separate, and assertions in the sequencer and the
network check in every testbench run that each port sees at most one request a
cycle.

The table below gives the row bits of each stage.

=================== =========== ==================== ================
Transform           Stage       Row bits             Bank images
=================== =========== ==================== ================
Forward             0           D = r7, E = r1       001, 010
Forward             1 to 6      D = r(7-s), E = r0   non-zero, not 001
Forward             7           D = r0, E = r1       001, 010
Forward             8           E0 = r0, E1 = r1     001, 010
Inverse             0           E0 = r7, E1 = r6     001, 111
Inverse             1           D = r0, E = r1       001, 010
Inverse             2 to 7      D = r(s-1), E = r0   non-zero, not 001
Inverse             8           D = r7, E = r1       001, 010
=================== =========== ==================== ================

The four pairs of a quad are numbered j = 0 to 3. In a stage with D, the lower
rows A = base and B = base + E pair with A + D and B + D. Pairs 0 and 1 take
word 0 and word 1 of A and A + D, and pairs 2 and 3 those of B and B + D. In
the stages with E0 and E1 (h = 1), pair j takes both words of row
base + j0 E0 + j1 E1, where j0 and j1 are the bits of j. The base of quad t
(0 to 63) places the bits of t, lowest first, into the six row bits that D and
E leave free. In inverse stage 0 the bits of t go to r5 down to r0 instead, so
that quad t holds bins 4t to 4t + 3 and 4t + 256 to 4t + 259, and pair j takes
bins 4t + j and 4t + j + 256. Its chirps come from lookup lanes j (input a) and
4 + j (input b).

Butterfly k takes pair k in the first cycle of a quad and pair k + 2 in the
second. The first cycle thus holds rows A and A + D (or the first two rows of
an E0, E1 quad) and the second the other two. With four butterflies, butterfly
j takes pair j and the quad takes one cycle.

In each cycle of a pass the read crossbar takes four of the sixteen words in
the banks' read registers to the butterfly inputs, and the write crossbar takes
the four butterfly outputs to the write registers of two banks. With four
butterflies both crossbars carry eight words a cycle.

6.3 Pass schedule
-----------------

A pass is one stage of one polarization, 64 quads in 128 cycles (64 cycles with
four butterflies). Stages alternate polarizations, X then Y, so a row written
by one pass is read by the next pass of its polarization at least 119 cycles
after its write (55 with four butterflies), and no pass waits for a drain. The
last stage of each inverse transform sends its outputs to the cost lanes
instead of the banks.

7 Cost
======

The outputs y[n] of an inverse transform are reduced to 9 bits per part,
y9 = y >> 5, and each word with overlap <= n < 512 - overlap contributes

    (y9_re^2 + y9_im^2 - radius)^2

Both polarizations add into one cost, which saturates at 2^40 - 1. The cost
lanes follow the butterflies, two per butterfly (2 x BUTTERFLIES), because the
last stage of each inverse transform delivers two words per butterfly and
cycle, its top and bottom outputs. The built design therefore has four lanes,
and a four-butterfly array has eight. Lane 2k takes the top output of
butterfly k and lane 2k + 1 its bottom output. Each lane keeps a 40-bit
saturating sum, and the three costs are the saturated sums of their lanes. The
terms are non-negative, so the result does not depend on which lane takes which
word.

8 Loop law
==========

8.1 Gradient and curvature
--------------------------

With the costs below, at and above the setting (Cb, Ca, Cu), each block gives

    G = sat28(rhe(Cu - Cb, 8)),    K = sat28(rhe(Cu - 2 Ca + Cb, 8))

which are written to the history macros at the write pointer w, which then
advances modulo 64. The running sums SG and SK cover the last L entries. When
the fill count has reached L, the entry at (w - L) mod 64 is subtracted first;
at L = 64 this is the entry about to be overwritten, so it is read in the cycle
before the write.

8.2 Step
--------

The step, in 1/64 setting units, is

    step = -sign(SG) x min(round(offset abs(SG) 32 / (L SK)), 64 limit)

where round is floor(x + 1/2) and limit is the STEP_LIMIT register. The step is
0 when SG is 0. When SK is zero or negative the curvature cannot be trusted and
the step is the full limit against the sign of SG. The factor 1/L is the loop
gain: without it the averaged gradient of stale settings makes the loop
oscillate for L of 5 and more.

8.3 Setting
-----------

The setting accumulator adds the step and saturates at -2^25 and 2^25 - 64. The
setting is rhe(accumulator, 6). The six fraction bits let errors below one unit
per block accumulate, so that slow drift and small errors at large L are
corrected.

8.4 History restart
-------------------

The fill count and the running sums are cleared after a core reset and at the
start of a block whose AVERAGING, OFFSET, RADIUS or OVERLAP differs from the
previous block's. A block is compared once its delivery is taken, with the copy
of its last request. After a core reset both history macros are also written with
zeros. An entry is counted only once it has been written after the restart.

8.5 Settling range
------------------

With the reset values of the registers, the reference model settles (the mean
error of every later 32-block window within 6 units) from residuals of up to 300
units either way for a QPSK signal at 2 samples per symbol with a raised-cosine
spectrum of roll-off 0.2, the channel of the model checks. Of 4,160 runs from
100, 200, 250 and 300 units either way, each with 520 channel seeds, 97.7%
settled by block 45 and every run by block 80, the latest at block 74. The 16
runs that settled after block 56 are those of two channel seeds at all eight
residuals. Their noise holds the error 10 or 11 units off zero for longer than
a window after the loop has first converged.

A signal that fills the band, such as QPSK at 1 sample per symbol, keeps the
curvature sum at zero or below, so every step is the full STEP_LIMIT of 256
units, four times the trial offset, and the loop runs away from a residual of
80 units. With STEP_LIMIT at 16 the same signal settles from residuals of up
to 120 units.

9 Block sequence and cycle budget
=================================

The block runs the steps below once per block. R is the filter's request
latency and W its acknowledge latency, at most 32 and 256 cycles. The table
gives both sizes of the butterfly array.

============================================ ============= =============
Step                                         4 butterflies 2 butterflies
============================================ ============= =============
Request and 64 beats of ingest               64 + R        64 + R
Forward transform, 9 stages x 2 passes       1,152         2,304
Inverse transform, offset below              1,152         2,304
Inverse transform, offset above              1,152         2,304
Inverse transform, current setting           1,152         2,304
Pipeline waits and cost reduction            at most 32    at most 32
Loop update, including the division          at most 64    at most 64
Coefficient table write, 256 rows            264           264
Setting valid to acknowledge                 W             W
============================================ ============= =============

The sum is at most 9,640 + R + W with 2 butterflies, 9,928 at the latency
maxima, and 5,032 + R + W with 4 (5,320 at the maxima). The testbench's
workload run, with R and W at their maxima, measured 9,907 cycles between
successive requests (run 4 in runs/).

Both sizes were synthesized at the first synthesis, and the one whose projected
placed count lies nearer 49,000 cells is kept. That was 2 (the synthesis record
in runs/ gives the counts by unit), so the top level's BUTTERFLIES is 2. The
specification's throughput limit is therefore 11,000 cycles per block, counted
between successive requests. The limit of 6,000 cycles holds for four
butterflies only, because with two every pass takes twice as long, and
11,000 cycles is the figure accepted for a two-butterfly array. The
four-butterfly derivative of section 14 is held to 6,000 cycles.

10 Pipeline and unit timing
===========================

10.1 Butterfly pass
-------------------

The pass pipeline below takes 9 cycles from the read address register to the
write edge, within the 10 cycles after which the next stage may start.

===== ====================================================================
Cycle Stage
===== ====================================================================
0     Read address register beside the bank drives the macro
1     Bank read (218 ps, typical-only view), read register beside the bank
2     Network read select, input register at the butterfly
3, 4  Complex multiplies in two stages
5     Product rounding, sum and difference
6     Stage scaling, rounding, saturation, output register
7     Network write select, write register beside the bank
8     Write data, address and mask at the bank pins, captured at the edge
===== ====================================================================

10.2 Unit latencies
-------------------

The units below are pipelines with fixed latencies, counted in clock edges from
the cycle in which an input is presented to the cycle in which its result is
seen at the output.

======================= ======= ==================================================
Unit                    Latency Behaviour
======================= ======= ==================================================
butterfly               5       Inputs registered on entry, outputs registered
coefficient_generator   4       Phase words in, coefficients out, all lanes alike
chirp_accumulator       1       Phases for index t after t advance cycles
cost_lane               4       A word's term is in the total 4 cycles later
history_memory          1       Read data in the cycle after the read
======================= ======= ==================================================

11 Clocks, resets and modes
===========================

The two clocks, clk_core (888.8 ps) and clk_ring (10 ns), are asynchronous.
The register file crosses to the core as a snapshot: the ring side loads
holding registers from the register file when it raises its request, and the
core loads its shadow from them once the request has passed two synchronizer
flops. The core copies the shadow to its working registers in one cycle, 3
cycles before each tap_req, and requests only if ENABLE is set in it. A block
requested again after a failed delivery takes a new copy. Status crosses the
other way after each commit in the same way. A reset clears only the request
and acknowledge flags of a crossing. The holding registers are loaded only when
a request is raised, are never reset, and their clock gates are not opened by
the reset, so a reset on either side cannot change data that the other side is
about to capture. A side raises a new request only once the acknowledge of the
previous one has fallen, so after a core reset no status is sent before the
ring has finished a transfer that the reset cut short.

Both resets are asserted at the pins asynchronously and used synchronously
behind two-flop synchronizers, because the library's scan flops have no
asynchronous reset. A domain is in reset while its synchronized reset is high,
and no port of it accepts a transfer then. Every clock gate but those of the
holding registers is opened by its domain's synchronized reset, so every gated
register with a reset sees it.

11.1 Clock trees
----------------

Each clock has its own tree from its west-edge port. Its leaves drive
clusters of up to 64 registers, the most that a leaf may drive at the slew
aim, because the tree builder's own cluster size left many leaves with a few
registers each (runs/, run 46). The macros' clock pins
hang on the register tree of clk_core, three levels below the port, so that
the banks are clocked a little ahead of their registers, which their one-cycle
paths allow and which saves hold buffers at the bank inputs. The trunks carry
a non-default rule of double spacing. At SS the targets are a skew of at most
40 ps over the registers of each clock and an insertion delay of at most
300 ps; the clock report of the final database is held to them. The tree
builder balances gated and free branches only coarsely, so the repair round
on the routed database delays the registers that are clocked more than
36 ps ahead of the latest. Each gets one buffer in front of the highest
branch above it that the delay leaves ahead of the latest register, and the
round recovers the setup paths that leave such a branch. The buffer adds
about 26 ps at SS in front of a branch, and more in front of a large one, so
each delayed branch is timed again with its buffer in place. A branch that
would then end after the latest register keeps its old clock, and its
children are tried instead.

11.2 Modes and scan
-------------------

In mode func scan_en is 0. In mode shift scan_en is 1 and both clocks run at
100 MHz from the tester, in phase. Twelve mux-D scan chains of SDFH flops, with
lengths within 5%, are stitched by location after global placement. Each chain
starts at scan_in with its clk_ring flops, passes one lockup latch (DLLx1, on
clk_ring), and goes on through its clk_core flops. It ends on a clk_core flop
with a synchronous reset that is no synchronizer's first stage, so that
scan_out belongs to clk_core and is known after a reset in mode func. The SDFH
flops drive QN, so each flop inverts the shifted data. Clock gates take scan_en
as their test enable.

12 Floorplan
============

12.1 Outline and regions
------------------------

The outline is a rectangle of 1.6:1 with its long side south, sized so that
standard cells and macros fill 46% of the core at the floorplan. With the
first synthesis at two butterflies (6,116 um2 of cells and 2,423 um2 of macros)
the die is 174.96 um by 109.35 um (19,132 um2) and the core, 1.08 um inside
it, 172.80 um by 107.19 um. The flow now holds the die at that size, whatever
the synthesized area. The regions follow the data flow.

================================ =====================================================================
Region                           Contents
================================ =====================================================================
North band                       The eight banks in four facing pairs along the north edge
Bank channels                    Address, read and write registers of each pair, opening south
Centre                           Butterflies, the network's butterfly-side registers, cost lanes
Between centre and south band    Coefficient generator, chirp accumulators and lookup tables
South band                       Tap input registers, coefficient output registers, setting port
West                             Ring node, crossings, loop filter and the two history macros
================================ =====================================================================

12.2 Macros
-----------

The pins of both memories lie on the west edge of the unflipped cell, on M4.
In each bank pair the western bank is mirrored (MY) and the eastern one is not
(R0), so that both pin edges face a shared channel of 22.0 um that opens south
towards the butterflies. Neighbouring pairs stand back to back, two halos
apart. Each macro has a halo of 2.16 um that is also a placement blockage, and
each channel carries a 50% density blockage during global placement, which
keeps room for the hold buffers at the bank inputs. The two history macros
are stacked in the west, mirrored so that their pins face east towards the
loop filter, with 16.2 um of tapped rows to their west for the ring node.
Macros lie on a grid of 0.108 um by 2.16 um, which puts their pins on track.

Bank pairs stand 43.2 um apart. The tracks of M3 to M7 repeat every 1.728 um,
and with them the M5, M7 and M9 straps every 43.2 um, so every bank pin edge
meets tracks and straps alike. Where the band is narrower than the core, it
is centred by a whole number of track periods, and the vertical straps and
the history macros move east with it. With pairs at other offsets the router
left several hundred spacing faults at the pin edges of some banks.

12.3 Pins
---------

The 387 south pins follow the pin order file ``flow/south_pins.txt``, west to
east, bit 0 westmost in each lane: the setting port beside the loop filter,
the tap handshake, then tap lanes 0 and 1 with coefficient lane 0, tap lanes 2
and 3 with coefficient lane 1, coefficient valid and address in the middle,
and the remaining lanes in the same pattern. Each coefficient lane thus sits
between the two tap lanes of the filter's matching pair of sample lanes. Over
the 166.32 um between the corner spaces the pins stand 0.431 um apart,
alternating between M5 and M7 (0.862 um apart on each layer). The 47 west pins
alternate between M4 and M6 below the bank band. North and east carry no pins,
and no signal pin lies on M8 or M9.

12.4 Power grid
---------------

Signals route on M2 to M7 (M1 carries the cells' own pins). The grid has M1
and M2 rails along the rows, straps on M5 (0.12 um), M6 (0.288 um) and M7
(0.544 um), and M8 and M9 straps of 1.6 um on a 21.6 um pitch that carry power
alone; the block's supply pins are the M9 straps. The M6 to M7 vias use a cut
pitch of 0.078 um and the M8 to M9 vias 0.114 um, which keeps the via arrays
within the spacing rules.

13 Sizes and margins
====================

13.1 Timing budget per pipeline stage
-------------------------------------

Each register-to-register stage has the budget below at SS, with 5% late
derate on cells and wires and the setup uncertainty of 27 ps.

======================================== =========
Item                                     ps
======================================== =========
Clock period                             888.8
Setup uncertainty                        -27
Flop clock-to-output and setup (SDFH)    -100
Late derate on the data path (5%)        -35
Logic and wire per stage                 about 725
======================================== =========

A bank read takes 218 ps in the macro's typical-only view, 240 ps with its 10%
derate, which leaves about 480 ps for the wire from the bank to its read
register in the channel. The network's read and write selects each have a
whole stage, so their wires between the channels and the centre may take about
400 ps.

13.2 IR-drop budget
-------------------

The static drop is held to 3% of 0.63 V, 18.9 mV on each rail, at SS with the
workload's activity, 2.0 mW added for each bank and 0.4 mW for each history
macro. With the M8 and M9 straps at 21.6 um and the block fed over its M9
straps, most of the drop lies in the lower layers between the straps. The
sign-off power and drop checks give the measured figures.

13.3 Size by unit
-----------------

The first synthesis (run 1 in runs/) gave 42,536 cells with two butterflies:
12,575 in the coefficient generator, 10,115 in the butterflies, 4,036 in the
cost lanes, 3,280 in the bank wrappers, 3,188 in the loop filter, 2,913 in the
sequencer, 2,346 in the chirp accumulator, 1,784 in ingest and about 2,300 in
the ring, crossings and glue. Placement brought the count to 45,119.

14 Derivative cd_tracker_x4
===========================

14.1 Scope
----------

``cd_tracker_x4`` is the same block at the array size that the throughput
limit of 6,000 cycles asks for: four butterflies and eight cost lanes. It is a
second level of this repository, built from the same RTL with the define
``CD_TRACKER_BUTTERFLIES`` at 4, which every reader of the RTL takes
(synthesis, which also sets BUTTERFLIES, the bench, the four-state
simulation and the equivalence proof). The laid-out cell keeps the name
``cd_tracker``, so a chip holds one of the two sizes. Each level builds in its
own folder under ``build/`` and has its own sign-off configuration and
recorded figures.

The table below gives what changes against the block.

======================== ========================== ==========================================
Item                     cd_tracker                 cd_tracker_x4
======================== ========================== ==========================================
Butterflies, cost lanes  2, 4                       4, 8
Quad of a pass           two cycles                 one cycle
Network                  four words a cycle each    eight words a cycle each way
                         way
Cycle budget             9,640 + R + W              5,032 + R + W, 5,320 at the latency maxima
Throughput limit         11,000 cycles              6,000 cycles
Cells, synthesized       42,464                     58,300
Cells, placed            50,587                     68,348
Die                      174.96 x 109.35 um         196.128 x 122.580 um
Scan chain length        615 or 616 flops           757 or 758 flops
======================== ========================== ==========================================

Ports and their budgets, the south pin order, the west edge, clocks, modes,
uncertainty and derates, the eight banks and two history macros, the eight
lookup lanes, twelve scan chains within 5%, clock gating, the SLVT limit of
25%, the layers and the static IR-drop limit of 3% per rail with the same
macro power stay as in the block. A butterfly pass still takes 8 cycles from
bank read address to bank write.

14.2 Cycle budget
-----------------

Every pass takes half as many cycles as with two butterflies, so the
transforms take 1,152 cycles each and the sum is 5,032 + R + W (section 9).
With R and W at their maxima of 32 and 256 cycles that is 5,320 cycles, and
the bench's workload run measured 5,303 cycles between successive requests
(run 13 in runs/).
A row is read again at least 55 cycles after its write.

14.3 Size
---------

The first synthesis at four butterflies gave 58,300 cells and 8,321.5 um2:
19,789 in the butterflies, 12,756 in the coefficient generator, 8,120 in the
cost lanes, 4,267 in the bank wrappers, 3,268 in the loop filter, 3,171 in the
sequencer, 2,371 in the chirp accumulator, 1,763 in ingest and about 2,800 in
the ring, crossings and glue. The signed-off layout (run 17 in runs/) places
68,348 cells with the tree and the hold buffers, taps and macros aside, 3.6%
above the planned 66,000, so the planned size stands.

14.4 Outline and floorplan
--------------------------

The outline follows the block's rule: 1.6:1, long side south, with the cells
and macros of the first synthesis at 46% of the core. The die is frozen at
196.128 um by 122.580 um (24,041.4 um2), and the core, 1.08 um inside it, at
193.968 um by 120.420 um. The 387 south pins keep the order of
``flow/south_pins.txt`` and spread over the 187.49 um between the corner
spaces, 0.486 um apart on average and 0.971 um apart on each of M5 and M7.
This spacing is frozen with the outline. The west pins are placed as in the
block, and north and east carry none.

The regions of section 12.1 hold. The four bank pairs stand 43.2 um apart
with channels of 22.1 um, as in the block, and the band and the history
macros sit 10.368 um further east than the block's rule alone would put them,
which centres the band in the wider core (section 12.2). Placement puts the
butterflies under the middle and east of the bank band with the network's
registers between them and the channel mouths, the coefficient generator
between them and the south band, and the ring node, crossings and loop filter
in the west.

The eight cost lanes stand west of the butterflies, between them and the loop
filter, and are not held to a region. Each lane takes one butterfly output
word per cycle of the last inverse stage into its input registers, and its
total goes to the sequencer after each of the three inverse transforms, which
sums the lanes into the costs for the loop filter. The wires from the
butterflies are long (up to about 140 um from butterfly 3 to lanes 6 and 7)
but not critical: those paths keep more than 400 ps at SS, with wire 4 to 8%
of their delay. A lane's critical paths lie inside it, in the square of the
error (error_1 to square_2) and the error itself (real_0 to error_1), where
wire is under 1% of the delay. A lane beside its butterfly would shorten the
input wires and gain no margin, so the plan's placement beside the
butterflies is not forced.

14.5 Power grid
---------------

The grid is the block's (section 12.4), with the vertical straps moved with
the bank band. A grid with every M6 strap doubled between a quarter and about
two thirds of the core height, over the butterflies and cost lanes, was
routed and measured against it. The added straps took 7.5% of the M6 routing
resources of the global route and changed the static drop by at most
0.08 points in any unit, in either direction, and by 0.02 points at the worst
pin, so they are not used. The worst drop lies at the bank macros' supply
pins, which take each bank's 2.0 mW from the M4 and M5 straps and which M6
straps over the centre do not reach.

The sign-off power is 54.9 mW at SS with the workload's activity, 37.5 mW of
it in the macros with their added power. The static drop is 1.93% on VDD and
1.70% on VSS, both at the bank macros' supply pins, against 3% per rail. Over
the butterflies it is at most 1.09% (VDD) and 0.81% (VSS). The run record of
the derivative's closure gives both grids' drop by unit.

15 Spare cells and metal-only changes
=====================================

Both levels carry islands of spare cells, so that a fix found after the base
layers are made can be laid by a change of metal and vias alone. A change
list joins spare pins to nets and cuts and rejoins nets, and the metal-only
ECO stage routes the changed nets with every other net held where it lies.

15.1 Island
-----------

Each island holds the cells below, 18 in all and 2.16 um2. They are the kinds
that the netlists use for control and datapath logic, in the design's own
flavours: the scan flop of the design's kind, the buffer that the hold repair
uses, which also serves as a delay cell, and the common gates. The library
has no multiplexer cell, so an AO22 with one of the inverters stands in for a
2:1 multiplexer.

====== =================== ===== ==========================================
Kind   Cell                Count Use in a fix
====== =================== ===== ==========================================
sdff   SDFHx1_ASAP7_75t_L  2     A new register, QN used
inv    INVx1_ASAP7_75t_R   2     Inversion, a multiplexer's select
buf    BUFx2_ASAP7_75t_R   3     Drive, or about 13 ps at FF each for hold
nand2  NAND2x1_ASAP7_75t_R 1     Gating and decode
nor2   NOR2x1_ASAP7_75t_R  1     Gating and decode
and2   AND2x2_ASAP7_75t_R  1     Gating and decode
or2    OR2x2_ASAP7_75t_R   1     Gating and decode
aoi21  AOI21x1_ASAP7_75t_R 1     Set and hold terms of a register
oai21  OAI21x1_ASAP7_75t_R 1     Set and hold terms of a register
ao22   AO22x1_ASAP7_75t_R  1     2:1 multiplexer with an inverter
xor2   XOR2x2_ASAP7_75t_R  1     Compare, parity, polarity
xnor2  XNOR2x2_ASAP7_75t_R 1     Compare, parity, polarity
tiehi  TIEHIx1_ASAP7_75t_L 1     A constant 1 for a fix
tielo  TIELOx1_ASAP7_75t_L 1     Ties the island's inputs
====== =================== ===== ==========================================

Every input of the island is tied low by the island's own TIELO cell, never
by a supply wire, and every output is left open. The gates and the tie cells
and their nets are kept from the repairs, which would otherwise remove or
buffer them. The flops hang on the root net of their domain from placement
on, so that the tree builder gives each an ungated leaf, and they are kept
from the repairs only once their tree stands, since the tree builder does
not take a kept flop. A flop whose clock pin was tied would have no clock,
and the placed-design checks, the sign-off's constrained check and the scan
stitch would all stop on it. A fix that needs an enable takes it through a
spare multiplexer, never through a clock gate, and the mix holds none.

Spare flops stay out of the scan chains. A change that takes one then leaves
every chain with its length, order and test patterns, and the chains of both
levels stay within 5% of each other. A used spare flop is therefore not
observed by scan, and a fix that needs one in a chain must stitch it by
metal.

15.2 Placement
--------------

Islands are placed after global placement and made legal with the rest of
the logic by detailed placement, after which they are held. The core is cut
into bins of about 20 um, and each bin that holds at least 60 logic cells gets
one island, at the logic cell nearest the centre of its cells, and takes the
name of the unit that holds most of them. Each control unit where a fix is
likeliest, the stage sequencer, the loop filter, the ring node with the
register file, the tap ingest and the coefficient port, also gets an island
at the centre of its cells. No island is placed in the band 8 um under the
banks' halo, which carries the permutation network's wires between the banks
and the butterflies. The islands of the ring node are clocked by clk_ring and
all others by clk_core.

The table below gives the islands by unit.

========================= ===== ===============
Unit                      Block cd_tracker_x4
========================= ===== ===============
Stage sequencer           3     3
Loop filter               5     6
Ring node (clk_ring)      2     2
Tap ingest                3     2
Coefficient port          1     1
Coefficient generator     9     9
Chirp accumulator         2     2
Butterflies               9     17
Cost lanes                5     11
Bank registers            7     10
Permutation network       0     1
All                       46    64
========================= ===== ===============

15.3 Share and reach
--------------------

The spares take 1.44% of the standard-cell area of the block at placement
(99.3 of 6,909.7 um2, taps and fill aside) and 1.48% of the derivative's
(138.1 of 9,348.8 um2), which is within the usual 1 to 2% and enough for a few
fixes of the size of section 15.5's drill in every unit. The reach is the
largest distance, along x and y, from any placed logic cell to the nearest
spare of each kind. It must stay within 30 um on the final layout of either
level, so that a change wire stays short against the 888.8 ps period. The
reach check prints the reach of every kind and fails above the bound. On
the final layouts of runs 19 and 20 the reach is 27.9 um in the block and
23.0 um in the derivative, both for the NAND2, and the spares take 1.34% and
1.41% of the standard-cell area, which the repairs have grown.

15.4 Metal-only changes
-----------------------

A change is written as a list of connections (``disconnect``, ``connect``
and ``create``) and applied by ``make metal-eco`` to a level's signed-off
routed database. The stage refuses any change that would add, remove, move or
resize a cell, fill and tie cells included. Every net outside the list is
turned into fixed wiring while the listed nets are routed, so neighbours and
clock trunks cannot move, and the stage fails unless the nets whose wiring
differs from the base are exactly the listed ones. It writes the final
views, parasitics and GDS as the main flow does.

Because no net outside the list moves, the clock tree and every other path
keep their delays, and the room that a change needs lies in its own paths.

15.5 Room for a change
----------------------

A rewired net carries more pins and wire, which slows its other loads, and
new wires couple to the wires beside them. The drill change of the block
(tests/drill, 46 changes on 17 nets, run 22 in runs/) measured what that
costs. The table below compares the drill's sign-off timing with the base's,
per endpoint, one corner at a time. An endpoint is touched when a rerouted
net lies in its fan-in within the cycle or its register is a spare. Every
touched endpoint of the drill was on clk_ring.

=================================== ============ ============
Figure                              SS           FF
=================================== ============ ============
Clock latency of any sink, change   0.84 ps      0.51 ps
clk_core skew, base and drill       30.75 ps     27.25 ps
Setup of untouched paths, clk_core  2.09 ps      0.89 ps
Setup of untouched paths, clk_ring  2.97 ps      1.16 ps
Hold of untouched paths, clk_core   1.51 ps      0.78 ps
Hold of untouched paths, clk_ring   1.18 ps      0.56 ps
Setup of touched paths, clk_ring    39.1 ps      \-
Hold of touched paths, clk_ring     \-           4.16 ps
=================================== ============ ============

The figures are the largest losses. The port budgets count from the register
nearest the mean clock arrival, and the drill moved that choice. Timed with
each layout's own choice, the port paths of clk_core lost up to 4.7 ps of
setup at SS and 4.4 ps of hold at FF.

A change therefore finds its own setup and hold on the paths it touches, and
needs up to 5 ps of setup and of hold on the paths it does not touch, on
either clock, and about 1 ps of skew. The room that both levels keep after
routing is a setup slack of at least 5 ps at SS, a hold slack of at least
5 ps at FF, and a skew of at most 38 ps at SS, 2 ps under the 40 ps target.
Each level's own sign-off configuration holds the slacks as goals, and the
clock-target script holds the skew. The room stays out of the limits and
the common configuration that an ECO's sign-off takes, so that a change is
held to the targets alone. A change's own paths must meet hold with what the
islands hold, for which each island keeps three buffers of about 13 ps each
at FF. Power recovery (section 16) never spends this room.

16 Power
========

16.1 Budget
-----------

The sign-off reports power at SS on the workload run (test=workload) at
the signed-off period, with 2.0 mW added for each bank macro and 0.4 mW for
each history macro. The specification's goals are 39.5 mW for the block and
54.1 mW for the derivative. The macros take most of it. Their added figures
come to 16.8 mW at both levels, and their clock pins take 12.0 mW in the
block and 20.7 mW in the derivative, which reads each bank as often in a
shorter run. A bank's read clock, its address register and its read data
register open on the same enable, so every read is taken in, and the
recovery of section 16.2 acts on the standard cells.

16.2 Recovery step
------------------

The layout recovers power in a step of its own, after the clock tree and
again on the extracted wires after routing. It follows the setup repair and
comes ahead of the hold repair.

1. Every standard cell with setup slack above the step's margin is a
   candidate, except clock tree cells, clock gates, spare cells, cells
   marked dont_touch or fixed, and cells with no timed path, such as the
   scan enable's tree, which is held by case analysis.
2. The candidates are taken from the most slack down. Each is moved one
   threshold up (SLVT to LVT, and LVT to RVT in a second pass), then one
   drive down, which registers are not.
3. A change stays only if the worst setup slack on the cell's pins stays at
   or above the margin, its hold slack at or above the stage's hold margin
   or no worse than before, and the slew on the nets it drives under 290 ps,
   10% under the SS libraries' limit of 320 ps. The sign-off read slews up
   to 3% above the flow's.
4. A design repair and a setup repair at the step's margin then mend the
   nets and paths that a change slowed from beside them, by a load on a
   shared net.

The repairs price power in every sizing choice with a vectorless activity,
so their own sizing passes keep the lower-power cells. Without the price,
the first sizing pass of the tree stage sized every cell together, and was
kept or taken back whole by the worst slack. On release 1.1's placement it
was kept, with 25,676 cells moved to RVT, and on release 1.2's it was taken
back (runs/ run 26).

16.3 Margins
------------

The margins of the step and the repairs around it are given below.

=============================== ============ ============ ============
Stage                           Setup repair Recovery     Hold repair
=============================== ============ ============ ============
Clock tree, placement estimates 15 ps        15 ps        10 ps
Repair round, extracted wires   25 ps        10 ps        10 ps
=============================== ============ ============ ============

The placement estimates read setup about 8 ps worse than the routed wires
(release 1.2's block, 28 to 30 ps after the tree against 38 ps routed), so
the tree stage's margins leave room for routing. In the repair round the
recovery margin holds the 5 ps of setup room and 5 ps for the reroute of the
cells that it resizes, which cost 2.3 to 4.7 ps in the first layouts of the
tap ingest change (runs/, run 45), and the flow's extraction reads setup
about 7 ps worse than the sign-off's, so the base keeps well over its room. The flow's
extraction read hold up to 3.7 ps better than the sign-off's (the
derivative of release 1.2, 10.7 ps against 7.0 ps at FF), so the hold margin
of 10 ps holds the 5 ps room with that error.

16.4 Threshold policy
---------------------

Synthesis maps with LVT and SLVT and prices SLVT by its leakage. Registers
and clock buffers come out in LVT. The recovery step moves every cell whose
paths allow it to RVT, registers included, so that SLVT stays only on paths
that need it, within the cap of 25% of cells. The clock tree and the clock
gates stay in LVT, because a slower tree would move insertion delay and
skew, which the room of section 15.5 holds. Spare cells keep the flavour of
their island's mix.

17 Speed grade cd_tracker_1g25
==============================

17.1 Scope
----------

``cd_tracker_1g25`` is the block at 1.25 GHz (800.0 ps), for the chip's
faster bin. It has the block's function, ports, south pin order, edges and
outline, so that the top takes either grade without a change. It is a third
level of this repository, with its own make include, design description,
functional constraints, layout settings, sign-off configuration and build
folder. The cell inside stays ``cd_tracker``, and the hand-off files carry
the level's name. A chip holds one of the three levels.

The grade is the block's RTL with two butterflies, synthesized and laid out
at 800 ps. Section 17.4 gives the measurements behind that choice. The
table below gives what changes against the block.

=========================== ======================= =========================
Item                        cd_tracker              cd_tracker_1g25
=========================== ======================= =========================
clk_core period             888.8 ps                800.0 ps
Added power, bank and       2.0 and 0.4 mW          2.222 and 0.444 mW
history macro
Power goal                  39.5 mW                 44.0 mW
Cell ceiling                98,000                  106,000
Functional constraints      cd_tracker_func.sdc     cd_tracker_1g25_func.sdc
Layout settings             settings.tcl            settings.tcl, then
                                                    settings_1g25.tcl
=========================== ======================= =========================

The ports and their budgets in picoseconds, the ring clock, scan shift at
100 MHz, the uncertainty and derates, the cycle budget, twelve scan chains,
clock gating, the SLVT limit of 25%, the layers, the grid and the static
IR-drop limit of 3% per rail stay as in the block.

17.2 Level values
-----------------

The functional constraints, the period of the margins report, the layout's
own settings and the abstract whose slot the level takes are values that a
level's make include sets. The Makefile assigns the released levels' values
ahead of the include, so a level's make never takes them from the
environment of another level's make, which exports some of them. A level's
settings file is read after the common settings and stamped with them in
that level's own build folder, so a change made for the grade lays out
neither released level again. Both released levels were rebuilt with these
values in place, and every checksum of integration notes section 13 came out
the same (runs 32 and 37 in runs/). ``make signoff LEVEL=cd_tracker_1g25``
on copies of the three build folders left the released levels' stamps,
products and checksums unchanged (run 40).

The grade's functional constraints are a file of their own, because each
level's hand-off carries its own. They must equal the block's file in every
line but the banner's title and the ``core_period_ps`` line, whose value
must be the level's period, so that every bound that reads the period (the
crossing and reset bounds among them) takes 800 ps. CI holds this with
``make level-constraints LEVEL=cd_tracker_1g25``.

17.3 Timing budget per pipeline stage
-------------------------------------

Each register-to-register stage has the budget below at SS, as section 13.1
gives it for the block.

======================================== =========
Item                                     ps
======================================== =========
Clock period                             800.0
Setup uncertainty                        -27
Flop clock-to-output and setup (SDFH)    -100
Late derate on the data path (5%)        -32
Logic and wire per stage                 about 640
======================================== =========

A bank read takes 240 ps with its derate, which leaves about 400 ps for the
wire from the bank to its read register in the channel. The network's read
and write selects each keep a whole stage.

17.4 Margins at 800 ps and fixes
--------------------------------

Release 1.3's block was timed at 800 ps before any change (run 33 in
runs/). Its synthesized netlist, which synthesis had sized for 888.8 ps, was
timed with ideal clocks and no wires. Its routed database was timed with its
tree and extracted wires, and then the recovery step of section 16.2 was run
on it with the flow's margins. The table below gives the worst setup slack of
each class that fails at 800 ps.

=============================== ============ ============
Class                           Netlist      Routed
=============================== ============ ============
Chirp accumulator               -55.2 ps     -74.8 ps
Coefficient lookup              -50.3 ps     -75.5 ps
Cost lanes                      -30.6 ps     -75.3 ps
Loop filter and history         -16.6 ps     -74.2 ps
Butterfly sums and scaling      -1.1 ps      -73.7 ps
Multipliers                     +19.3 ps     -75.6 ps
Sequencer and network control   +40.7 ps     -73.8 ps
Network, butterflies to banks   +399.5 ps    -63.7 ps
Macro paths                     +195.3 ps    -53.7 ps
Tap ingest, coefficient port    +177.8 ps    -52.7 ps
Bank registers                  +364.3 ps    -43.9 ps
Network, banks to butterflies   +338.9 ps    -4.0 ps
=============================== ============ ============

The routed classes lie within 12 ps of each other because release 1.3's
recovery step had spent every path's slack down to its 15 ps margin at
888.8 ps. At 800 ps the step found 23,417 candidates but made 1 threshold
step and 997 downsizes, all on paths outside the failing classes, and the
worst slack went from -75.6 ps to -76.4 ps. The routed figures therefore
measure the recovered sizing and say little about the logic, and the netlist
figures rank the classes.

The grade's own synthesis at 800 ps then met the period by the synthesis
estimate of the layout, with 43,363 cells and 6,177.3 um2 of standard
cells, 61.3 um2 (1.0%) above the block's. Laid out in the block's outline
(run 34), its placement missed the period by 8.5 ps at most on the placement
estimates, with scan flops, clock gates, derates and uncertainty in, well
within the 40 ps (5% of the period) at which RTL work would stop. The
classes that fail the netlist at 800 ps therefore close by the synthesis at
800 ps and the flow's sizing. Each row of the fix table below gives the
class's slack at placement and at sign-off, and its synthesized area against
the block's. No fix adds a cycle.

=============================== ======================== ========== ========== ==========
Class                           Fix                      Placed     Signed off Area
=============================== ======================== ========== ========== ==========
Chirp accumulator               Synthesis at 800 ps and  -5.6 ps    +19.0 ps   +15.9 um2
                                sizing
Coefficient lookup              As above                 -3.2 ps    +19.1 ps   +33.3 um2
Cost lanes                      As above                 -8.5 ps    +18.2 ps   +12.3 um2
Loop filter and history         As above                 +17.3 ps   +19.9 ps   +6.9 um2
Butterfly sums and scaling      As above                 +23.2 ps   +19.6 ps   +9.2 um2,
                                                                               both
Multipliers                     As above                 +20.7 ps   +19.5 ps   butterfly
                                                                               rows
Sequencer and network control   Sizing                   +73.5 ps   +18.3 ps   -1.5 um2
Other failing routed classes    Sizing                   +139.8 ps  +22.7 ps   -14.7 um2
                                                         and more   and more   (ingest)
=============================== ======================== ========== ========== ==========

The sign-off figures are those of run 36. The recovery step trades every
class's spare slack for power down to its margin, so the classes end within
2 ps of each other and the power of a fix is given by unit in the next table,
against release 1.3's block at 888.8 ps (run 37's layout, the sign-off's
power at SS on the workload). A unit's switching power alone would rise by
the clock ratio, 11.1%.

=============================== ========== ========== ========== ==========
Unit (mW)                       Block      Block x    Grade      Fix
                                888.8 ps   1.111      800 ps
=============================== ========== ========== ========== ==========
Chirp accumulator               0.058      0.064      0.064      0.000
Coefficient generator           1.620      1.800      1.843      +0.043
Cost lanes                      0.231      0.257      0.236      -0.021
Loop filter                     0.038      0.042      0.042      0.000
Butterflies                     3.332      3.702      3.799      +0.097
Sequencer                       0.901      1.001      0.990      -0.011
Clock tree                      2.104      2.338      2.302      -0.036
Setup repair buffers            0.762      0.847      0.845      -0.002
Hold buffers                    0.112      0.124      0.107      -0.017
=============================== ========== ========== ========== ==========

At sign-off the grade draws 43.61 mW against the 44.0 mW goal
(section 17.7).

A restructure of the hardest class was also tried (run 35). The chirp
accumulator took the boundary's second difference and lane 3's tripled jump
into 40 registers at start, which removes a subtraction and a multiply by
three from its accumulate paths. Its sign-off setup was +17.4 ps against the
block RTL's +18.2 ps and its power 43.93 mW against 43.61 mW. The change to
the synthesized netlist moved the placed slack of untouched classes by up to
31 ps, more than the restructure could gain, so it was taken back. The
grade therefore adds no register and no RTL, and it needs no define: the
bench, coverage, mutants, the four-state check and the equivalence
reference read the same RTL as synthesis.

17.5 Outline
------------

The grade's synthesized cells and macros take 8,600.0 um2 of the block's
core of 18,522.4 um2, 46.43%, within the floorplan check's window of 46 +/-
1%. The grade therefore keeps the block's die of 174.96 um by 109.35 um,
its rows, tracks and pins, and the south pin order of section 12.3. The
layout settings of the grade name that die, and the grade's sign-off
configuration freezes the pins, the pin order and the outline against
release 1.1's DEF of the block. The grade's limits hold a die-area goal of
19,132 um2, and its hand-off compares its abstract with the block's. The
top's slot does not grow. The outline was frozen with the grade's RTL, which is
the block's.

17.6 Pipeline and cycle budget
------------------------------

The butterfly pass keeps section 10.1's 9 cycles, and its free tenth cycle
is not used. The multiplies stay in two stages (cycles 3 and 4), each cost
accumulator's add and feedback close in one cycle, and the network keeps one
register at each end. Section 10.2's latencies hold.

The grade adds no cycle, so its budget is section 9's, 9,640 + R + W cycles
and 9,928 at the latency maxima. The grade's own workload run
(test=workload_1g25) holds the block's script to that budget, plus the
cycles that a grade adds, which are none. The bench measured 9,907 cycles
between successive requests. Fault R3, drains between stages, adds about 350
cycles and fails that run.

17.7 Power
----------

The specification's goal is 44.0 mW at SS on the workload, with the macros'
added figures scaled by the clock ratio. It replaced a first ceiling of
46.0 mW once the grade had been laid out. Release 1.3's block with its
switching power and macro figures scaled by the clock ratio gives 43.77 mW,
and the goal keeps about 0.4 mW above the grade's figure for closure and a
metal-only change, as the block's goal does. The grade draws 43.61 mW
(run 36 in runs/), of which 31.86 mW is in the macros with their added
figures and 11.76 mW in the standard cells. Release 1.3's standard cells
draw 10.56 mW at 888.8 ps, 11.73 mW scaled by the clock ratio, so the sizing
for 800 ps costs about 0.02 mW beyond the clock ratio. The recovery step made
15,018 threshold steps and 732 downsizes after the tree at 800 ps, against
12,679 and 647 in the block at 888.8 ps (run 37), and the cells end 3.5%
SLVT, 13.0% LVT and 83.5% RVT.

17.8 Room for a change
----------------------

The grade keeps the room of section 15.5 after routing: setup and hold
slack of at least 5 ps, held as goals in its own sign-off configuration, and
a skew of at most 38 ps, held by the clock-target script. The flow's margins
of section 16.3 are the block's, set in the grade's settings file.

17.9 Release 1.4
----------------

Release 1.4 adds the grade to the two released levels, whose files stay
those of release 1.3. The grade's abstract and models are committed under
``views/`` and compared with every rebuild. The grade was laid out a second
time from an empty build folder and judged with the release bars (run 39),
and every checksum equalled those of its first full pass, run 36. The clean
rebuild of the release with the three levels and the drill (run 41) passed
the release bars at every level and repeated every figure and checksum. The views,
their read-back and what a top changes to take the grade are given in the
integration notes, section 14.
