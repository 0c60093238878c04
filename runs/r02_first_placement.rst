.. ---------------------------------------------------------------------------
.. r02_first_placement.rst : first placement on the designed floorplan
.. ---------------------------------------------------------------------------

==================================
Run 2: first placement, 888.8 ps
==================================

1 Run
=====

The netlist of run 1 with two butterflies (42,536 cells) was placed with
``make layout`` from commit 91578aa: floorplan at 46% starting utilization,
pins from the pin order files, banks in four facing pairs along the north edge,
the history macros in the west, taps, power grid, scan flops swapped in, timing-
and routability-driven global placement, twelve scan chains stitched by
location, repair of slew and fanout, legalization. Timing is at SS in mode
func, with ideal clocks, wire estimates from placement, 5% derates and the
clock uncertainties of the constraints. The whole flow took under a minute.

2 Results
=========

The floorplan and placement gave the figures below.

=========================== ==================================
Figure                      Value
=========================== ==================================
Die                         174.96 x 109.35 um (1.6000:1)
Core utilization            46.10% (cells 6,116 um2, macros 2,423 um2)
Placed standard cells       45,119 (2,527 taps and fillers apart)
SLVT share                  3.9% of standard cells
Scan chains                 12, lengths within 5%
Setup WNS / TNS at SS       -0.2 ps / -0.2 ps
=========================== ==================================

The worst path is a cost lane's 18-bit square (one register stage of the
36-bit product), 833 ps of logic against 833 ps required:

::

    Startpoint: g_cost[3].u_cost_lane.error_1[12]$_DFF_P_
    Endpoint:   g_cost[3].u_cost_lane.square_2[30]$_DFF_P_
     144.1  144.1 ^ .../error_1[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     100.9  485.8 v .../_1477_/SN (FAx1_ASAP7_75t_L)
    ...
             -0.2   slack (VIOLATED)

The clock-to-output of 144 ps on error_1 comes from its fanout into the
partial products. This miss is 0.02% of the period, inside the 5% that the
trial placement allows, and it is left to the repair after the clock tree.

3 Not checked
=============

Hold, clock trees and routing were not run. The placed timing uses ideal
clocks, so port budgets are counted from the ideal clock edge.
