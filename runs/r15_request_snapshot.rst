.. ---------------------------------------------------------------------------
.. r15_request_snapshot.rst : requests with the newest snapshot, release 1.6
.. ---------------------------------------------------------------------------

=====================================================================
Runs 51 to 54: requests with the newest snapshot, three levels
=====================================================================

1 Cause and change
==================

The stage sequencer loaded its working copy of the registers, and checked
ENABLE, only in its block boundary state. A failed delivery (an early
tap_last, or the end of a discard after a 64th beat without tap_last) sent
it back to a state that requested as soon as the tap was idle, and after a
core reset it passed the boundary at the startup commit and then waited
there for the discard, which can last over a thousand cycles. A block
requested again therefore used the snapshot of its first request, and the
core requested whatever ENABLE had become. Its history restart (FLAGS
bit 4) had the same age.

Commit 065a612 makes the boundary state wait for ENABLE and an idle tap
together. It loads the working copy in that cycle, 3 cycles before tap_req,
and the next state requests. A failed delivery returns to the boundary
state. The history restart is decided once the block's last beat is taken,
against the copy of the previous block taken, which 45 gated registers now
hold, so a repeat after a failed delivery with unchanged registers does
not restart the history a second time.

2 Tests
=======

Commit a45fe59 adds three cases that deliver 64 beats without tap_last,
paced at one beat every 41 cycles so that a ring write lands during the
delivery behind the status reads that the ring still holds. On the
sequencer before the change they end as follows.

* Run protocol, OFFSET written during the delivery. The block requested
  again is processed with the old OFFSET::

    BENCH FAIL [filter, clk_core cycle 94918] table 10 (setting 224) row 1: expected ffe7ffffe7fffff7fffff7ff, got ffe7fffff7fffff7fffff7ff

* Run protocol, CONTROL cleared during the delivery, then 3,000 quiet
  cycles (checked with the OFFSET case left out, since that case fails
  first)::

    BENCH FAIL [filter, clk_core cycle 85530] tap_req 16 in a quiet window

* Run resets, ENABLE cleared just after the startup commit while the
  discard after a core reset of 5 cycles goes on::

    BENCH FAIL [filter, clk_core cycle 63681] tap_req 12 in a quiet window

With the change every run passes. The pace was chosen from the OFFSET
case, which failed on the new RTL at a pace of 20 idle cycles, because the
write then reached the core after the repeat request, and passed from 24.

3 Run 51: the block's die
=========================

Run 51 laid the three levels out from commit 065a612, side by side, with
four layout threads for the block and eight for the others. The block's
floorplan sized its die from the synthesized cell area, now 6,134.3 um2,
and gave::

    die_width_um       175.392
    die_height_um      109.620
    rows               398
    utilization_pct    45.97

one row and eight sites over the frozen outline, with an abstract that
differs from release 1.5's in its size and in every south pin. The block
was not signed off. Commit e71d3cf gives the block a level settings file
with the frozen die, as the grade has, and its floorplan then reads
174.960 x 109.350 um, 397 rows and 46.20%. The derivative's die, also sized
from its area, came out at its frozen 196.128 x 122.580 um.

4 Run 52: the three levels recorded
===================================

Run 52 laid the block out again from commit e71d3cf, and signed the three
levels off with ``make signoff-level SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``
in a working tree at that commit, the derivative and the grade on run 51's
layouts, whose inputs equal that commit's. Each level's SS and FF models
were copied to views/ first. Each gave::

    SIGNOFF PASS cd_tracker: 30 passed; not applicable: lock, antenna, levels, record
    SIGNOFF PASS cd_tracker_x4: 30 passed; not applicable: lock, antenna, levels, record
    SIGNOFF PASS cd_tracker_1g25: 30 passed; not applicable: lock, antenna, levels, record

and every own check passed. The lock was not applicable because the
working tree had no locked limits beside it. The abstracts equal release
1.5's. The table below compares run 52 with release 1.5's run 47.

============================ ================= ================= =================
Figure                       cd_tracker        cd_tracker_x4     cd_tracker_1g25
============================ ================= ================= =================
Power at SS, mW (goal)       39.38 to 39.29    53.49 to 53.46    43.72 to 43.85
                             (39.5)            (54.1)            (44.0)
Setup at SS, ps              +15.2 to +13.5    +13.3 to +13.0    +12.5 to +13.4
Hold at FF, ps               +12.4 to +13.4    +13.0 to +11.6    +13.2 to +12.6
clk_core skew, ps            30.6 to 33.9      34.3 to 35.4      34.0 to 35.7
clk_core insertion, ps       247.9 to 252.8    264.6 to 268.3    253.4 to 264.4
Registers                    7,381 to 7,426    9,089 to 9,134    7,381 to 7,426
Synthesized cells            42,450 to 42,616  58,480 to 58,488  43,252 to 43,241
Placed cells                 50,291 to 51,168  68,813 to 67,899  51,430 to 51,449
Static IR drop, worst rail   1.55% to 1.56%    1.92% to 1.92%    1.72% to 1.72%
============================ ================= ================= =================

The mutant draws keep release 1.5's survivors at each level (runs/r03_mutants.rst
and runs/r13_tap_discard.rst, section 8). In the block, chain 0 now begins
on clk_core, so the chains that begin on clk_ring are chains 1 to 6.

5 Run 53: one make signoff of the release commit
================================================

Run 53 is ``make signoff SIGNOFF_FLAGS=--release`` of commit 61e0a71, which
holds run 52's views and record rows, in a clean clone beside the locked
limits with an empty build folder. It ran the levels in turn from 06:45 to
08:34, 1 h 48 min 48 s, with CI (run 54) beside it for its first 20 minutes,
and exited 0. Each level passed the checks below, with the verdicts below::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cd_tracker_x4: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cd_tracker_1g25: 32 passed; not applicable: antenna, levels

with all 14, 16 and 14 planted faults caught, and every own check passed.
The hand-off checksums of every level (GDS, abstract, both models, netlist,
parasitics, pin order and the three constraint files) equal run 52's, so
its figures stand for both runs. signoff/pending holds no row. Sampled
every two minutes, the disk in use rose from 36 to 76 GiB, at its peak in
the derivative's faults check.

6 Run 54: CI
============

Run 54 is ``.ci/run`` of commit 61e0a71 from a clean clone with an empty
HOME and the locked limits beside it. It passed in 20 min 29 s, while run 53
ran beside it, against 22 min 16 s for release 1.5.

7 What failed or went unchecked
===============================

* Run 51's block came out over the frozen outline and was not signed off.
* The derivative's die is still sized from its synthesized area. It came
  out at its frozen size, and the frozen check compares it at every
  sign-off, but the flow does not hold it as it holds the block's and the
  grade's.
* The new deliveries are paced so that the ring's queued reads drain
  before the repeat request; the bench has no operation that waits for the
  ring to go idle.
* The derivative's global route left 14 tracks of overflow against 7 in
  release 1.5. Detailed routing ended with no violation.
* The NEW_STATUS ECO was not carried over to these layouts.
