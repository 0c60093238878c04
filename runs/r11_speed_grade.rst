.. ---------------------------------------------------------------------------
.. r11_speed_grade.rst : the 1.25 GHz grade, timing plan and first full pass
.. ---------------------------------------------------------------------------

==========================================================
Runs 32 to 38: speed grade cd_tracker_1g25
==========================================================

1 Runs
======

The chip's faster bin needs the block at 1.25 GHz (800.0 ps) with its
function, ports, pins and outline. The runs below make the grade a third
level without laying out the released ones again, time release 1.3's block
at 800 ps, decide the grade's RTL and outline, and take the grade through
its first full pass and sign-off.

===== ============ ========== ==================================================
Run   Commit       Wall time  What it did
===== ============ ========== ==================================================
32    487a04e      17 and 25  Both released levels laid out from an empty build
                   min        folder with the level values in place, side by
                              side on 4 and 8 threads, and their views written
33    487a04e      2 min      ``make timing-plan LEVEL=cd_tracker_1g25``:
                              release 1.3's synthesized netlist and routed
                              database of the block timed at 800 ps, and the
                              recovery step run on the routed one
34    8f168e2      23 min,    The grade's first synthesis and layout at 800 ps,
                   then 6     with the block's RTL in the block's outline, and
                   min        the sign-off's power and slack checks alone
35    bd57c2e      20 and 17  The grade with the chirp accumulator's held
                   min        multiples, laid out in a second working tree,
                              and its whole sign-off
36    2a14e71      37 min     ``make signoff-level LEVEL=cd_tracker_1g25
                              SIGNOFF_FLAGS=--record``, the grade's first full
                              pass
37    2a14e71      16 and 27  Both released levels laid out again after the
                   min        scan stitch's change, one after the other
                              beside run 36, and their views written
38    91a1cc6      18 min 56  ``.ci/run`` from a clean clone with an empty
                   s          HOME and the locked limits beside it
===== ============ ========== ==================================================

Runs 32 to 37 were made in the working folder, run 35 in a second working
tree of its commit. Run 36's record rows and layout picture were committed
after it (commit 6f234a1).

2 Level values and the released levels
======================================

The grade needs its own period, functional constraints and flow margins,
while a change made for it must not lay out the block or the derivative
again (review finding G6). The make include of a level now sets
``SDC_FUNC``, ``CORE_PERIOD_NS`` and ``LEVEL_SETTINGS``, with the released
levels' values as defaults. The layout settings read the level's file last,
and the settings stamp of each level's own build folder holds it, so the
stamps of the released levels are those of an empty name. A die kept from
another level became the floorplan setting ``fixed_die_size``, empty by
default, and CI takes its own list of levels.

Runs 32 and 37 laid out both released levels from their synthesized
netlists, which are byte-identical to release 1.3's, and wrote their views.
Run 37 repeated run 32 after the scan stitch's change of section 5. Every
checksum below equals integration notes section 13 in both runs.

====================== ================================== =======
View                   MD5, runs 32 and 37                 Section 13
====================== ================================== =======
cd_tracker.gds         5b322036a3d7adc437ce06a19cbb89f3   equal
cd_tracker.v           a0371160c6504d7618a78f5ced2881fa   equal
cd_tracker.spef        2018293f1207f6eb8ef19714d1c2a5ff   equal
cd_tracker_ss.lib      11c9a2cd9995158a7dbe199d458c024a   equal
cd_tracker_ff.lib      ad7c61c0712d773b276fa69c83821fc1   equal
cd_tracker_x4.gds      2e408405aa8897d06d8a8ea37a39ae8e   equal
cd_tracker_x4.v        158aff3786e1d1bcc7a28ed37efe9598   equal
cd_tracker_x4.spef     f4602c4cab012f70d97aa33f6e0e99a2   equal
cd_tracker_x4_ss.lib   623039c5b5e3c2950de5edb242055b0c   equal
cd_tracker_x4_ff.lib   cc8011d3e55805b896cbb4f0391308d1   equal
====================== ================================== =======

