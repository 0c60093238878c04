.. ---------------------------------------------------------------------------
.. r10_power_recovery.rst : power recovery of both levels and release 1.3
.. ---------------------------------------------------------------------------

==========================================================
Runs 26 to 31: power recovery
==========================================================

1 Runs
======

Release 1.2 drew 40.76 mW in the block, 0.76 mW more than release 1.1,
because the first sizing pass after the clock tree resized nothing on the new
placement, and the cause was not traced. The runs below break the power of
release 1.2 down, find that cause, make power recovery a step of the flow at
both levels, and release both levels as version 1.3 under the specification's
power goals of 39.5 mW for the block and 54.1 mW for the derivative.

===== ============ ========== ==================================================
Run   Commit       Wall time  What it did
===== ============ ========== ==================================================
26    ed4f077 and  about 3    The tree stage alone on release 1.1's and release
      d968966      min each   1.2's placements of the block, with the flow's
                              repairs and with each change tried, in a scratch
                              folder, on 2 to 4 threads
27    d968966      13 min     Both levels laid out with power recovery, and
                   each       the sign-off's power check alone on each; the
                              block's first record run then failed the slew
                              limit
28    b0985e8      25 min     Both levels laid out again with a slew bound in
                              the recovery; the block's record run passed up to
                              its goals and was stopped, the derivative's failed
                              the slew limit on the scan enable's tree
29    f1d47e3      28 min and ``make signoff-level SIGNOFF_FLAGS=--record`` of
                   under 40   both levels side by side, on 6 jobs each
30    f1d47e3      about 35   The drill's ECO on the new base and its sign-off
                   min        with ``--record``, on 3 jobs, beside run 29
31    62f5a64      93 min,    ``make signoff SIGNOFF_FLAGS=--release`` of release
                   then       1.3 on a clean checkout with an empty build
                   20 min     folder, then ``make drill`` on its build
===== ============ ========== ==================================================

Runs 26 to 30 were made in the working folder. Runs 27 to 29 began with the
files of the commits named, and the views that they wrote were committed after
them (commit df78240). Run 31 is the release run of section 7, made on a
clean checkout of the release commit.

2 Breakdown of release 1.2
==========================

``make power-breakdown`` (scripts/power_breakdown.py) reads the sign-off's
own power table of every instance, computed on the final netlist with the
sign-off's SS parasitics and the workload's activity, and adds the macros'
figures of the limits. Its total equals the sign-off's power_mw to 0.001 mW
at both levels, and the script fails when it does not. The table below gives
release 1.2's power by group (run 25's layouts).

================================= ============ ============
Group (mW)                        Block        cd_tracker_x4
================================= ============ ============
Macros, Liberty power             12.027       20.711
Macros, added figure              16.800       16.800
Clock tree buffers and wires      2.120        2.834
Clock gates                       0.131        0.187
Registers                         5.067        7.297
Hold buffers                      0.196        0.229
Setup repair buffers              0.697        1.253
Port buffers                      0.010        0.007
Spare cells                       0.104        0.147
Combinational logic               3.612        5.389
Total                             40.763       54.854
================================= ============ ============

The standard cells took 11.94 mW in the block and 17.34 mW in the derivative,
of which 0.795 and 0.683 mW were leakage. SLVT cells were 9.9% and 7.3% of the
cells but 41.9% and 38.3% of their leakage, and RVT cells 28.8% and 59.2%. The
block held 4,058 hold buffers (326 um2) and the derivative 3,695.

The clock gates of the banks open on the same enable as the bank's read and
write registers (duty 0.225 for reads and 0.213 for writes in the block), so
each macro access is one that a register takes. Registers sit behind gates
that are open most of the time in the busy units: the butterflies' gates at
0.90 (block) and 0.82 (derivative), the coefficient generator's at 0.93 and
0.87, and six of the stage sequencer's at 0.90 and 0.82. These hold about a
third of the standard-cell power, which the recovery can lower only through
the registers' own threshold. The 88 spare flops on clk_core leaves draw
0.10 mW.

3 The pass that made no change
==============================

The tree stage's setup repair logs each of its passes. Its first pass, row
``1s``, sizes every cell together for slack and area, and the router keeps it
or takes it back whole. Run 26 repeated the stage on both placements::

    release 1.1's placement   0 | WNS -40.680 ps        1s | 24691 resized  WNS -18.494 ps
    release 1.2's placement   0 | WNS -25.422 ps        1s |     0 resized  WNS -27.356 ps

