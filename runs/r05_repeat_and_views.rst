.. ---------------------------------------------------------------------------
.. r05_repeat_and_views.rst : whole sign-off repeated, hand-off views read back
.. ---------------------------------------------------------------------------

==================================================
Run 5: whole sign-off repeated and hand-off views
==================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
c8bc6ad, with an empty build folder, on a new build machine. It took 13 minutes
48 seconds. ``make handoff`` then wrote the hand-off views from its routed
database, with the scripts of the commit that adds this record, which changed
only the model reports of the hand-off target. CI ran on a separate clean
checkout of c8bc6ad with an empty HOME and passed in 6 minutes 47 seconds.

2 Verdict
=========

The verdict and every figure equal those of run 4. The record step wrote the
same 14 figures into runs/signoff.csv, which therefore did not change::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    OPEN  goals        0 of 1 items passed
            fail bench_block_cycles: 9907 (at most 6000)
    SIGNOFF OPEN cd_tracker (not signed off): 26 passed; open: goals

Run 4 counted 27 passed checks, since the lock check had a locked copy of the
limits beside the checkout. Run 5 had none and gave that check N/A. The CI run
above had the copy, and its lock check passed.

The project's own checks passed as in run 4: floorplan and scan targets, SLVT
share (7.80%), clock targets (clk_core skew 24.8 ps and insertion 254.1 ps,
clk_ring 7.1 ps and 158.2 ps), the scan shift simulation of final.v and the
four-state check on the RTL and on final.v.

A second ``make signoff``, without ``--record``, ran on a clean checkout of
commit 0fcd942, in which the target also builds the hand-off views and
compares the models with flat timing. It took 14 minutes 20 seconds and gave
the same verdict, with the record check passed (every figure within 2% of
runs/signoff.csv), so 27 checks passed. Its own checks, the hand-off read-back
and the model comparison below all passed.

3 Hand-off views
================

The read-back check passed on the views::

    abstract: 174.960 x 109.350 um, 434 signal pins, supplies VDD,VSS on M9
    cd_tracker_ss: 434 pins, clocks clk_core,clk_ring, minimum period 862.5 ps
    cd_tracker_ff: 434 pins, clocks clk_core,clk_ring, minimum period 507.2 ps
    hand-off views: all checks passed

It was then run on a copy of the views with a wrong abstract size, a missing
abstract pin, a VDD shape moved to M8, a renamed pin in the SS model, the
clock attribute taken off clk_ring in the FF model and the two models
swapped. It failed with 13 messages, one or more for each fault::

    FAIL: abstract is 175.0 x 109.35 um, the die 174.96 x 109.35 um
    FAIL: supply pin VDD has a shape on M8
    FAIL: abstract has 433 signal pins, the pin order files 434
    FAIL: cd_tracker_ss has 434 pins, the pin order files 434
    FAIL: cd_tracker_ff has clock pins 'clk_core', not 'clk_core clk_ring'
    FAIL: the SS model is no slower than the FF model (507.19000 against 862.52496 ps)

The new model reports give the figures below, with a sharp edge at each clock
pin, every port at zero delay and 4 fF on each output.

=========================================== ============ ============
Figure                                      SS           FF
=========================================== ============ ============
clk_core to setting_valid, late, early (ps) 409.6, 366.4 231.5, 209.7
clk_core to coef_data[0], late (ps)         374.9        209.7
setting_ack setup, hold (ps)                30.0, 124.2  -11.9, 92.4
tap_data[0] setup, hold (ps)                -63.3, 136.4 -50.6, 93.2
=========================================== ============ ============

Each model was then timed against the flat block, port by port, under the
functional constraints with the budgets counted from the clock edge at the
block's pins::

    port slack comparison ss: 844 slacks of 432 ports, largest difference -0.8 ps (coef_data[43] setup), tolerance 2.0 ps
    port slack comparison ff: 844 slacks of 432 ports, largest difference -0.5 ps (coef_data[26] setup), tolerance 2.0 ps

The first comparison, with no port exempt, failed at the reset pins (the SS
model 204 ps more optimistic at rst_core_n), at scan_in[0] to scan_in[6] (up
to 124 ps) and at scan_en. These ports reach their registers only under
maximum delays that ignore clock latency, or are held by case analysis, which
a Liberty model cannot carry. They are now reported without being judged, and
the integration notes tell the top to bound the reset wires itself. The
comparison also failed on the SS model set against the flat block at FF, on a
table with an unreadable line, and on an exemption that matched no port.

4 Not checked
=============

The same as run 4: macro paths, power and IR drop rest on typical-only macro
views, and the rtl check left 387 of 23,542 compare points to random cycles.
The drc check of the whole run drew 40 of the die's 198 windows. Four more
draws of 40 windows, by ``signoff run --only drc --seed N`` with N from 1 to 4
on the same GDS, passed too. Which windows the draws share was not read, so
the part of the die that the five draws cover is not known. The models were compared with flat
timing of the block alone, not inside a top.