The abstracts equal the committed views/cd_tracker.lef and
views/cd_tracker_x4.lef.

3 Release 1.3 at 800 ps
=======================

``make timing-plan LEVEL=cd_tracker_1g25`` (scripts/timing_plan.tcl) timed
release 1.3's block at 800 ps with the grade's constraints before any change.
The synthesized netlist, sized by synthesis for 888.8 ps, was timed with
ideal clocks and no wires (8,236 endpoints, worst -55.2 ps, total
-1,570.4 ps). The routed database was timed with its tree and its extracted
wires (15,636 endpoints, worst -75.6 ps, total -85,196.9 ps)::

    Class                              Endpoints  Within  Worst ps
    multipliers                             1088     434     -75.6
    coefficient lookup                      2161     531     -75.5
    cost lanes                              1105     261     -75.3
    chirp accumulator                        733     122     -74.8
    loop filter and history                 1210     344     -74.2
    sequencer and network control           2269      86     -73.8
    butterfly sums and scaling               698     127     -73.7
    network, butterflies to banks            895      63     -63.7

Every arithmetic class ends within 2 ps of the others, because release 1.3's
recovery step spent each path's slack down to its margin at 888.8 ps. The
netlist's figures, which the design specification's section 17.4 lists by
class, rank the logic instead: the chirp accumulator (-55.2 ps), the
coefficient lookup (-50.3 ps), the cost lanes (-30.6 ps), the loop filter
(-16.6 ps) and the butterfly sums (-1.1 ps) fail, and the multipliers keep
+19.3 ps.

The recovery step, run on the routed database at 800 ps with the flow's
margins, found 23,417 candidates and made 1 threshold step and 997 downsizes,
all on paths that keep over 15 ps at 800 ps. The worst slack went from
-75.6 ps to -76.4 ps, and the router's power estimate with its default
activity did not move in its third digit. Recovery at 888.8 ps had taken all
that the block's paths could give, so none of it is left at 800 ps (review
finding G3).

4 The block's RTL at 800 ps
===========================

Run 34 synthesized the block's RTL at 800 ps and laid it out in the block's
outline. Synthesis met the period by its estimate of the layout with 43,363
cells and 6,177.3 um2 of standard cells, 61.3 um2 above the block's 6,116.0
(the coefficient lookup +33.3, the chirp accumulator +15.9, the cost lanes
+12.3, the butterflies +9.2, the loop filter +6.9, ingest -14.7). The
placement, with scan flops, clock gates, derates and uncertainty and the
placement estimates of the wires, came to -8.5 ps, within the 40 ps (5% of
the period) at which RTL work stops::

    Class                              Endpoints  Within  Worst ps
    cost lanes                              1105      69      -8.5
    chirp accumulator                        733      35      -5.6
    coefficient lookup                      2161      71      -3.2
    loop filter and history                 1207      18      17.3
    multipliers                             1088      18      20.7
    butterfly sums and scaling               698      17      23.2
    sequencer and network control           2270       0      73.5

After the tree and its recovery the flow read +22.2 ps of setup at SS and
+9.8 ps of hold at FF, and after routing and the repair round +8.5 ps and
+12.6 ps on its own extraction. The sign-off's power and slack checks alone
gave 43.612 mW, +18.2 ps of setup at SS and +12.8 ps of hold at FF. The
failing classes of section 3 therefore close by synthesis at 800 ps and the
flow's sizing, at 0.02 mW beyond the clock ratio in the standard cells.

5 A restructure of the hardest class
====================================

Run 35 tried the chirp accumulator, the worst class of release 1.3's netlist
at 800 ps, with the boundary's second difference and lane 3's tripled jump
taken into 40 registers at start, behind a define of the grade. This takes a
subtraction and a multiply by three out of its accumulate paths, and the
block's netlist stayed byte-identical. The grade's bench passed at 9,907
cycles, and the fault that plants the grade's description without its define
failed rtl:registers, as it must. The result against run 34 is below.