On release 1.1's placement the pass raised the worst slack and was kept, and
25,676 of the cells that it sized went to RVT, most of them on paths that
met. On release 1.2's it lowered the worst slack and was taken back, so the
block kept its LVT and SLVT cells. The repair priced slack and area only, so
power fell or not with the worst path of the placement. The pass was taken
back with a setup margin of 30 ps too, and kept on release 1.1's placement
with a margin of 0, and lifting the spares' keep marks changed nothing. The
router's own power recovery (``-recover_power``) was taken back on both
placements, because a threshold swap saves no area, its only measure.

The fix has two parts. A hook of the router's (tools/hooks/repair.tcl) prices
power in every repair with a vectorless activity, so that the sizing pass
weighs it. With it the pass resized 24,916 cells on release 1.1's placement
and 24,715 on release 1.2's, and was kept on both. Power recovery is then a
step of its own, flow/power_recovery.tcl (design specification, section
16.2), after the tree and again in the repair round on extracted wires. The
committed tree stage (run 26, commit d968966) behaves alike on both
placements. The power below is estimated on the tree stage's wires with
release 1.2's activity.

=================================== ============== ==============
Tree stage                          1.1 placement  1.2 placement
=================================== ============== ==============
First sizing pass, cells resized    24,880         24,688
Recovery, threshold steps           13,608         13,461
Recovery, cells downsized           1,109          1,070
Worst setup, func SS (ps)           +30.1          +26.4
Worst hold, func FF (ps)            +10.0          +10.0
Power, estimate (mW)                22.8           22.9
Same, release 1.2's flow (mW)       23.4           23.9
=================================== ============== ==============

4 Levers
========

Each lever below names the row of the breakdown that it acts on. Each was
judged at the tree stage with release 1.2's activity and then routed.

Threshold and size recovery acts on the combinational logic, the registers
and the setup repair buffers. The registers come out of synthesis as LVT
SDFHx1, which the repairs never change, because scan flops are barred from
them. The step moves them to RVT where their paths allow. At the tree stage
all registers in RVT lowered the registers' row from 5.19 to 4.66 mW but left
the worst setup at -24.8 ps, so the step takes them one by one by slack.

The hold buffers' row followed from the recovery. Slower cells on short paths
left fewer hold misses, and the block's hold buffers fell from 4,058 to
2,925. No hold buffer was traced to the macros' clocks or the port
registers, whose clocks sit where release 1.1 put them.

Two candidates were judged and not taken. Every clock tree buffer in RVT
lowered the clock tree's row by 0.11 mW on the routed block (estimate), but
moves insertion delay and skew, which the ECO room holds, so the tree stays
LVT. The macro accesses were already gated by their registers' enables
(section 2), so no RTL change was made, and the RTL, the testbench and the
model are those of release 1.2.

The table below gives both levels against release 1.2, from the sign-off of
run 29 (release 1.2: run 23).

================================ ========================= =========================
Figure                           Block, 1.2 to 1.3         cd_tracker_x4, 1.2 to 1.3
================================ ========================= =========================
Power at SS (mW)                 40.763 to 39.390          54.854 to 53.739
Goal (mW)                        39.5                      54.1
Registers (mW)                   5.067 to 4.524            7.297 to 6.572
Combinational logic (mW)         3.612 to 2.821            5.389 to 4.954
Setup repair buffers (mW)        0.697 to 0.762            1.253 to 1.399
Hold buffers (mW)                0.196 to 0.112            0.229 to 0.152
Clock tree (mW)                  2.120 to 2.104            2.834 to 2.811
Standard-cell leakage (mW)       0.795 to 0.248            0.683 to 0.290
Worst setup, func SS (ps)        +45.8 to +19.5            +35.0 to +19.0
Worst hold, FF (ps)              +10.3 to +10.8            +7.0 to +12.7
clk_core skew (ps)               30.3 to 30.0              32.2 to 31.8
SLVT / LVT / RVT share           9.9 / 61.2 / 28.8% to     7.3 / 33.5 / 59.2% to
                                 3.0 / 10.7 / 86.3%        2.4 / 11.2 / 86.4%
Placed cells                     51,368 to 50,446          67,845 to 68,337
Cell area (um2)                  7,416.6 to 7,298.4        9,816.3 to 9,798.0
IR drop, worst rail              1.56% to 1.56%            1.93% to 1.92%
================================ ========================= =========================

5 Failures on the way
=====================

The block's first record run (run 27) failed the sign-off's slew limit::

    FAIL  electrical   11 of 13 items passed
      fail slew/func/SS: 34 pins over; worst g_bank[2].u_bank._0629_/B1 0.3369 ns (at most 0.32)

