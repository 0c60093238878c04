.. ---------------------------------------------------------------------------
.. r13_tap_discard.rst : discard without tap_last, three levels laid out again
.. ---------------------------------------------------------------------------

=====================================================================
Runs 45 to 49: the discard of a block without tap_last, three levels
=====================================================================

1 Cause and change
==================

A block whose 64th beat lacked tap_last set the tap ingest's discard, and
only a later beat with tap_last ended it and sent the sequencer back to
request the block again. A filter that has sent its 64 beats sends nothing
more until the next tap_req, so the tracker stopped. The flush after a core
reset waited the same way when the last beat that it dropped lacked
tap_last. The bulk filter model's delivery mode 3 (64 beats without
tap_last, then silence) shows it. On the RTL of release 1.4 the new cases
of runs protocol and resets end with::

    BENCH FAIL [sequencer, clk_core cycle 112772] timed out waiting for tap_req 14 (requests 13, beats 64, tables 8, row 256, valid 8, commits 8)
    BENCH FAIL [sequencer, clk_core cycle 81737] timed out waiting for tap_req 8 (requests 7, beats 64, tables 8, row 256, valid 8, commits 8)

and the second case of run resets, whose last beat comes inside the first
256 cycles after the reset, fails alone in the same way at clk_core cycle
81507. Either discard now also ends once 64 cycles pass after a beat without
another (interface specification, sections 2.2 and 5.1), and both runs pass.

The first change (commit 5a25b0a) counted the cycles without a beat in a
register of six bits behind a clock gate of its own. Runs 45 and 46 laid the
three levels out again from it. The change that stands counts them in the
beat counter, which a discard never shares with a block, so the RTL gains
no register and no clock gate over release 1.4, and the synthesized block
has release 1.4's 7,059 clock sinks.

2 Runs
======

The table below lists the runs of this record.

===== ============ ========== ==================================================
Run   Commit       Wall time  What it did
===== ============ ========== ==================================================
45    5a25b0a      about 1 h  The three levels laid out from the first change
                              (four jobs for the block, eight for the others,
                              side by side); sign-off of the block with
                              ``--record``
46    a983e3e and  about 50   The block and the derivative laid out from the
      the working  min        beat-counter change with the scan enable repair
      files                   of section 3; the block's sign-off, stopped
                              after its power check
47    842fccc's    about 1 h  The three levels laid out with the clusters and
      files        10 min     the margin of section 4, and signed off with
                              ``--record``, side by side
48    aa1829f,     see        The clean rebuild with the release bars, one
      b7d2072 and  section 6  clean clone for each level
      15c75a3
49    15c75a3      22 min 16  ``.ci/run`` from a clean clone
                   s
===== ============ ========== ==================================================

Runs 45 to 47 were made in working trees beside the repository, each with
its own build folder, whose files are those of the commits named. The
derivative's sign-off of run 45 ran once by mistake under a dry run of make,
so that its own checks' commands were printed rather than run and its faults
check failed on each own-check fault; its other checks passed (53.61 mW,
setup +18.6 ps, hold +12.5 ps). The grade's sign-off of run 45 was stopped
when the beat-counter change replaced the first.

3 Run 45: slew on the scan enable's tree, and power
===================================================

The block's sign-off failed two checks::

    FAIL  electrical   11 of 13 items passed
      fail slew/func/SS: 9 pins over; worst rebuffer122/A 0.3573 ns (at most 0.32), rebuffer281/A 0.3562 ns (at most 0.32)
    FAIL  goals        4 of 5 items passed
      fail power_mw: 39.631 (at most 39.5)
    SIGNOFF FAIL cd_tracker (not signed off): 29 passed; failed: electrical, goals; not applicable: antenna, levels, record

The nine pins are the loads of one INVx1 of the scan enable's tree, 45 um
across the core. Scan enable is constant in both modes, so every repair
passes the tree by, and the placement stage builds it, with the case lifted,
on placement estimates only. With the case lifted on the routed database,
the flow's own timer reads the same nine pins at 364 to 368 ps, and one
design repair resizes the inverter and leaves none over. The repair round on
extracted wires now lifts the case for a design repair of its own after the
hold repair (flow/eco.tcl).

