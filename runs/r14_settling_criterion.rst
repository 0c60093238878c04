.. ---------------------------------------------------------------------------
.. r14_settling_criterion.rst : settling criterion of the loop, model runs
.. ---------------------------------------------------------------------------

==============================================
Run 50: the settling figure of the loop
==============================================

1 Cause
=======

The design specification's section 8.5 said that the reference model settles
"within about 25 blocks" from residuals of up to 300 units, and gave no
criterion. The criterion of the model checks (design review, section 5) is
the mean error of every later 32-block window within 6 units. It reports no
run before block 31, because the first window ends there, and the review's
own case of 100 units at L = 8 settled at block 36. Closed-loop runs of the
RTL with the same channel had settled by that criterion at blocks 31 to 42.

2 Runs
======

Run 50 is 42 closed-loop runs of the reference model (model/cd_tracker_model.py
at commit a45fe59) with the loop function and the settling criterion of
tests/model/check_loop.py. Every run used the registers' reset values
(L = 8, OFFSET 64, STEP_LIMIT 256, RADIUS 3200, OVERLAP 64), the model
checks' channel, no drift and 110 blocks. The residuals were 66, 80, 100,
150, 200, 250 and 300 units either way, each with the channel seeds 1, 2
and 3. The table below gives the settling blocks.

=================== ================== ==================
Residual (units)    Settled, negative  Settled, positive
=================== ================== ==================
66                  34 to 36           33 to 36
80                  35 to 36           34 to 37
100                 35 to 37           34 to 38
150                 36 to 37           35 to 38
200                 35 to 36           33 to 37
250                 35                 34 to 42
300                 32                 32 to 42
=================== ================== ==================

Every run settled, the latest at block 42 (300 and 250 units, seed 2), and
the mean error of the last 32 blocks lay between +0.62 and +3.50 units. The
runs took 44 s on three processes.

3 Change
========

Section 8.5 now gives the criterion and says that the model settles by
block 45 over that range, 3 blocks past the latest run. The figures for one
sample per symbol in the same section were not rerun. The script of these
runs is not part of the project, and the model checks themselves are
unchanged.
