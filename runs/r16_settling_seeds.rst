.. ---------------------------------------------------------------------------
.. r16_settling_seeds.rst : settling block over many channel seeds
.. ---------------------------------------------------------------------------

==============================================
Run 55: the settling block over channel seeds
==============================================

1 Cause
=======

The design specification's section 8.5 said that the reference model settles
by block 45 from residuals of up to 300 units either way. That figure rested on
run 50, 42 runs with the channel seeds 1, 2 and 3, whose latest run settled at
block 42. A closed-loop run of cd_tracker_x4 from +300 units with another
channel realization matched the model in every block and settled at block 47,
with a mean error of +6.53 units in the window that ends at block 45. Three
seeds do not show how the noise of the channel spreads the settling block.

2 Runs
======

Run 55 is 4,160 closed-loop runs of the reference model with the loop function
and the settling criterion of tests/model/check_loop.py at commit 04aa5ba
(the case ("model", 8, 110, E, 0.0, seed)). Every run used the registers'
reset values (L = 8, OFFSET 64, STEP_LIMIT 256, RADIUS 3200, OVERLAP 64), the
model checks' channel, no drift and 110 blocks. The residuals E were 100, 200,
250 and 300 units either way, each with the channel seeds 1 to 520. The runs
took 824 s on 14 processes. The table below gives the settling blocks.

=================== ======= ========= ============== ============== ========
Residual (units)    Runs    Earliest  After block 45 After block 50 Latest
=================== ======= ========= ============== ============== ========
-300                520     31        13             4              74
-250                520     31        17             4              74
-200                520     31        13             5              74
-100                520     32        3              3              74
+100                520     32        4              4              74
+200                520     31        10             5              74
+250                520     31        16             4              74
+300                520     31        18             4              74
All                 4,160   31        94             33             74
=================== ======= ========= ============== ============== ========

Every run settled. 4,066 runs (97.7%) settled by block 45 and 4,127 (99.2%)
by block 50. The mean error of the last 32 blocks lay between -5.03 and
+5.31 units. The 94 late runs came from 42 of the 520 seeds.

The 16 runs that settled after block 56 are those of seeds 289 and 515 at all
eight residuals, at blocks 68 or 69 and at block 74. In both the error comes
to within a few units of zero by block 25 and then drifts 10 or 11 units away
for about 20 blocks, so every window that holds the excursion has a mean error
beyond 6 units. The symbols and noise of each block depend on the seed alone,
so the excursion falls on the same blocks from every residual. Seed 515 from +300
units:

::

    block  0 to  9    +300 +44 +22 +9 +0 -5 -10 -13 -16 -17
    block 20 to 29    -3 -2 -1 +0 +0 +0 +0 +0 +0 -1
    block 40 to 49    -7 -7 -8 -9 -9 -10 -10 -11 -11 -11
    block 60 to 69    -5 -4 -4 -3 -3 -3 -2 -2 -2 -1

Its windows that end at blocks 56 to 73 have a mean error below -6 units.
Seed 289 holds the error at +9 or +10 units from block 40 to block 48, and
its windows that end at blocks 57 to 68 have a mean error above +6 units.

3 Change
========

Section 8.5 now gives the share of runs that settled by block 45, the bound of
block 80 that every run met with a margin of 6 blocks, and the cause of the
late runs. The model, the RTL and the model checks are unchanged. The script
of these runs is not part of the project. The runs were not repeated with
other values of L or with one sample per symbol.