Power rose by 0.24 mW against release 1.4's 39.39 mW, 0.20 mW of it in the
clock tree. Release 1.4's block, laid out again to its tree at commit
62e97b7, and the layouts of this record give the trees below.

=========================== =========== =========== =========== ===========
clk_core tree               Release 1.4 Run 45      Run 46      Run 47
=========================== =========== =========== =========== ===========
Clock sinks                 7,059       7,067       7,059       7,059
Tree cells                  497         536         550         390
Leaf cells                  390         413         421         315
Wire (um)                   13,388      14,048      13,587      13,275
Largest slew at a register  42.4 ps     42.3 ps     42.3 ps     50.4 ps
=========================== =========== =========== =========== ===========

The tree changes by 8% in cells between placements that differ in a few
dozen cells, and leaves many leaves with three to five registers. Run 46
had release 1.4's clock sinks and still came to 39.64 mW (its power check's
instance table and the macros' added 16.8 mW).

4 Run 47: clusters of 64 registers, and the routed recovery margin
===================================================================

Trees built on run 46's placement with the clock tree stage's own script
and only the cluster options changed give the table below, with the
flow's vectorless estimate of the clock group.

============================== ========== ======= ====== ========= ===========
Cluster option                 Tree cells Leaves  Skew   Wire (um) Clock (mW,
                                                  (ps)             estimate)
============================== ========== ======= ====== ========= ===========
The builder's own              550        421     20.4   13,587    4.57
Size 30                        568        477     14.2   13,952    4.61
Size 40                        479        405     16.8   13,871    4.51
Size 40, diameter 40 um        500        419     17.7   13,684    4.52
Diameter 100 um                555        462     15.4   13,607    4.67
Size 64                        390        315     17.9   13,275    4.34
============================== ========== ======= ====== ========= ===========

A leaf drives at most 64 pins at the slew aim (the router's own note on
the tree), so clusters of 64 are the fullest that the aim allows. The
largest slew at a register rises from 42.3 to 50.4 ps, within the aim of
55 ps at SS. The trees now fill clusters to 64 (flow/settings.tcl).

The repair round's recovery margin held 10 ps for the reroute of the cells
that it resizes. The reroute took 2.3 to 4.7 ps of it in runs 45 and 46
(the flow read 15 ps at recovery and 10.3 to 12.7 ps after the route), and
the sign-off reads setup about 7 ps better than the flow, so the margin is
now 10 ps, the ECO room of 5 ps and 5 ps for the reroute, at every level.
On run 46's routed block the flow's recovery at 10 ps made 462 further
threshold steps and 1,292 downsizings, which its vectorless estimate put
near 0.1 mW, too little alone.

5 Run 47: the three levels
==========================

Each level's sign-off with ``--record`` gave SIGNOFF PASS, with lock and
record not applicable in the working tree, and every own check passed::

    SIGNOFF PASS cd_tracker: 30 passed; not applicable: lock, antenna, levels, record
    SIGNOFF PASS cd_tracker_x4: 30 passed; not applicable: lock, antenna, levels, record
    SIGNOFF PASS cd_tracker_1g25: 30 passed; not applicable: lock, antenna, levels, record

The table below gives the main figures against release 1.4 (runs 29 and
39).

============================ ================= ================= =================
Figure                       cd_tracker        cd_tracker_x4     cd_tracker_1g25
============================ ================= ================= =================
Power at SS (mW, goal)       39.39 to 39.38    53.74 to 53.49    43.61 to 43.72
                             (39.5)            (54.1)            (44.0)
