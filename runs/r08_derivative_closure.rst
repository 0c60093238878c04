.. ---------------------------------------------------------------------------
.. r08_derivative_closure.rst : cd_tracker_x4 closure and release 1.1
.. ---------------------------------------------------------------------------

====================================================
Runs 15 to 18: closure of cd_tracker_x4, release 1.1
====================================================

1 Runs
======

The derivative's first pass (runs 10 to 14) left its grid, its placement and
its views to its closure. The runs below measured the grid and the cost
lanes' paths, took the added M6 straps out, planted the derivative's faults,
wrote and committed the views of both levels, and released both levels.

===== ============ ========== ==================================================
Run   Commit       Wall time  What it did
===== ============ ========== ==================================================
15    before       2 min 19   The derivative routed without the added M6
      10326aa      + 8 min 20 straps, in a scratch folder on 6 threads; power
                              and IR drop by the sign-off command
16    10326aa      2 min 29   The same layout at the level's 8 threads (equal
                   + 23 min   to run 15, byte for byte); whole sign-off of it
                              on 5 jobs
17    e54178d      41 min 6   ``make signoff SIGNOFF_FLAGS=--record`` of both
                              levels in the working folder, on 10 jobs
18    a5cb7d6      45 min 49  Clean ``make signoff SIGNOFF_FLAGS=--release``
                              of release 1.1, both levels, with the locked
                              limits beside the checkout
===== ============ ========== ==================================================

2 Power grid
============

The first pass doubled every M6 strap between 25% and 68% of the core height
(9 added pairs, 1.35 um north of the regular ones), for the doubled switching
of the butterflies and cost lanes. No run without them existed, and the worst
drop lay at the bank macros' supply pins, which they do not reach. Run 15
routed the derivative with the block's grid alone and ran the sign-off
command's power and IR checks on it::

    drop/VDD 1.9251 % (at most 3), 12.1 mV at g_bank[0].u_bank.u_memory (17.788, 103.344)
    drop/VSS 1.7033 % (at most 3), 10.7 mV at g_bank[4].u_bank.u_memory (104.188, 102.96)

The table below gives the worst drop at a cell of each unit, read from the
voltage tables of the ir check by ``scripts/ir_by_unit.py``, with the added
straps (run 13) and without them (run 15). The worst pins are the same in
both runs.

=============================== =============== ===============
Unit                            With, VDD / VSS Without
=============================== =============== ===============
Bank macros                     1.91 / 1.70%    1.93 / 1.70%
Cost lanes                      1.52 / 0.77%    1.48 / 0.76%
Bank wrappers                   1.36 / 0.89%    1.40 / 0.96%
Sequencer                       1.30 / 0.80%    1.35 / 0.88%
Tap ingest                      1.23 / 0.77%    1.21 / 0.78%
Network                         1.18 / 0.87%    1.22 / 0.82%
Butterflies                     1.11 / 0.85%    1.09 / 0.81%
History macros                  0.41 / 0.41%    0.48 / 0.48%
Other logic (trees, buffers)    1.52 / 0.90%    1.49 / 0.97%
=============================== =============== ===============

