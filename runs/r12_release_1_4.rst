.. ---------------------------------------------------------------------------
.. r12_release_1_4.rst : the grade's second run, views and release 1.4
.. ---------------------------------------------------------------------------

==========================================================
Runs 39 to 42: release 1.4 with the grade cd_tracker_1g25
==========================================================

1 Runs
======

The grade's first full pass (run 36) gave SIGNOFF PASS at 800 ps, but no
rebuild had repeated it, its views were neither committed nor compared with
the block's, its functional constraints were a copy of the block's that
nothing held to it, and a top had no list of what to change to take it. The
runs below close those points and release the three levels as version 1.4.

===== ============ ========== ==================================================
Run   Commit       Wall time  What it did
===== ============ ========== ==================================================
39    ea75e48      38 min 38  ``make signoff-level LEVEL=cd_tracker_1g25
                   s          SIGNOFF_FLAGS=--release``, the grade laid out
                              again from an empty build folder and judged
                              with the release bars
40    e8a5b57      4 min 39 s ``make signoff LEVEL=cd_tracker_1g25
                              SIGNOFF_FLAGS="--only lock ..."`` in a clean
                              clone, on copies of the three levels' build
                              folders, beside run 39
41    62e97b7      2 h 36 min ``make signoff SIGNOFF_FLAGS=--release``, then
                   14 s       ``make drill``, on a clean clone of release 1.4
                              with an empty build folder, alone on the machine
42    62e97b7      20 min 58  ``.ci/run`` from a clean clone with an empty
                   s          HOME and the locked limits beside it
===== ============ ========== ==================================================

Run 39 was made in the working folder with the files of commit ea75e48, in
which the grade's views were committed once the run's checksums were known
to equal run 36's. The views and the sign-off configuration's entries for
them stood in the working folder, uncommitted, while it ran.

2 Limits and level values
=========================

