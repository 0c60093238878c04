.. ---------------------------------------------------------------------------
.. r09_eco_base.rst : spare cells, metal-only ECO and release 1.2
.. ---------------------------------------------------------------------------

==========================================================
Runs 19 to 25: spare cells, metal-only ECO, release 1.2
==========================================================

1 Runs
======

Release 1.1 held no spare cell, so any fix after the base layers would have
needed a new base. The runs below give both levels islands of spare cells,
fix the cause of the derivative's late clock branch, prove a scripted
metal-only ECO on a drill change of the block, and release both levels as
version 1.2.

===== ============ ========== ==================================================
Run   Commit       Wall time  What it did
===== ============ ========== ==================================================
19    a63b669      23 min 24  ``make signoff-level LEVEL=cd_tracker`` of the
                              block with spares, in the working folder, on 8
                              jobs
20    b0ebebb      32 min 29  ``make signoff-level LEVEL=cd_tracker_x4`` of the
                              derivative with spares, on 10 jobs, beside the
                              first drill run
21    b0ebebb      34 min 58  ``make drill`` on 4 jobs: the drill's copy, its
                              synthesis, the ECO, its sign-off and the changed
                              bench on the base layout
22    b0ebebb      12 min 30  The drill's sign-off again with ``--record`` on
                              10 jobs
23    b54a109      21 min 55  ``make signoff-level SIGNOFF_FLAGS=--record`` of
                   and        both levels side by side in the working folder,
                   28 min 35  on 6 and 8 jobs
24    cc4d5d1      44 min 43  Clean ``make signoff SIGNOFF_FLAGS=--release``
                              of release 1.2 with CI beside it; the disk
                              filled in the derivative's faults check
25    cc4d5d1      57 min 32  Clean ``make signoff SIGNOFF_FLAGS=--release``
                   and        of release 1.2, both levels, with the locked
                   34 min 56  limits beside the checkout, then ``make drill``
                              on its build, beside the derivative's sign-off
===== ============ ========== ==================================================

Runs 19 to 22 were made in the working folder while their flow, checks and
configurations were being committed. Run 19 began with the files of commit
a63b669, a few seconds before it was made, and runs 20 to 22 with those of
commit b0ebebb and the views not yet committed. Their layouts are those that
the later commits rebuild, byte for byte (the block's ``final.def`` has MD5
c07f6cf8... before and after a rebuild from the committed settings).

2 Spare cells
=============

A new stage after global placement (``flow/spares.tcl``, database
``7_spares.odb``) sets islands of 18 tied cells and 2.16 um2 each. The mix,
the ties and clocks, the placement rule and the reach are in the design
specification, section 15. The stage bins the core into cells of about 20 um
and gives each bin that holds at least 60 logic cells an island at the logic
cell nearest its centre, and each control unit one more at the centre of its
cells, never in the band 8 um under the banks' halo. Detailed placement makes
the islands legal with the rest of the logic, and they are held from then on.

The first attempt kept the grid below the banks' band and a bin minimum of
150 cells. The reach check then failed at 30 um: the bank control cells in
the channel between banks 6 and 7, up to y = 105 um, were 34.7 um from the
nearest island. With bins over the whole core and a minimum of 60 cells the
channels between banks get islands at their mouths, and the reach fell to
23.1 um at placement.

The table below gives the cost of the spares against release 1.1, from the
sign-off command's figures (runs 19 and 20 against runs 17 and 8) and the
clock report of the final database. Placed cells count taps and macros
aside.

============================== =================== ===================
Figure                         Block, 1.1 to 1.2   cd_tracker_x4
============================== =================== ===================
Spare cells, islands           828, 46             1,152, 64
Placed cells                   50,587 to 51,368    68,348 to 67,845
Cell area (um2)                7,325.0 to 7,416.6  9,824.0 to 9,816.3
Spare share of cell area       1.34%               1.41%
Worst setup, func SS (ps)      +33.7 to +45.8      +31.5 to +35.0
Worst hold, func FF (ps)       +6.2 to +10.3       +10.0 to +7.0
Worst hold, func SS (ps)       +25.5 to +26.2      +28.5 to +21.9
IR drop VDD / VSS              1.24 / 1.56% both   1.93 / 1.70% both
Power at SS (mW)               40.0 to 40.8        54.9 to 54.9
clk_core skew (ps)             36.8 to 30.3        39.8 to 32.2
clk_core insertion (ps)        251.1 to 246.1      272.1 to 262.9
SLVT share                     6.1 to 9.9%         8.1 to 7.3%
============================== =================== ===================

The spares cost little in area, and the placements around them changed, so
that slack and the trees moved by more than the spares themselves account
for. In the block the first sizing pass after the clock tree made no change
on the new placement, where in release 1.1 it resized 24,691 gates, most of
them to RVT. The block's RVT share fell from 57.6% to 28.8% of its cells and
its SLVT share rose to 9.9%, which is the larger part of its 0.75 mW more
power. Runs of the tree stage without the spares' keep marks, and without the
spares at all, gave the same pass with no change, so the placement rather
than the spares decides it. The derivative's pass resized 36,477 gates as in
release 1.1.