Setup, func SS (ps)          +19.5 to +15.2    +19.0 to +13.3    +18.2 to +12.5
Hold, FF (ps)                +10.8 to +12.4    +12.7 to +13.0    +12.8 to +13.2
clk_core skew (ps)           30.0 to 30.6      31.8 to 34.3      29.0 to 34.0
clk_core insertion (ps)      247.1 to 247.9    262.3 to 264.6    243.2 to 253.4
Placed cells                 50,446 to 50,291  68,337 to 68,813  51,269 to 51,430
Synthesized cells            42,464 to 42,450  58,300 to 58,480  43,363 to 43,252
SLVT share                   3.0 to 2.7%       2.4 to 2.5%       3.5 to 4.5%
IR drop, worst rail          1.56 to 1.55%     1.92 to 1.92%     1.72 to 1.72%
Spare reach (um, bound 30)   23.0 to 22.3      22.9 to 24.9      22.2 to 21.8
Mutants, all / control       93 / 95%          93 / 95%          93 / 95%
============================ ================= ================= =================

Setup slack is 4 to 6 ps lower than release 1.4's at every level, as the
lower recovery margin intends, and keeps over twice the ECO room of 5 ps.
The abstracts equal release 1.4's, and the views were committed from this
run (commits aa1829f, b7d2072 and 15c75a3).

6 Run 48: the clean rebuild
===========================

Run 48 rebuilt each level from an empty build folder in a clean clone of
its own, beside the locked limits, with
``make signoff-level LEVEL=L SIGNOFF_FLAGS=--release`` and five sign-off
jobs, the three side by side with their starts staggered as each level's
views were committed: the block from commit aa1829f, the grade from
b7d2072 and the derivative from 15c75a3. The three commits and release 1.5
differ only in views, record rows, pictures and documents, so every
level's RTL, flow, settings and constraints are release 1.5's. The block
took 50 min 35 s and the grade 53 min 13 s. Each level's hand-off wrote
every checksum of run 47 again (GDS, abstract, models, netlist and
parasitics), and every own check passed::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker: 32 passed; not applicable: antenna, levels
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker_1g25: 32 passed; not applicable: antenna, levels
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  faults       16 of 16 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker_x4: 32 passed; not applicable: antenna, levels

The derivative took 1 h 24 min 5 s, its faults check 25 min of it, with
CI beside it.

7 Run 49: CI
============

Run 49 is ``.ci/run`` of commit 15c75a3 from a clean clone with an empty
HOME and the locked limits beside it, while run 48's derivative and grade
ran beside it. It passed in 22 min 16 s, against 20 min 58 s for release
1.4, without the ECO's copy and bench, which CI no longer runs.

8 A new survivor
================

The derivative's mutants check now draws a mutant that release 1.4's draw
did not hold, and it survives (run 47 and CI)::

    survivor 15 (all): rtl/clock_gate.sv:16: g_bank[0].u_bank.u_address_gate.reset stuck at 1 in 'enable | reset', in the logic of g_bank[7].u_bank.u_write_clock_gate.open

It holds a clock gate of the banks open in every cycle. The macro's write
clock gate opens on write_q, which is also the macro's write enable, and
the macro writes only with its enable high, so an open gate adds write
clock edges that write nothing. The read address gate opens on
read_enable, and the held address is used only in the cycle after a read
request, in which the gate has loaded it in either case. No output can
change, so no test can catch it. The block's and the grade's draws keep
release 1.4's three survivors, argued in runs/r03_mutants.rst.

9 What failed or went unchecked
===============================

* The first layouts (run 45) failed the slew limit on the scan enable's
  tree and the power goal at the block. Run 46 missed the power goal again.
* The derivative's sign-off of run 45 ran under a dry run of make, and its
  faults check failed on every own-check fault as a result; it is not used.
* The cluster size was judged at the tree stage on one placement of the
  block, by tree cells and the flow's vectorless estimate, and then by run
  47's sign-off at all three levels. Sizes between 40 and 64 were not tried
  apart from 40.
* The clean rebuild ran each level in a clone of its own, side by side,
  not as one ``make signoff`` of one commit, so that it fitted the session.
* The ECO new_status was not carried over to release 1.5's layouts.
