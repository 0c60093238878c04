.. ---------------------------------------------------------------------------
.. interface.rst : cd_tracker ports, registers and protocols
.. ---------------------------------------------------------------------------

==========================
cd_tracker interface
==========================

1 Ports
=======

The block has the ports below. South ports follow the bulk filter's pin order
with lane 0 westmost; the west edge carries the ring, scan, reset and clock
ports; the north and east edges have none.

================= ===== ===== ===== ======== ==========================================================
Port              Dir   Width Edge  Clock    Function
================= ===== ===== ===== ======== ==========================================================
clk_core          in    1     west           Core clock, 888.8 ps; 10 ns in scan shift
clk_ring          in    1     west           Ring clock, 10 ns, asynchronous to clk_core
rst_core_n        in    1     west  async    Core domain reset, active low
rst_ring_n        in    1     west  async    Ring domain reset, active low
ring_in_data      in    8     west  clk_ring Ring beat from the previous node
ring_in_valid     in    1     west  clk_ring Ring beat valid
ring_out_data     out   8     west  clk_ring Ring beat to the next node
ring_out_valid    out   1     west  clk_ring Ring beat valid
scan_en           in    1     west           Scan shift enable and clock gate test enable
scan_in           in    12    west  clk_core Scan chain inputs
scan_out          out   12    west  clk_core Scan chain outputs (0 before the chains are stitched)
tap_req           out   1     south clk_core Request of one block, one cycle
tap_valid         in    1     south clk_core Beat valid
tap_ready         out   1     south clk_core Beat ready
tap_last          in    1     south clk_core Last of the 64 beats of a block
tap_data          in    256   south clk_core Lane n in bits 32n+31:32n as {Y.Q, Y.I, X.Q, X.I}, 8 bits each
coef_valid        out   1     south clk_core Coefficient row write
coef_addr         out   8     south clk_core Coefficient row, 0 to 255
coef_data         out   96    south clk_core Lane m in bits 24m+23:24m as {Q, I}, 12 bits each
setting_valid     out   1     south clk_core New setting, held until acknowledged; commits the table
setting_value     out   20    south clk_core Setting, two's complement
setting_ack       in    1     south clk_core The filter's output now comes wholly from the committed table
================= ===== ===== ===== ======== ==========================================================

Every input is driven by the equivalent of BUFx2_ASAP7_75t_R and every output
drives 4 fF. All clk_core ports are sampled and launched on the rising edge.

2 Sample tap
============

2.1 Normal operation
--------------------

The block asks for a block with a one-cycle pulse on tap_req. The filter then
sends 64 beats of 8 samples per polarization; beat b carries samples 8b to 8b+7
in lanes 0 to 7. A beat is taken in a cycle with tap_valid and tap_ready both
high. Beats may have gaps of up to 63 cycles. tap_last marks beat 63. The
filter's request latency R, from tap_req to the first beat, is at most 32
cycles, and a beat in the cycle of tap_req is the block's first.

tap_ready is high whenever the core is out of reset, so a beat is never held
off. Beats that do not belong to a requested block are taken and discarded.

2.2 Errors
----------

A block is used only if its 64 beats end with tap_last on the 64th. The cases
below are handled as stated and set a status flag.

=================================== ================================================================
Case                                Outcome
=================================== ================================================================
Beat with no request outstanding    Discarded; STRAY_BEAT
tap_last before the 64th beat       Block discarded at that beat; a new request follows; LAST_MISPLACED
No tap_last on the 64th beat        Block discarded; beats discarded without STRAY_BEAT up to and
                                    including the next tap_last, or until 64 cycles pass without a
                                    beat; a new request follows; LAST_MISPLACED
=================================== ================================================================

3 Coefficient write and setting
===============================

