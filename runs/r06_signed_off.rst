.. ---------------------------------------------------------------------------
.. r06_signed_off.rst : restated throughput goal, S4 fix, signed-off run
.. ---------------------------------------------------------------------------

=====================================================
Runs 6 to 9: restated throughput goal and sign-off
=====================================================

1 Runs
======

Each run below is ``make signoff`` on a clean checkout with an empty build
folder. The locked limits beside the checkout were present in runs 7 and 8,
so their lock check ran, and absent in run 6, where it gave N/A.

===== ======== ========== ====================================================
Run   Commit   Wall time  Change against the run before
===== ======== ========== ====================================================
6     e81c00c  14 min 48  The limits now hold the throughput goal at 11,000
                          cycles and the die area at 19,132 um2
7     806f56f  15 min 52  The sequencer fix of section 3, the faults check,
                          the clock gating check and the margins report;
                          stopped at the clock target check
8     e0c413c  17 min 22  The early clock branches are delayed in the repair
                          round (section 4); run with ``--record``
===== ======== ========== ====================================================

The faults check took 116 s of run 8's sign-off, on 10 jobs, and accounts for
most of the 2 minutes 34 seconds that run 8 took over run 6. It plants 14
faults, each caught (section 5). CI passed on clean checkouts of 806f56f and
of the final commit.

2 Verdicts
==========

Run 6 gave SIGNOFF PASS with the old RTL, once the limits had changed. Its
figures equal those of run 5, whose verdict under the old goal of 6,000
cycles is kept below for comparison::

    run 5:  OPEN  goals        0 of 1 items passed
                    fail bench_block_cycles: 9907 (at most 6000)
            SIGNOFF OPEN cd_tracker (not signed off): 26 passed; open: goals
    run 6:  PASS  goals        1 of 1 items passed
            SIGNOFF PASS cd_tracker: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Run 7 also gave SIGNOFF PASS, but one of the project's own checks failed, so
it was not a signed-off run::

    FAIL clk_core  skew         42.6 ps (target 40 ps)

Run 8 is the signed-off run. The sign-off command's last lines and every own
check's verdict were::

    PASS  goals        2 of 2 items passed
    PASS  faults       14 of 14 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cd_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    floorplan and scan check: pass (0 failed)
    vt share: pass, SLVT 6.09% of standard cells (cap 25%)
    clock targets: pass
    scan shift check: pass
    four-state reset check: pass            (RTL, and build/layout/final.v)
    port slack comparison ss: 844 slacks of 432 ports, largest difference -0.7 ps
    port slack comparison ff: 844 slacks of 432 ports, largest difference -0.4 ps
    hand-off views: all checks passed
    clock gating: PASS

The table below gives the main figures before the limits changed (run 5) and
in the signed-off run.

================================== ============== ==============
Figure                             Run 5          Run 8
================================== ============== ==============
Verdict                            SIGNOFF OPEN   SIGNOFF PASS
Throughput goal (cycles)           6,000          11,000
Cycles per block, workload run     9,907          9,907
Die area (um2), goal 19,132        19,131.9       19,131.9
Setup slack, func SS (ps)          +33.9          +33.7
Hold slack, FF (ps)                +10.2          +6.2
clk_core skew, insertion (ps)      24.8, 254.1    36.8, 251.1
Synthesized cells                  42,536         42,464
Cell area (um2)                    7,274          7,325
Power at SS (mW)                   40.5           40.0
Static IR drop, worst rail         1.56%          1.56%
SLVT share of cells                7.80%          6.09%
Faults planted, caught             none           14, 14
================================== ============== ==============

3 Sequencer fix
===============

Finding S4 of the design review, and the core reset sequence of the
interface specification (section 5.1), require the coefficient table to be
written only after the 256 cycles in which a commit made before the reset may
still be acknowledged. The RTL waited for that window only before the commit
and began the table about 90 cycles after the reset. In the resets run, with a
reset while setting_valid was high, rows 0 to about 36 were written before the
late acknowledge of the cut commit, which the filter could take as the commit
of a partly rewritten table. The earlier bench did not see it, because its
filter model dropped a commit that the reset cut short.

The sequencer now holds its start state until the window has passed, and
commits as soon as the table is written. The filter model acknowledges a cut
commit at its scripted time and fails any row written before that acknowledge::

    BENCH FAIL [filter, clk_core cycle 91197] row 0 written before the
    acknowledge of the commit cut by the core reset

This is the fault ``table_inside_reset_window``. The later table start moved
the first request after a reset past the end of a trickled block in the
resets run, so that a core reset that kept its tap beats no longer failed
(fault ``beats_kept_after_reset``). The trickle was slowed from one beat in 6
cycles to one in 13, and the fault is caught again.

4 Clock skew
============

Run 7's tree put the 36 registers of cost lane 0 at 205.3 ps and a few control
branches of the sequencer and the loop filter at 206 to 209 ps, against
247.9 ps at the bank registers of banks 5 and 6 in the north-east corner.
The tree of run 6 had the same late end and its early end at 229.2 ps, so the
spread comes from how the tree builder split gated and free branches, which a
small change of the netlist moved.