=============================== ============ ============
Figure                          Run 34       Run 35
=============================== ============ ============
Placed worst, cost lanes        -8.5 ps      -33.1 ps
Placed worst, chirp accumulator -5.6 ps      -6.2 ps
Placed worst, coefficient       -3.2 ps      -26.9 ps
lookup
Placed worst, multipliers       +20.7 ps     -10.3 ps
Sign-off setup at SS            +18.2 ps     +17.4 ps
Sign-off hold at FF             +12.8 ps     +12.0 ps
Power                           43.612 mW    43.929 mW
=============================== ============ ============

The change of the synthesized netlist moved the placed slack of classes that
it does not touch by up to 31 ps, more than the restructure could gain, and
the chirp accumulator's worst placed path moved to an upper lane that the
change leaves alone. Nothing was gained, so the change, its define and its
fault were taken back, and the grade is the block's RTL.

Run 35's whole sign-off failed one check that the block never met::

    FAIL  crossings    3 of 5 items passed
      fail reset/rst_core_n: rst_ring_n to u_ring_reset.stage_0: stage 1 of 2
        (u_ring_reset.stage_0) must feed one flip-flop of its own clock and
        nothing else, and feeds scan_lockup_4_64, u_ring_reset.stage_1

The scan stitch orders each chain's clk_ring flops by location and joins
them to the clk_core flops through a lockup latch, and in the grade's
placement the last clk_ring flop of two chains was a synchronizer's first
stage. The stitch now moves the nearest other flop of that clock to the end
of its group, as it already did for the chain's last flop. The block and the
derivative had no such flop there, and run 37 showed their layouts unchanged.

6 First full pass
=================

Run 36 is ``make signoff-level LEVEL=cd_tracker_1g25 SIGNOFF_FLAGS=--record``
with the scan stitch's change. It took 36 minutes 47 seconds beside run 37.
The sign-off passed every check in every mode, the faults included::

    PASS  frozen       3 of 3 items passed
    PASS  crossings    5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  faults       14 of 14 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_block_cycles=9907 synth_cells=43363 die_area_um2=19132
      cell_area_um2=7374.1 power_mw=43.612 period_ns=0.8
      setup_slack_ns=0.018249 hold_slack_ns=0.012802
    SIGNOFF PASS cd_tracker_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed: the floorplan and scan check (46.43%, 12 chains of
615 or 616 flops, 8 lockup latches), the spare reach (846 cells in 47
islands, 22.2 um at most), the SLVT share (3.49%), the clock targets with the 38 ps room,
the clock gating (6,939 of 7,381 functional flops gated, 94.0%), the scan
shift simulation, and the four-state check on the RTL and the routed
netlist. The margins by class at sign-off lie between +18.2 ps (the cost
lanes' square) and +19.9 ps for every arithmetic class, since the recovery
step spends the rest.

The scan stitch's change moved only the scan inputs of two flops, and the
routed timing and power of run 36 equal those of run 34.

7 CI
====

Run 38 ran ``.ci/run`` on a clean clone of commit 91a1cc6, which differs
from the landing commit only in documents, with an empty HOME. It passed in
18 minutes 56 seconds on 15 cores with nothing else running. The block and
the derivative took about 14 minutes as before, and the grade's list (its
bench with coverage and mutants, synthesis, the early sign-off on the
synthesized netlist and the equivalence proof) about 5 minutes, so a third
level on the released levels' list would have added about 8 minutes
(review finding G7). Each of the three proofs ended::

    Verdict: EQUIVALENT (exit 0)

8 Not checked
=============

The grade was laid out and signed off once. It is not released, so its views
are not committed and its record rows have not been compared by a second
run. Its macro timing, power and IR drop rest on typical-only macro views,
as the block's do. The fault of review finding G5 went with the define that
it tested, so the grade has no planted fault of its own, and finding G4's
free cycle is not used.
