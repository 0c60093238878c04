.. ---------------------------------------------------------------------------
.. r01_synthesis_butterflies.rst : first synthesis at four and two butterflies
.. ---------------------------------------------------------------------------

=================================================
Run 1: first synthesis, four and two butterflies
=================================================

1 Purpose
=========

The design specification, section 9, sizes the butterfly array at the first
synthesis: both sizes are synthesized and the one whose projected placed count
lies nearer 49,000 cells is kept.

2 Run
=====

Both sizes were synthesized from commit 91578aa with ``make synth-both``, at
the SS corner with LVT and SLVT cells, 888.8 ps and the func constraints. The
synthesis estimate met the clock in both (1 ps spare at four butterflies, 3 ps
at two). The counts below come from the synthesis script's count by unit
(``counts.txt`` of each build), totalled by kind of unit.

=========================== ============== ============= ============== =============
Unit                        4: instances   4: cells      2: instances   2: cells
=========================== ============== ============= ============== =============
bank_memory                 8              4,258         8              3,280
butterfly                   4              19,857        2              10,115
cost_lane                   8              8,107         4              4,036
chirp_accumulator           1              2,389         1              2,346
coefficient_generator       1              12,770        1              12,575
coefficient_port            1              213           1              212
config_sync                 1              413           1              413
reset_sync                  3              9             3              9
loop_filter                 1              3,272         1              3,188
permutation_network         1              422           1              300
ring_node                   1              771           1              770
stage_sequencer             1              3,161         1              2,913
status_sync                 1              229           1              235
tap_ingest                  1              1,753         1              1,784
Top-level glue              1              726           1              360
Total                                      58,350                       42,536
Registers                                  9,089                        7,381
Cell area (um2)                            8,323                        6,116
SLVT share                                 2.0%                         1.8%
=========================== ============== ============= ============== =============

The cost lanes follow the butterflies (two per butterfly), so they halve too.
The coefficient generator keeps its eight lanes, because the chirp stage of
each inverse transform needs two chirps per butterfly and the table write four
coefficients per cycle.

3 Decision
==========

Placement adds buffers and tie cells, and the clock trees and hold repair add
more: the plan counts about 3,000 hold buffers at the 1,100 macro inputs, which
both sizes share. With about 4,000 cells added, four butterflies project to
about 62,000 placed cells and two to about 46,500, which lies nearer 49,000.
BUTTERFLIES is therefore 2. A trial synthesis of an earlier snapshot of the
same RTL gave 58,679 and 42,988 cells and the same outcome.

With two butterflies the workload run takes 9,907 cycles between successive
requests, against the budget of 9,928 at the latency maxima. The locked
throughput goal of 6,000 cycles states the four-butterfly limit; the
requirements accept about 11,000 cycles with two butterflies, so that goal
stands in the pending list with this reason.

4 Not checked
=============

The projection rests on the plan's estimate of the hold buffers; the placed
and routed counts are recorded by later runs.