3 Clock balance
===============

In release 1.1 the derivative's repair round delayed the branch of
``clkbuf_2_1__f_clk_core`` (registers 222.4 to 245.3 ps at SS) by one BUFx4,
counting on the 14 ps that the settings gave for it, against a latest
register at 266.5 ps. The clock report after routing read 39.8 ps of skew. The
latencies of all 8,662 registers before the repair and in the final database
show where it came from::

    registers before repair 222.37 to 266.55 ps, final 232.32 to 272.12 ps
    latest final: u_permutation_network.pass_source_q[41], 272.12 ps, was 245.27 ps
    change over all registers: median -1.09 ps, 95th percentile +26.86 ps

The latest registers of the final database are those of the delayed branch,
which the buffer moved by 27 ps, not 14. Routing moved the rest by about 1 ps.
The buffer's delay at SS in front of a branch is about 26 ps, and more in
front of a large one. The round now times each delayed branch again with the
buffer in place, and takes the buffer back out and tries the branch's
children when the branch would end after the latest register; the screen
takes 26 ps. On release 1.1's routed derivative the new round delays
``clkbuf_3_2__f_clk_core`` instead (222.4 to 238.5 ps, then ending at
264.4 ps) and routes to 37.1 ps of skew. With the spares, neither level needs
a delayed branch, and the skew is 30.3 ps (block) and 32.2 ps (derivative).

4 Own checks
============

Each check that changed was seen to fail on a bad input, on copies under the
build folder:

============================== ===========================================================
Check and bad input            Result
============================== ===========================================================
Floorplan and scan, a          1 scan flops in no chain, such as
functional flop left out of    u_loop_filter.step_negative$_DFF_P_
the chain list
Floorplan and scan, a spare    1 scan flops in no chain, such as
flop renamed                   u_loop_filter.spare_sdff_1
u_loop_filter.spare_sdff_1
Floorplan and scan, a chain    1 spare flops in a chain, with D, SI and SE on no tie
flop renamed with the spare    and a clock behind a gate
prefix
Clock gating, a functional     clock gate u_loop_filter.u_extra_gate.u_cell drives no
clock gate that drives nothing clock pin
Clock gating, a spare clock    a failure each
gate, a spare flop behind a
gate, an entry for a spare
Spare reach, every XOR2 spare  kind xor2 has no island
removed
Spare reach, a bound of 34 um  kind inv reaches 34.69 um, over the bound of 34 um
on the first placement
Drill, the base layout's gate  passes only when the gate simulation fails; on the
simulation                     ECO's layout it does not fail, and the target stops
============================== ===========================================================

The scan stitch leaves spare flops out before it traces clocks, and the
chains stay 12 of 615 to 616 flops (block) and 757 to 758 (derivative). The
clock gating check reports 6,939 of 7,473 flops gated with the spares (92.9%)
and 94.0% without in the block, and 8,516 of 9,217 (92.4%) and 93.7% in the
derivative. Equivalence in CI, the sign-off's equiv, rtl and lvs checks, the
IR drop and the power took the spares as they are.

5 ECO stage and drill
=====================

``make metal-eco`` reads a level's routed database, applies the change list,
writes every other net as special wiring for a scratch session in which only
the listed nets are routed, splices their wiring back, and fails unless the
nets whose wiring differs from the base are exactly the listed ones. Spare
cells and their tie nets are kept from the repairs, so the stage lifts that
mark around each rewiring and sets it back; without it the database refused
the first disconnection (ODB-0370). A toy change on release 1.1's block routed
in 61 s, and a spliced DEF with one held clock net moved by a track failed the
comparison.

The drill (``tests/drill``) adds bit 9 of FLAGS, NEW_STATUS, which a status
transfer sets and a read of FLAGS or a ring reset clears. Its change list
has 46 changes on 17 nets: the spare flop ``spare_ring_node_0_sdff_0``,
already on the clk_ring leaf ``clknet_leaf_5_clk_ring``, four gates of the
two ring node islands and two of them, and the NOR2 of the loop filter's
island ``spare_loop_filter_3`` beside them. The ECO took 1 min 25 s on 4
threads::

    17 of 55590 nets differ, 0 of 662 clock nets
    frozen: base_layers, pins, pin_order, outline 0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=17

Run 22 gave ``SIGNOFF PASS cd_tracker_drill: 28 passed; not applicable:
lock, antenna, rebuilt, levels, faults, record``. The bench and its coverage
and mutants ran on the changed RTL, equiv against its new synthesis, rtl
against the changed RTL and the gate simulation on the ECO's netlist, with
slack in both modes at every corner, routing, DRC and LVS. Lock does not
apply, because the copy has no locked limits beside it. Faults and rebuilt do
not apply, because the drill plants no fault and commits no view. Record was
written in run 22 (it failed in run 21 for want of a row). The changed bench
on the base layout failed, as it must::

    gatesim failed as expected: final/test=protocol: ... BENCH FAIL [ring, clk_ring cycle 484]
      frame for register 0x11 beat 3: expected answer 03 (mask 03), got valid 1 d...