After each loop update the block writes the filter's shadow coefficient table
for the new setting, 256 rows of four coefficients in rows 0 to 255, in
ascending order in 256 consecutive cycles with coef_valid high. Row a holds bins 4a to 4a+3 in lanes 0 to 3.
Coefficient k is exp(-j 2 pi P / 2^28) with P = (4 s k'^2) mod 2^28, where s is
the setting and k' = k for k < 512, else k - 1024, computed by the lookup of the
cd_tracker design specification, section 5.

Once row 255 is written, setting_valid rises with setting_value and both hold
until a cycle with setting_ack high. setting_valid falls in the next cycle. This
commits the table: the filter swaps tables at its next frame boundary and
raises setting_ack once every output sample comes from the new table. Its
acknowledge latency W, from setting_valid to setting_ack, is at most 256 cycles.
The next tap_req follows the acknowledge, so every block is filtered with the
committed table. No coefficient row is written while setting_valid is high.

setting_ack while setting_valid is low has no effect and sets STRAY_ACK, except
in the window after a core reset that section 5.1 gives, where it is ignored
without a flag.
An acknowledge later than W only delays the next request.

4 Register ring
===============

4.1 Frames
----------

The ring moves one byte a clk_ring cycle. ring_out_data and ring_out_valid are
ring_in_data and ring_in_valid one cycle later, through a register stage that the
local ring reset does not clear, so the ring keeps passing frames while the node
is in reset. A frame is six consecutive valid beats:

==== ===================================================
Beat Content
==== ===================================================
0    Node address; this node answers to 0x2C
1    Bit 7: 1 for a write, 0 for a read; bits 6:0: register
2-5  Data bits 7:0, 15:8, 23:16, 31:24
==== ===================================================

Frames are separated by at least one idle beat (ring_in_valid low), and the node
takes a beat as a header only after an idle beat. A write frame for this node
writes the register after beat 5 and passes on unchanged. A read frame for this
node passes on with beats 2 to 5 replaced by the register's value, taken when
beat 1 arrives. A frame that loses ring_in_valid before beat 5 is abandoned and
writes nothing. The data beats that an abandoned read for this node does carry
hold the register's bytes. Writes to status or unused registers do nothing; reads of unused
registers return 0. A frame for another node passes unchanged.

4.2 Registers
-------------

The register file holds the configuration and the status below. Unused bits
read 0.

======= =============== ==== ============ ==========================================================
Address Name            Type Reset        Content
======= =============== ==== ============ ==========================================================
0x00    CONTROL         RW   0            Bit 0 ENABLE: blocks are requested only while set
0x01    AVERAGING       RW   7            Bits 5:0: L - 1, the averaging length L of 1 to 64 blocks
0x02    OFFSET          RW   64           Bits 11:0: trial offset in setting units
0x03    STEP_LIMIT      RW   256          Bits 11:0: largest step in setting units
0x04    RADIUS          RW   3200         Bits 17:0: constant-modulus radius R
0x05    OVERLAP         RW   64           Bits 7:0: outputs discarded at each end of a block
0x06    INITIAL_SETTING RW   0            Bits 19:0: setting used when none is committed
0x10    SETTING         RO   0            Bits 19:0: last committed setting, sign-extended
0x11    FLAGS           RO   0            Status flags, below
0x12    BLOCK_COUNT     RO   0            Bits 15:0: blocks completed since the core reset
0x13    COST_BELOW_LO   RO   0            Cost below, bits 31:0
0x14    COST_BELOW_HI   RO   0            Cost below, bits 39:32
0x15    COST_AT_LO      RO   0            Cost at the setting, bits 31:0
0x16    COST_AT_HI      RO   0            Cost at the setting, bits 39:32
0x17    COST_ABOVE_LO   RO   0            Cost above, bits 31:0
0x18    COST_ABOVE_HI   RO   0            Cost above, bits 39:32
======= =============== ==== ============ ==========================================================

The flags below describe the last completed block. Bits 5 to 7 collect events
since the previous status transfer. Events that the core has collected but not
yet sent are cleared by a core reset and never reach the ring.

=== ===================== ==================================================================
Bit Name                  Set when
=== ===================== ==================================================================
0   COST_SATURATED        A cost reached 2^40 - 1
1   CURVATURE_NONPOSITIVE The running curvature sum was zero or negative and the gradient not 0
2   STEP_CLAMPED          The step was limited to STEP_LIMIT
3   SETTING_SATURATED     The setting accumulator reached its range
4   HISTORY_RESTARTED     The history restarted at the start of the block
5   STRAY_BEAT            A beat arrived with no request outstanding
6   LAST_MISPLACED        tap_last came early or late
7   STRAY_ACK             setting_ack came with setting_valid low
8   COMMITTED             SETTING holds a committed setting (ring side; cleared by a ring reset)
=== ===================== ==================================================================

4.3 Crossing of registers and status
------------------------------------

The core takes a snapshot of the configuration registers, SETTING and COMMITTED
every 6 clk_ring cycles. A block uses the newest snapshot that the core holds 3
clk_core cycles before its tap_req, so a register write during a block takes
effect at the next block. A write reaches the core at most 70 ns after beat 5
of its frame. Registers written by separate frames may reach the core in
separate blocks.

After each commit the core sends SETTING, the three costs, BLOCK_COUNT and
FLAGS bits 0 to 7 to the ring, where all of them change at one clk_ring edge,
within 4 clk_ring cycles of setting_ack while the node is out of reset.
A read that straddles an update can mix blocks across registers; BLOCK_COUNT
read before and after tells.

5 Resets
========

Each reset acts only at edges of its domain's clock. The clock must run while
the reset pin is low, for at least three of its edges, and the filter must take
no coefficient row or setting from the block until the block's core reset has
acted. A domain is in reset from the third edge of its clock after the pin
falls through the second edge after it rises. No port of the domain takes a
transfer in reset, and transfers at the first two edges after the fall still
complete.

5.1 Core reset
--------------

In reset, tap_req, tap_ready, coef_valid and setting_valid are low, and a
request or commit in progress is abandoned. Counted from the first clk_core
edge out of reset, the core:

1. writes zeros to both history macros and clears the loop's history;
2. takes and discards every beat without a flag at the first 257 edges, and
   ignores setting_ack at the first 255, so that a block requested before the
   reset and a commit made before it have ended; if the last beat discarded
   lacked tap_last, it goes on discarding, without STRAY_BEAT, up to and
   including a beat with tap_last, or until 64 cycles pass without a beat;
3. waits for a snapshot taken after the reset with ENABLE set;
4. takes the start setting: SETTING if COMMITTED is set, else INITIAL_SETTING;
5. writes the whole coefficient table for it and commits it on setting_valid and
   setting_ack, which also repairs a table that the reset cut short; the status
   sent after this commit carries the start setting, costs of 0, BLOCK_COUNT 0
   and FLAGS bits 0 to 4 clear;
6. requests the first block.

Steps 3 to 5 do not wait for the discard of step 2 to end. Only the request of
step 6 waits for it. BLOCK_COUNT restarts at 1 with the first block. The ring
domain is not affected.

5.2 Ring reset
--------------

In reset the registers return to their reset values, frames pass unchanged and
unanswered, and no register is written. After the reset the node takes a header
only after an idle beat seen out of reset.

No status transfer completes while the node is in reset. The core therefore
stops after its first or second commit in the reset, until the node leaves it.
The held statuses then land in order and set COMMITTED again. The next snapshot
carries the reset values, so with ENABLE clear the core stops at the next block
boundary, and a later core reset starts from SETTING if a held status landed,
else from INITIAL_SETTING.

5.3 Requests that meet
----------------------

The cases below are where two requests can meet on one register, address or
resource.

========================================== ===================================================================
Case                                       Outcome
========================================== ===================================================================
Ring write during a block                  Used from the next block on
Status read during a status update         Each register is read whole, before or after the update
Core reset during a snapshot or status     The other side captures complete, unchanged holding registers
Ring reset during a snapshot or status     As above
setting_ack early (no setting_valid)       Ignored, STRAY_ACK
setting_ack late                           The next request waits
Beats without a request                    Discarded, STRAY_BEAT
tap_last early or late                     Block discarded and requested again, LAST_MISPLACED
Request outstanding at a core reset        Its beats are discarded after the reset
History read and write at L = 64           The old entry is read in the cycle before the new one is written
Table writes against the commit            All 256 rows precede setting_valid; none while it is high
========================================== ===================================================================

6 Modes
=======

In mode func scan_en must be 0. In mode shift scan_en is 1, both clocks run at
10 ns in phase, and the twelve chains shift from scan_in to scan_out; every
clock gate is open.