The net is driven by an OR3x1 with 35 loads, which the recovery had moved to
RVT. The step checked slack but not slew, and the flow's estimate read
0.326 ns there. The recovery now keeps the slew on a changed cell's nets under
290 ps, 10% under the limit, and a design repair follows it. The derivative's
next record run (run 28) failed again::

    FAIL  electrical   11 of 13 items passed
      fail slew/func/SS: 76 pins over; worst rebuffer41/A 0.3504 ns (at most 0.32),
        u_stage_sequencer.setting_load_value[16]$_DFF_P_/SE 0.3504 ns

The buffers of the scan enable's tree have no timed path, since case analysis
holds scan enable, so their slack and slew read as unbounded and the step
took them to RVT, and the design repair leaves nets under case analysis
alone. The step now leaves every cell without a timed path as it is.

6 Room and own checks
=====================

The ECO room of the design specification, section 15.5, is held on the base
layouts as goals of each level's own configuration (hold and setup slack of
at least 5 ps) and in the clock-target script (skew at most 38 ps). The
goals were seen to fail on a copy of the block's configuration with bounds
of 100 ps::

    fail hold_slack_ns: 0.01081 (at least 0.1)
    fail setup_slack_ns: 0.019459 (at least 0.1)
    SIGNOFF FAIL cd_tracker_badroom (not signed off): 1 passed; failed: goals

and the clock-target script on the derivative's clock report with a bound
of 30 ps::

    FAIL clk_core  skew room    32.2 ps (at most 30 ps)
    clock targets: fail (1)

In run 29 both levels passed every own check: 12 chains of 615 to 616 and
757 to 758 flops with the spares outside, spare reach 23.0 and 22.9 um
(bound 30 um), SLVT 3.0% and 2.4%, clock gating 94.0% and 93.7% of the
functional flops, clk_core skew 30.0 and 31.8 ps (room 38 ps), scan shift and
four-state simulation. The drill (run 30) passed its sign-off with 0 cells
added, removed, resized or moved and 17 nets rerouted, and its changed bench
failed on the base layout as required. The change list needed no edit.

7 Release 1.3
=============

Release 1.3 is commit 62f5a64, which adds the README's section on it to the
files of run 29; its flow, RTL, testbench, constraints and views are those of
run 29, and nothing stands in signoff/pending. Run 31 is one
``make signoff SIGNOFF_FLAGS=--release`` of that commit on a clean checkout,
with an empty build folder and the locked limits beside it, on the default
10 sign-off jobs. It rebuilt both levels from synthesis to GDS, wrote their
views and ran the release bars with nothing open, in 93 min 4 s; a CI run of
the same commit shared the machine for its first 17 minutes. It gave::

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

Every own check of both levels passed: floorplan and scan, spare reach,
SLVT share (3.04% and 2.41%), clock targets with the 38 ps skew room, clock
gating, scan shift, four-state reset on RTL and netlist, the hand-off views'
read-back and the port slack comparison at SS and FF. Every figure of both
levels in runs/signoff.csv equals run 29's to its last recorded digit, and
the GDS, abstract, timing models, netlist and parasitics of both levels have
run 29's checksums (integration notes, section 13).

``make drill`` on run 31's build then rebuilt the copy, its synthesis and the
ECO in 19 min 34 s, and gave::

    17 of 54668 nets differ, 0 of 662 clock nets
    PASS  frozen       4 of 4 items passed
    PASS  record       16 of 16 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=17
    SIGNOFF PASS cd_tracker_drill: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    gatesim failed as expected: final/test=workload: ... BENCH FAIL [ring, clk_ring cycle 183]
      frame for register 0x11 beat 3: expected answer 03 (mask 03), got valid 1 data 01

The drill's power (39.3904 mW), setup (+19.5 ps) and hold (+10.5 ps) equal
run 30's, whose rows the record check compared, and the changed bench failed
on the base layout, as it must.

CI passed from a clean clone of commit 62f5a64 with an empty HOME in
16 min 36 s, with both equivalence proofs EQUIVALENT.

8 Not checked
=============

The recovery is judged on the flow's estimates and extraction, and the
sign-off's figures are the measure. The vectorless activity that prices
power in the repairs is not the workload's. Glitch power is left out, as the
sign-off notes. The macros' power rests on their typical-only views and
is an estimate. No RTL lever was tried, so the registers behind the busy
units' gates keep their clock power.