The table below compares the drill's sign-off timing with the base's (run 19)
over all 30,825 endpoints and 7,480 clock sinks.

================================ ============ ============
Figure                           SS           FF
================================ ============ ============
Worst setup, base and drill      +45.83 ps    +349.6 ps
Worst hold, base and drill       +26.25 ps    +10.35 ps
Clock latency of a sink, change  0.84 ps      0.51 ps
clk_core skew, base and drill    30.75 ps     27.25 ps
Setup of untouched paths         1.77 ps      0.87 ps
Hold of untouched paths          1.18 ps      0.81 ps
Setup, loads of rewired nets     -39.1 ps     -18.2 ps
Hold, loads of rewired nets      -4.4 ps      -4.3 ps
================================ ============ ============

The largest moves are on clk_ring paths through the rewired nets, which have
over 4.5 ns of setup slack. The new register has 134.3 ps of hold at SS and
60.3 ps at FF. The IR drop and power are the base's to the digits of the
record. The room that a change needs, and that both levels keep, is set from
these figures in the design specification, section 15.5.

6 Pins, outline and views
=========================

Both sign-off configurations now start a frozen check from release 1.1's
die, rows, tracks, macros and pins, written from its routed DEFs by
``scripts/outline_def.py`` into ``signoff/release_1.1``. Runs 19 and 20 pass
it at both levels with 0 changes of pins, pin order and outline, and the ten
macros unmoved. The abstracts are unchanged, byte for byte, and the timing
models were written again by the flow and committed, and the rebuilt check
passed 3 of 3 at both levels.

7 Faults
========

Fault D2 needed the block's build beside the derivative's. Its build command
now makes the block's database in the fault's copy. In run 20 the copy held
none of the block's large files, and the fault's build ran the block's flow
from the floorplan, after which the rtl check caught it as before (1,527 of
7,448 registers). The faults check of the derivative took 652 s on 10 jobs.

8 Release
=========

Run 23 recorded both levels' figures with every check passed, and every own
check passed::

    PASS  frozen       3 of 3 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  faults       14 of 14 items passed
    SIGNOFF PASS cd_tracker: 31 passed; not applicable: antenna, levels, record
    PASS  frozen       3 of 3 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  faults       16 of 16 items passed
    SIGNOFF PASS cd_tracker_x4: 31 passed; not applicable: antenna, levels, record

Its figures equal those of runs 19 and 20 to the digits of runs/signoff.csv,
and its layouts are the same files. Release 1.2 is commit cc4d5d1, which
added this record with the figures of run 23 in the README.

Run 24, the first clean rebuild of commit cc4d5d1 with the release bars,
passed the block, and then failed the derivative's faults check for want of
disk, while a CI run of the same commit shared the machine. Five faults could
not be planted: four benches stopped at compilation and one copy of the
project ended with ``No space left on device``. Old build folders were
removed, and run 25 repeated the clean rebuild from an empty build folder::

    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker: 32 passed; not applicable: antenna, levels
    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  faults       16 of 16 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker_x4: 32 passed; not applicable: antenna, levels

Every own check of both levels passed. The GDS, netlist and parasitics of
both levels have the checksums of run 23 (integration notes, section 12), and
the committed views equal the rebuilt ones. ``make drill`` on run 25's build
then rebuilt the copy, its synthesis and the ECO, and gave::

    17 of 55590 nets differ, 0 of 662 clock nets
    PASS  frozen       4 of 4 items passed
    PASS  record       16 of 16 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=17
    SIGNOFF PASS cd_tracker_drill: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    gatesim failed as expected: final/test=workload: ... BENCH FAIL [ring, clk_ring cycle 183]
      frame for register 0x11 beat 3: expected answer 03 (mask 03), got valid 1 data 01

CI passed from a clean clone of commit cc4d5d1 with an empty HOME in 15 min
22 s, both levels, with both equivalence proofs EQUIVALENT.

9 Not checked
=============

- The changed checks' bad inputs were run once on copies and are not part of
  CI, as before.
- The drill is a change of the block. The derivative's islands and the ECO
  stage at its size were not exercised by a change.
- A used spare flop keeps its ``spare_`` name, so the floorplan, clock gating and
  reach checks would count it as a spare on an ECO's database. They run on
  the base layouts only.
- The tie rule of the floorplan check accepts any tie cell, not only the
  island's own, and does not check the value that scan enable is tied to.
- The block's sizing pass after the tree (section 2) was not traced further.
- Special wiring carries no spacing rule, so an ECO's new wires keep only the
  LEF's spacing to the trunks' doubled-spacing wires.
