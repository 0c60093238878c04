.. ---------------------------------------------------------------------------
.. r07_derivative_first_pass.rst : cd_tracker_x4 synthesis and first full pass
.. ---------------------------------------------------------------------------

===========================================================
Runs 10 to 14: the derivative cd_tracker_x4, first pass
===========================================================

1 Runs
======

The derivative cd_tracker_x4 is the block with four butterflies and eight
cost lanes (cd_tracker design specification, section 14). It was added as a
second level that builds into ``build/cd_tracker_x4``, with the block moved to
``build/cd_tracker``. Runs 10 to 12 were made in the working folder, with the
layout stages started again from the stage that changed. Runs 13 and 14 are
``make signoff`` on clean checkouts with an empty build folder, which build
and judge both levels in turn.

===== ============ ========== ==================================================
Run   Commit       Wall time  What it did
===== ============ ========== ==================================================
10    before       3 min      First synthesis at four butterflies and the first
      42f2958                 layout; the detailed route stopped with 1,074
                              violations at the pins of banks 5, 6 and 7
11    before       2 min      Bank pairs a whole number of M5 strap pitches
      42f2958                 apart; the route stopped with 382 violations at
                              the pins of banks 1 and 5
12    42f2958      17 min     Pairs 43.2 um apart, band centred with the
                              vertical straps; routed clean; whole sign-off
13    42f2958      35 min 15  Clean ``make signoff SIGNOFF_FLAGS=--record`` of
                              both levels
14    a9e74f3      38 min 56 Clean ``make signoff`` of both levels with the
                              locked limits beside the checkout
===== ============ ========== ==================================================

The synthesis took 24 s, and the layout from netlist to GDS about 2 minutes on
8 threads. The derivative's sign-off took 14 min 22 s on 10 jobs.

2 Synthesis and size
====================

The first synthesis at four butterflies gave 58,300 cells, 9,089 of them
registers, and 8,321.5 um2 of cell area, with the clock met by the
synthesis estimate at 0 ps. Run 1 of this table had 58,350 cells at four
butterflies on the frozen RTL of that time. The units below are counted in
``build/cd_tracker_x4/synth/counts.txt``.

=============================== ========= ======== ===================
Unit                            Instances Cells    Cells at 2 (run 8)
=============================== ========= ======== ===================
Butterflies                     4         19,789   10,113
Coefficient generator           1         12,756   12,539
Cost lanes                      8         8,120    4,007
Bank wrappers                   8         4,267    3,281
Loop filter                     1         3,268    3,188
Sequencer                       1         3,171    2,917
Chirp accumulator               1         2,371    2,337
Ingest                          1         1,763    1,786
Ring, crossings, network, top   -         2,795    2,296
Total                           -         58,300   42,464
=============================== ========= ======== ===================

The placed design of run 12 has 68,734 cells with the clock tree, the hold
buffers and the taps, 4% above the plan's 66,000, so the planned size stands.
The size check counts 58,182 logic cells against the locked 132,000.

3 Bank pin faults
=================

Run 10 placed the four bank pairs as the block's rule does: the channels take
the core width that the banks leave, 27.3 um each at the wider core. Global
routing ended with one track of overflow, but the detailed route stopped after
its fifth round, when the count of violations rose from 832 to 1,074 and
no longer fell::

    [INFO DRT-0199]   Number of violations = 832.

Every marker lay on M4 or M5 at the pin edge of bank 5, 6 or 7, between
neighbouring pin wires of one bank, and between pin wires and the macros' own
supply pins::

    violation type: Corner Spacing
        srcs: net:g_bank\[6\].u_bank._0076_ net:VDD
        bbox = (157.0280, 86.7600) - (157.0450, 86.7840) on Layer M4

The other five banks routed clean, and so had every bank of the block. In the
block the pairs stand 43.2 um apart. The M3 to M7 tracks repeat every
1.728 um, and the M5, M7 and M9 straps with them every 43.2 um, so every bank
of the block meets tracks and straps at the same offsets. At 48.5 um apart
each of the derivative's pairs met them at other offsets. Run 11 set the
pairs a whole number of M5 strap pitches apart (48.6 um), which left the
M7 straps alternating between pairs, and banks 1 and 5 kept 382 violations.

Run 12 sets the pairs 43.2 um apart, as in the block, with channels of
22.1 um, and centres the band in the wider core by a whole number of track
periods (10.368 um). The vertical straps and the history macros move east
with it, so every macro meets tracks and straps exactly as in the block. The
route then closed::

    [INFO DRT-0199]   Number of violations = 0.

The rule is in ``flow/macros.tcl`` and ``flow/common.tcl`` for both levels.
For the block the shift is zero and the pitch was already 43.2 um, and its
placed database is the same as run 9's, byte for byte.

4 First full pass
=================

Run 12 gave every check of the sign-off command a pass but the record check,
which failed because the derivative had no recorded figures yet. Run 13
recorded them::

    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cd_tracker_x4: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check gave N/A in run 13, because the clean checkout had no locked
limits beside it. Run 14, with the limits beside it, gave::

    PASS  lock         3 of 3 items passed
    PASS  goals        1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of the derivative passed in runs 12 to 14::

    floorplan and scan check: pass (0 failed)
    PASS scan chains            12 chains of 757 to 758 flops from scan_in to scan_out, 6 lockup latches
    vt share: pass, SLVT 6.91% of standard cells (cap 25%)
    PASS clk_core  skew         33.6 ps (target 40 ps)
    PASS clk_core  insertion   269.4 ps (target 300 ps)
    scan shift check: pass
    four-state reset check: pass            (RTL with the define, and final.v)
    clock gating: PASS                      (8,516 of 9,089 flops gated, 93.7%)