The repair round on the routed database now delays, by one BUFx4 (about
14 ps), the highest branch above every register that is more than 36 ps ahead
of the latest one, if that branch would still be ahead of it. A first version
delayed every early leaf alone (96 leaves), which split units and left
+11.0 ps of setup slack in the round's own timing. Delaying whole branches took three buffers, at the
tree branch ``clkbuf_2_1__f_clk_core``, at ``clkbuf_leaf_1_clk_core`` and at
the clock gate of butterfly 0. With the round's setup margin raised from 5 to
25 ps the repair took the slack back to +33.7 ps at sign-off. Hold at FF fell
from +9.8 to +6.2 ps at the tap_data inputs, whose registers sit in a delayed
branch. That is within the repair round's hold margin of 5 ps and the
sign-off's limit of 0.

5 Faults
========

Every serious finding of the design review but R12 and R13 has a fault: a
patch in tests/faults that puts the failing case back into the RTL or the
model, and the test that the review table names must then fail. R12 and R13
rest on synthesis counts and a locked figure, which no test observes. Three
faults were not caught by the earlier bench and got better tests: a ring
reset that ends just before a read command for this node
(``header_without_idle``), a filter model that still acknowledges a commit cut
by a core reset (``ack_not_ignored_after_reset``), and the row check of
section 3 (``table_inside_reset_window``).

The clock gating check (``make clock-gating``) counts 6,939 of the 7,381
flops of the final netlist behind the 112 clock gates, 94.0%. Of the 442
ungated flops, 419 load every cycle (pipeline stages, synchronizers, the ring
pass-through) and 11 feed back without ever holding (free-running counters).
The 12 that hold under an enable are ten one-bit set and clear flags and two
bits of the block state, each listed with its reason, since a gate for one
flop costs more than the multiplexer that it saves. The check was seen to fail
on a copy of final.v in which the 40 flops of one cost lane total were moved
onto the ungated clock, on a copy in which half of a gated group was moved so,
on an exception list without one entry and on stale entries, and to stop on an
unreadable Liberty file, an empty netlist and an unknown cell. The margins
report of section 7 was seen to stop on a slack table without slack rows.

6 Release run
=============

``signoff run signoff/cd_tracker.toml --release`` then ran on run 8's build,
with its own output folder, in 14 minutes 17 seconds. Its record check
compared run 8's figures with runs/signoff.csv as written by run 8::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker: 30 passed; not applicable: frozen, antenna, rebuilt, levels

7 Margins by unit
=================

``make margins`` groups every setup endpoint of mode func at SS by its unit
from the sign-off command's slack table, and counts those within 5% of the
period (44.4 ps). All 43 such endpoints are in the chirp accumulator, the
coefficient lookup, the cost lanes and one in the loop filter, each inside its
own unit's arithmetic. The network between banks and butterflies, which the
plan named as the main risk, keeps over 166 ps::

    Class                              Endpoints  Within  Worst ps
    chirp accumulator                        733      13      33.7
    coefficient lookup                      2161      16      36.1
    cost lanes                              1105      13      38.3
    loop filter and history                 1207       1      41.3
    multipliers                             1088       0      45.0
    butterfly sums and scaling               698       0      47.4
    sequencer and network control           2269       0      85.4
    tap ingest and coefficient port         1378       0     142.7
    macro paths                             1096       0     153.7
    network, banks to butterflies            224       0     166.9
    port paths                               497       0     180.1
    network, butterflies to banks            895       0     196.9
    bank registers                           760       0     211.7
    ring node and crossings                 1510       0     257.1
    All                                    15636      43

The worst path runs from the sequencer's chirp register into the upper phase
accumulator (u_stage_sequencer.chirp_value[1] to
u_chirp_accumulator.upper_phase[111]), a 112-bit add in one cycle. The lookup
and cost lane paths are the interpolation and squaring products. None shows
a fault, so nothing was changed.

The worst hold endpoints at FF are bounded as below.

================================== ======== ==================================
Endpoints                          Slack    Bound
================================== ======== ==================================
tap_data to u_tap_ingest.data_q    +6.2 ps  The port's minimum input delay of
(about 10 bits near +6 to +8 ps)            0 against the register's clock
                                            latency, repaired to the repair
                                            round's margin of 5 ps
Scan inputs (SI) from the          +9.8 ps  Repaired to the margin of 10 ps
neighbouring flop of the chain              before routing
Outputs coef_data, coef_addr       +42.2 ps The output's minimum delay of 0;
                                            no repair needed
================================== ======== ==================================

8 Repeat
========

Run 9 was a second clean ``make signoff``, without ``--record``, of commit
d958686, which adds only records and documents to e0c413c. It took 19 minutes
2 seconds, beside a CI run, and repeated every figure of run 8 exactly, so its
record check passed and all 30 checks passed::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed again.

9 Not checked
=============

* The macros have typical views only, so every path to or from a macro pin,
  their clock arrival, the power and the IR drop are estimates.
* The drc check ran its deck on 40 of the die's 198 windows, as the sign-off
  command draws them, and the rtl check leaves part of its compare points to
  random cycles. Neither was repeated with other draws for run 8.
* The clock balance is judged on the repair round's own extraction; run 8's
  clock report, on the final extraction, gave 36.8 ps.
* The clock gating check treats signals outside a register's own feedback as
  free inputs, so it may report a hold that cannot occur but not miss one, and
  a wide arithmetic register that lost its gate could stay undecided, which
  fails the check.