The grade's limits were locked again with two changes: a die-area goal of
19,132 um2, the block's frozen outline, and a power goal of 44.0 mW in place
of the 46.0 mW ceiling. The copy in signoff/ equals the locked file, the
die-area goal was taken out of the grade's own configuration so that it is
stated once (the ECO room's goals stay there), and ``signoff validate``
passed on both files. ``signoff lock`` passed on 9 files.

The Makefile gave ``SDC_FUNC``, ``CORE_PERIOD_NS`` and ``LEVEL_SETTINGS``
``?=`` defaults after the level's include and exported two of them, so the
make of one level handed its values to the make of the next (review finding
H6). Before the change, ``make -n signoff LEVEL=cd_tracker_1g25`` printed
the block's first stage commands with::

    SDC_FUNC=constraints/cd_tracker_1g25_func.sdc
    LEVEL_SETTINGS=flow/settings_1g25.tcl

The values, and the new slot abstract of the hand-off, are now assigned
ahead of the include, and the same dry run printed the block's own
``constraints/cd_tracker_func.sdc`` and an empty settings file. Note that a
dry run still executes the recipe lines that call make, and so it started
the sign-off command on the block twice, before being stopped. Nothing of
the block's build was written.

Run 40 ran the whole command in a clean clone of commit e8a5b57, on copies
of the block's and the derivative's build folders of run 37 and the grade's
of run 36, with ``--only lock`` and a sign-off folder of its own so that it
took minutes. No layout stage ran at any level. Synthesis ran again at each
level, because the clone's sources were newer than the copied netlists, and
gave the same netlists, byte for byte. Every layout stamp, database, stream,
netlist, parasitics file and view of both released levels kept its
checksum and its time. The hand-off target rewrote only ``MD5SUMS``, with
the same content. Every own check of the three levels passed (floorplan and
scan, clock targets, scan shift, four-state reset on RTL and netlist, port
slack comparison at SS and FF, and the grade's abstract comparison), and
``make margins`` failed at each level, as expected, since the lock check
alone writes no slack table.

3 The grade's constraints
=========================

The hand-off of each released level carries a copy of its own functional
constraints in its checksum list, so the block's and the grade's files stay
apart (finding H3). ``make level-constraints`` (scripts/check_level_constraints.py)
compares a level's file with the block's line for line. It allows only the
banner's title and the ``core_period_ps`` line to differ, and requires that
line once, with the level's period (finding H4). CI runs it for the grade.
It passed on the grade (800.0 ps), the block and the derivative, and failed
as it must on two edited copies of the grade's file::

    level constraints: /tmp/lc/cd_tracker_1g25_func.sdc against constraints/cd_tracker_func.sdc
      line 31 differs:
        reference: set_input_delay  {*}$core_edge -max $tap_input_ps  $tap_inputs
        level:     set_input_delay  {*}$core_edge -max 300            $tap_inputs
    level constraints: FAIL

    level constraints: /tmp/lc/cd_tracker_1g25_func.sdc against constraints/cd_tracker_func.sdc
      core_period_ps is 888.8, the level's period is 800.0 ps
    level constraints: FAIL

It also fails when either file cannot be read.

4 Views and checksums
=====================

Before any change of this job, the checksums of run 36's database and
hand-off were written from its build folder, which was then moved aside so
that run 39 began empty (finding H2). The table below gives them and run
39's.

======================== ================================== ==========
File                     MD5, run 36                        Run 39
======================== ================================== ==========
cd_tracker_1g25.gds      e4625eee5e915c7e43f10c497dadca3d   equal
cd_tracker_1g25.lef      8eee321bd319904fff8744a263afd72a   equal
cd_tracker_1g25_ss.lib   3e13704e4091a7f87b5f39e015ceedc9   equal
cd_tracker_1g25_ff.lib   3d3416696d09afe9dbd145dd126477f0   equal
cd_tracker_1g25.v        b4d1bb9cf42dd3370aba5fcec2c26dae   equal
cd_tracker_1g25.spef     7ce8a02fb73c130ba176edaea1c476e7   equal
south_pins.txt           e355f70b8d1ca178a4370fa1078061d7   equal
Functional constraints   afc394e1c726534b5c59894500f701e2   equal
final.def                dcdb47bb772e3fa4dd00ef020454cd8b   equal
final.odb                3db8d4f47eb9748ee088905af0a5ce2a   equal
synthesized netlist      ba3caec257375d35738399b2f2bdadb6   equal
======================== ================================== ==========

The copies of the shift and common constraints are the released levels'
files, with their checksums. Every one of the 14 stage databases of run 39,
from the floorplan on, also had run 36's checksum. With all checksums equal, the
abstract and both models of run 36 were committed as
``views/cd_tracker_1g25.lef``, ``views/cd_tracker_1g25_ss.lib`` and
``views/cd_tracker_1g25_ff.lib`` (commit ea75e48), and the grade's sign-off
configuration names them under ``[[rebuilt]]``.

The hand-off of a level that a top takes in another level's slot now
compares its abstract with that level's committed one (finding H7), as
whole files apart from the banner's title, the generated-file notice and
the OBS section (scripts/compare_abstracts.py). The grade's abstract against
``views/cd_tracker.lef`` gave::

    abstract slot: build/cd_tracker_1g25/handoff/cd_tracker_1g25.lef against views/cd_tracker.lef, name lines and blockages aside
      SIZE 174.96 BY 109.35, 434 signal pins, supply pins VDD VSS, 1 OBS section(s) left out
      3519 lines equal
    abstract slot: pass

On a copy of the abstract with ``tap_data[5]`` moved east by 0.486 um, one
south pin pitch, it failed::

      line 3103 of the abstract, 3103 of the slot:
        slot:     RECT  17.664 0 17.696 0.07 ;
        abstract: RECT  18.150 0 18.182 0.07 ;
    abstract slot: FAIL

A copy with its M8 blockage cut to 100 um passed, since blockages are left
to the frozen check and the layout, and a missing file failed. The
derivative's abstract against the block's failed on its size, as expected.

The read-back of the grade's models against flat timing at 800 ps passed at
SS (842 port slacks, largest difference -0.8 ps at ``scan_out[1]``) and at
FF (-0.5 ps at ``coef_data[32]``), with no model more than 0.005 ps more
optimistic than the flat grade. The models' minimum periods on clk_core are
791.5 ps at SS and 456.7 ps at FF. The integration notes, section 14, give
every figure of section 11.4's tables for the block and the grade side by
side, and what a top changes to take the grade.

5 Second run
============

Run 39 laid the grade out again from an empty build folder, 21 minutes from
synthesis to GDS on 8 threads, wrote its views, and ran the sign-off with
the release bars on 10 jobs. It compared run 36's record rows and the
committed views, and gave::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 112 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       14 of 14 items passed, 125 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cd_tracker_1g25: 32 passed; not applicable: antenna, levels

The goals read 43.612 mW against 44.0 mW, a die area of 19,132 um2 against
19,132 um2, setup +18.2 ps and hold +12.8 ps against the 5 ps room, and
9,907 cycles. Every own check passed. Its figures are run 36's, since its
layout is.

Disk use was sampled every 20 seconds during the run (finding H5). Every
folder lies on one filesystem, the build folder, the sign-off's folder and
the faults' copies under ``/var/tmp`` alike.

=============================================== ==========
Item                                            GiB
=============================================== ==========
Grade's build folder at the end                 1.3
Grade's sign-off folder at the end              3.9
Faults' copies, peak                            2.0
Filesystem use above the start, peak            7.0
=============================================== ==========

The faults check notes that the project is over 3 GB, so its copies leave
out 143 built files of over 1 MB.

6 Release 1.4 and its clean rebuild
===================================

Release 1.4 is commit 62e97b7, which adds the README's section on it and
the grade's status table from run 39 to the views of commit ea75e48. Nothing
stands in signoff/pending, and ``make signoff`` covers the three levels.

Before the clean rebuild, free space was checked (finding H5). The build
folder, ``/tmp`` and ``/var/tmp``, where the faults' copies go, lie on one
filesystem with 99.2 GiB free. The need was taken from run 39's figures for
the grade (7.0 GiB at its peak, 5.2 GiB kept) and from the released levels'
build folders (1.3 and 1.7 GiB) with sign-off folders and faults' copies
scaled from the grade's by cell count, about 25 GiB for the three levels and
the drill, so the margin was about four times. The run then rose 40.5 GiB
above its start at its peak, in the derivative's faults check, whose copies
took 29.2 GiB against the grade's 2.0 GiB (the block's took 12.4 GiB). The
released levels' faults name large built files under ``needs``, which every
copy then holds, and the grade's faults name none, so the grade's figure
did not scale. The margin still held, with 58.7 GiB free at the peak.

Run 41 is one ``make signoff SIGNOFF_FLAGS=--release`` of commit 62e97b7 on
a clean clone with an empty build folder and the locked limits beside it,
on the default 10 sign-off jobs, followed by ``make drill`` on its build,
with no other run on the machine. The sign-off of the three levels took
2 h 14 min 37 s and the drill 21 min 37 s. It gave::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 122 s
    PASS  faults       14 of 14 items passed, 161 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cd_tracker: 32 passed; not applicable: antenna, levels
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 172 s
    PASS  faults       16 of 16 items passed, 405 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cd_tracker_x4: 32 passed; not applicable: antenna, levels
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 108 s
    PASS  faults       14 of 14 items passed, 163 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cd_tracker_1g25: 32 passed; not applicable: antenna, levels

and, for the drill::

    17 of 54668 nets differ, 0 of 662 clock nets
    PASS  frozen       4 of 4 items passed, 178 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cd_tracker_drill: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    gatesim failed as expected: final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL [ring, clk_ring cycle 183]

with 0 cells added, removed, resized or moved and 17 nets rerouted. Every
own check of the three levels passed, and both make targets ended with
status 0. Every figure of the three levels in runs/signoff.csv equals run
41's to its last recorded digit (14 rows a level, read from the sign-off's
reports). The GDS, abstract, models, netlist and parasitics of the block
and the derivative have release 1.3's checksums (integration notes,
section 13), and the grade's have run 36's (section 4 above).

7 CI
====

Run 42 is ``.ci/run`` of commit 62e97b7 from a clean clone with an empty
HOME and the locked limits beside it, run after run 41 with nothing beside
it. It passed in 20 min 58 s, against 18 min 56 s for run 38, and ran the
grade's constraints check::

    level constraints: constraints/cd_tracker_1g25_func.sdc equals constraints/cd_tracker_func.sdc but for its title and core_period_ps 800.0
    level constraints: pass

The 20-minute aim was missed by about a minute. The commits after 62e97b7
change only documents and run records.

8 What failed or went unchecked
===============================

* The dry run of section 2 started the sign-off command on the block twice,
  as recursive make lines run under ``make -n``. Both were stopped within
  five minutes, and only the block's sign-off folder, which did not exist
  before, was written.
* Run 40 judged no sign-off check but the lock, so its margins target
  failed at each level. It shows the stamps and checksums only.
* The grade's spare islands have not been exercised by a change, and its
  macro figures rest on typical-only views.
* The disk figures are samples every 20 seconds, so a shorter peak may have
  been missed.
* The free-space estimate before run 41 scaled the grade's faults' copies to
  the released levels, and it undercounted their peak by about a factor of
  ten (section 6). The next check should take each level's own figure, from
  this run.