The straps changed no unit's drop by more than 0.08 points, and moved some
down and some up, because the placement changed with them. At the worst pin
they removed 0.02 points of VDD drop. Their cost shows in the global route
(OpenROAD's congestion report, GRT-0096), where they took 27,760 of the
372,265 M6 resources (7.5%), and the router moved M4 demand onto the freed
tracks without them:

=============================== =============== ===============
Global route                    With            Without
=============================== =============== ===============
M6 resources                    344,505         372,265
M6 demand, usage                97,262, 28.2%   112,563, 30.2%
M4 demand, usage                185,168, 33.4%  175,994, 31.7%
Overflowing gcell edges         6               7
Wire length after routing (um)  419,638         416,185
Router violations               0               0
=============================== =============== ===============

The drop lies at the banks because each bank's 2.0 mW enters at its supply
pins on M4, through the M5 straps above them. M6 straps over the centre do
not shorten that path, and over the butterflies the drop is about 1.1% with
or without them. So the straps were taken out (commit 10326aa), and the grid
is the block's (design specification, section 14.5). Power at SS is 54.9 mW
against 55.0 mW before, all of the difference in the cells.

3 Cost lanes against the data flow
==================================

The cost lanes stand in the west under banks 0 to 3, between the butterflies
and the loop filter, where the plan had put them beside the butterflies. The
flow's timer on the routed database of run 16, with extracted parasitics,
gave each lane's worst paths as below. The wire share is the sum of the
delays from each driver to the next input pin.

=========================================== ========== =========== =========
Path (lane 7 unless named)                  Slack ps   Wire share  Wire ps
=========================================== ========== =========== =========
error_1[1] to square_2[26]                  +25.8      0.4%        3.1
error_1[4] to square_2[32]                  +27.5      0.7%        5.1
lane 3, real_0[0] to error_1[18]            +30.2      0.4%        3.4
lane 4, error_1[2] to square_2[34]          +31.6      0.6%        4.3
butterfly 3 out_top[22] to lane 6 input     +402.6     7.9%        30.8
butterfly 3 out_top[26] to lane 6 input     +422.3     7.7%        28.3
=========================================== ========== =========== =========

Every lane's 40 worst endpoints start inside the lane, at the error register
(square of the error) or at the input register (the error itself), and wire
is under 1% of their delay. The inputs from the butterflies are the longest
wires of the lanes, about 140 um from butterfly 3 to lanes 6 and 7, and keep
over 400 ps at sign-off (run 16: 419.3 ps at the worst) with wire 4 to 8% of
their delay. A steered placement could only shorten wires that are not
critical, so none was made, and the placement stands with its reason in
section 14.4 of the design specification. These lane paths lose more to the
clock tree than to wire: on the worst one the launch clock arrives 46.3 ps
after the capture clock with the derates, of which 10.8 ps come back as
reconvergence pessimism, so the net 35.5 ps is over ten times its wire
delay.

4 Faults
========

The derivative had no ``[[fault]]`` entry, so its faults check was not
applicable. Its configuration now plants the block's faults that apply to the
shared RTL, model and flow, and one for each of findings D1 and D2 of the
review table. The model-check faults run the same command as the block's, and
the four-state fault runs ``make xcheck`` at the derivative's level.

Fault R3 (``drain_between_stages``, drains between stages) was not caught at
four butterflies. It adds 350 cycles, to 5,653, which stays inside the
workload script's budget of 9,928 cycles (9,640 + R + W, the block's) and the
derivative's goal of 6,000, and the goal check cannot catch a fault::

    fail drain_between_stages: no item of bench:run/test=workload went from pass to fail

The better test is a second run of the workload script, ``workload_x4``,
written by ``tests/cases/generate.py`` with the derivative's budget of
5,032 + R + W = 5,320 cycles (design specification, section 14.2), and run by
the derivative's design description alone. The locked testbench is unchanged.
The clean design measures 5,303 cycles there, and with the fault::

    fail run/test=workload_x4: BENCH FAIL [sequencer, clk_core cycle 69074] requests 5653 cycles apart, above the budget of 5320

Fault D1 (``butterflies_define_missing``) takes the define out of the
derivative's design description. Its bench then runs two butterflies, which
pass the block's budget at 9,907 cycles, and the rtl check fails on the
netlist of four::

    pass butterflies_define_missing: caught by rtl:registers: 1025 of 7370 registers' next states differ from the RTL

The CI equivalence proof read the RTL with the parameter that synthesis takes
as well as the define, so it could not see the define missing. Its reference
now takes the define alone, and on a copy without the define the proof of the
placed netlist ended undecided, which fails the target and CI.

Fault D2 (``block_build_folder``) points the derivative's configuration at the
block's build folder, and the rtl check fails on the block's netlist of two
butterflies (1,527 of 7,448 registers differ). It names the block's netlist
and DEF under ``needs``, because the faults check copies only the large built
files that the configuration reads without the patch. No fault is planted for
D3, because its failing case did not occur: the grid that it doubted passed
(section 2). The review table says so.

In run 17 the faults check took 634 s on 10 jobs for the derivative's 16
faults, most of it in the rtl check that D1 and D2 need, and 113 s for the
block's 14.

5 Hand-off and committed views
==============================

Each level's hand-off files now carry the level's name (``cd_tracker_x4.lef``,
``cd_tracker_x4_ss.lib`` and so on), while the cell inside them stays
``cd_tracker``. ``make handoff LEVEL=cd_tracker_x4`` writes, reports, compares
with flat timing and reads back the derivative's views as the block's. The
scan inputs that the comparison exempts are now read from the chain list: in
the block chains 0 to 6 begin on clk_ring, in the derivative chains 0 to 5, so
the block's fixed pattern ``scan_in[0-6]`` would have exempted the
derivative's scan_in[6], which the model times correctly.

The abstract and both models of each level are committed under ``views/``.
The writer opens each file with a stamp of its own name, version and source
hash, the only line that named a tool. The hand-off script replaces it with a
notice that names ``make handoff`` as the generator, and the read-back fails
on a view without the notice, with another comment before the first
statement, or with the checkout's folder in it (each seen on an edited copy).
The sign-off's rebuilt check compares the committed views with each rebuild
and passed 3 of 3 at each level in run 17. It was seen to fail on a copy with
an edited LEF size and one Liberty row raised by 2%. It ignores Liberty
comments, so the notice is held by the read-back alone.

The GDS writer stamped each cell with the time of writing, so the stream's
checksum changed with every build. It now writes no timestamps, and two
streams of one DEF are equal byte for byte. The netlist and parasitics already
repeated.