So the first pass is already clean. The derivative is still not signed off:
its die-area goal is not in the limits, it has no faults entries and no
hand-off views, and those belong to its closure.

The table below sets the derivative's first pass beside the block's
signed-off figures.

================================== ============== ==============
Figure                             cd_tracker     cd_tracker_x4
================================== ============== ==============
Cycles per block, workload run     9,907          5,303
Throughput limit                   11,000         6,000
Die (um)                           174.96 x       196.128 x
                                   109.35         122.580
Die area (um2)                     19,131.9       24,041.4
Synthesized cells                  42,464         58,300
Placed cells                       50,587         68,734
Cell area (um2)                    7,325          9,855
Setup slack, func SS (ps)          +33.7          +33.4
Hold slack, FF (ps)                +6.2           +10.3
Hold slack, SS (ps)                +25.5          +26.6
clk_core skew, insertion (ps)      36.8, 251.1    33.6, 269.4
Power at SS (mW)                   40.0           55.0
Static IR drop, worst rail         1.56% VSS      1.91% VDD
SLVT share of cells                6.09%          6.91%
Mutants caught, all and control    28/30, 19/20   28/30, 19/20
Coverage, lines and branches       99.65, 99.19%  99.65, 99.17%
================================== ============== ==============

The sign-off command draws the mutants for each level, and three survive in
the derivative. Mutant 6 (bank 5's write enable register stuck at 1) and
mutant 95 (the loop filter's divide window open in every phase) are the
block's mutants 5 and 95, which runs/r03_mutants.rst argues can change no
output. Mutant 15 holds the reset input of bank 7's macro write clock gate at 1
(the command names the signal by bank 0's address gate, whose net it
shares), so the macro's write clock runs in every cycle. The macro writes
only at an edge where its write enable, the bank's write_q, is high, and at
every such edge the gate is open without the mutant too, so the extra edges
write nothing and no output can change. Like mutant 95, it adds clock
activity alone.

5 Timing by class
=================

Placement ended at +1.9 ps of setup with ideal clocks, global route at
+24.7 ps and the route at +29.1 ps, against +33.4 ps at sign-off. The
sign-off slack tables, read by ``make margins``, give the classes below at SS
(the window is 5% of the period, 44.4 ps).

=================================== ========== ======== =========
Class                               Endpoints  Within   Worst ps
=================================== ========== ======== =========
Loop filter and history             1,207      5        33.4
Cost lanes                          2,211      12       36.2
Chirp accumulator                   733        1        39.9
Multipliers                         2,176      1        42.3
Coefficient lookup                  2,161      1        43.3
Butterfly sums and scaling          1,396      0        47.2
Sequencer and network control       2,539      0        55.1
Network, butterflies to banks       896        0        158.0
Network, banks to butterflies       448        0        168.7
=================================== ========== ======== =========

The network that doubled keeps over 158 ps in both directions, as in the
block (over 166 ps). The worst paths are arithmetic: the loop filter's
division step and the cost lanes' squares, which lie in the north-west
beside banks 0 and 1, away from the butterflies whose outputs they take.
Hold at FF is +10.3 ps at scan inputs and +12.8 ps at data inputs.

6 Power grid and IR drop
========================

The derivative's grid doubles the M6 straps between 25% and 68% of the core
height (9 added pairs, 1.35 um north of the regular ones). The sign-off drop
at SS with the workload's activity::

    drop/VDD pass 1.9073 % (at most 3), 12 mV at g_bank[0].u_bank.u_memory (17.788, 103.344)
    drop/VSS pass 1.7025 % (at most 3), 10.7 mV at g_bank[4].u_bank.u_memory (104.188, 102.96)

The worst region is the bank band, where each bank's 2.0 mW and its clock
pin's Liberty power enter at the macro's supply pins, as in the block (whose
worst was bank 6). The largest drop at a cell of each unit, from the sign-off
command's voltage tables, is below.

=============================== ======== ========
Region                          VDD      VSS
=============================== ======== ========
Bank macros                     1.91%    1.70%
Cost lanes                      1.52%    0.77%
Sequencer                       1.30%    0.80%
Network                         1.18%    0.87%
Butterflies                     1.11%    0.85%
=============================== ======== ========

The drop without the added M6 straps was not measured, so how much they gain
is not known. Power is 55.0 mW, of which 37.5 mW is the macros' with their
added power, and it rests on typical-only macro views.

7 The block across the change
=============================

The RTL change that sets the default of BUTTERFLIES by a define left the
block's synthesized netlist the same as that of release 1.0, byte for byte
(release commit 0f97cf1 and commit 42f2958, both synthesized with their own
scripts). The block's placed database equals run 9's. In run 13 the block's
recorded figures were written again and did not change, and its verdict was
SIGNOFF PASS with 14 of 14 faults caught. Run 14 compared them::

    PASS  lock         3 of 3 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check of the block passed in runs 13 and 14, the hand-off views and
their comparison with flat timing included, with the figures of run 8.

8 Not checked
=============

The derivative's hand-off views were not written, and no faults are planted
in its configuration. The drc check drew 52 of the die's 260 windows. The
placement was not steered into regions: the butterflies stand under the
middle and east of the bank band, and the cost lanes west of them.