6 Sign-off
==========

Run 17 built and judged both levels. The last lines of each level's
sign-off were::

    PASS  rebuilt      3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  faults       14 of 14 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cd_tracker: 30 passed; not applicable: frozen, antenna, levels, record

    PASS  rebuilt      3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  faults       16 of 16 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cd_tracker_x4: 30 passed; not applicable: frozen, antenna, levels, record

The derivative's goals are its 6,000 cycles (5,303 measured) and its frozen
outline (24,041.4 um2 against at most 24,042). Its mutant survivors are
mutants 6, 15 and 95, as in run 13, each argued in the record of the first
pass, and the block's are mutants 5, 30 and 95. The block's recorded figures
did not change. Every own check of both levels passed; the derivative's
were::

    floorplan and scan check: pass (0 failed)
    PASS scan chains            12 chains of 757 to 758 flops from scan_in to scan_out, 6 lockup latches
    vt share: pass, SLVT 8.09% of standard cells (cap 25%)
    PASS clk_core  skew         39.8 ps (target 40 ps)
    PASS clk_core  insertion   272.1 ps (target 300 ps)
    scan shift check: pass
    four-state reset check: pass            (RTL with the define, and final.v)
    port slack comparison ss: 846 slacks of 432 ports, largest difference -0.8 ps
    port slack comparison ff: 846 slacks of 432 ports, largest difference -0.4 ps
    hand-off views: all checks passed
    clock gating: PASS                      (8,516 of 9,089 flops gated, 93.7%)

The table below sets the derivative's closure beside its first pass.

================================== ============== ==============
Figure                             Run 13         Run 17
================================== ============== ==============
Verdict                            SIGNOFF PASS   SIGNOFF PASS
Goals                              1 (cycles)     2 (cycles, die)
Faults planted, caught             none           16, 16
Committed views compared           none           3 of 3
Cycles per block, workload run     5,303          5,303
Placed cells                       68,734         68,348
Cell area (um2)                    9,855          9,824
Wire length (um)                   420,732        416,787
Setup slack, func SS (ps)          +33.4          +31.5
Hold slack, FF (ps)                +10.3          +10.0
clk_core skew, insertion (ps)      33.6, 269.4    39.8, 272.1
Power at SS (mW)                   55.0           54.9
Static IR drop, VDD / VSS          1.91 / 1.70%   1.93 / 1.70%
SLVT share of cells                6.91%          8.09%
================================== ============== ==============

Run 17's placed count leaves out taps and macros. The setup
margin by class at SS, from ``make margins``, is led by the cost lanes
(+31.5 ps, 16 endpoints within 5% of the period), then the chirp accumulator
(+42.4 ps) and the multipliers (+42.7 ps). The network keeps +144.8 ps from
the banks to the butterflies and +147.2 ps back. The clk_core skew meets the
specification's 40 ps with 0.2 ps to spare: the repair round delayed one
early branch, and routing moved the spread from its 36 ps aim to 39.8 ps.

7 Release
=========

Run 18 checked out commit a5cb7d6, the release 1.1 commit, with an empty
build folder and the locked limits beside it, and ran ``make signoff`` with
``--release`` on both levels (45 min 49 s, against 41 min 6 s for run 17,
which started from built layouts). Nothing was open, and both levels passed
the release bars::

    PASS  rebuilt      3 of 3 items passed
    PASS  faults       14 of 14 items passed, 140 s
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker: 31 passed; not applicable: frozen, antenna, levels
    PASS  rebuilt      3 of 3 items passed
    PASS  faults       16 of 16 items passed, 345 s
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker_x4: 31 passed; not applicable: frozen, antenna, levels

Every figure of the report equals run 17's, the recorded ones to the digits
of runs/signoff.csv, and every own check of both levels passed. The layouts,
netlists and parasitics that ``make handoff`` wrote have the checksums of
run 17, and the placement pictures are unchanged.

8 Not checked
=============

The steered placement of the cost lanes was not tried, because their paths
showed no wire to gain (section 3). The run without the added straps is one
placement, so the unit-by-unit differences of section 2 mix the straps'
effect with that of the changed placement. The drc check draws a sample of
the die's windows, as before. The first pass's placed count (68,734) was of
another layout and counted in another way, so the two columns of that row
are only roughly comparable.

With fault R3 planted the derivative's resets run failed too, expecting the
restart table of setting 65 and seeing that of setting 63. The resets script
places its core resets from the model's block timing, so 350 more cycles a
block move which commit a reset cuts. This was not followed on a waveform, and
the run passes on the clean design. Fault D2 needs the block's build beside
the derivative's, which ``make signoff`` gives by building the block first; a
sign-off of the derivative alone fails that fault with a missing file. The
rebuilt check ignores comments in a Liberty file, so the generated-file
notice of the models is held by the read-back of ``make handoff`` alone.
