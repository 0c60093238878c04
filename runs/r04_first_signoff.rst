.. ---------------------------------------------------------------------------
.. r04_first_signoff.rst : first routed layout and whole sign-off run
.. ---------------------------------------------------------------------------

=============================================
Run 4: routed layout and the whole sign-off
=============================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
565a322, with an empty build folder: synthesis, the flow to a routed database
and GDS (clock trees, global and detailed route, a repair round on extracted
wires, fill), the whole sign-off in both modes at SS, TT and FF with extracted
parasitics, the workload's activity and the power grid at SS, and then the
project's own checks. It took 15 minutes on the build machine. An earlier run
of the same flow from the working tree gave the same figures.

2 Verdict
=========

The sign-off command's summary reads::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        0 of 1 items passed
            fail bench_block_cycles: 9907 (at most 6000) [open: ...]
    SIGNOFF OPEN cd_tracker (not signed off): 27 passed; open: goals;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as well (lock, design, bench, coverage, size,
structure, crossings, placement, macros, grid, power, corners, parasitics,
electrical, sdc, constrained, exceptions). The only open item is the locked
throughput goal, which states the four-butterfly limit (run 1).

3 Figures
=========

The main figures of the run are below; runs/signoff.csv holds those that the
sign-off command records.

=================================== ==================================
Figure                              Value
=================================== ==================================
Setup slack, func, SS               +33.9 ps
Hold slack, FF (both modes)         +10.2 ps
Setup slack, shift, SS              +4,588 ps
Placed cells                        50,156 (7,274 um2)
Utilization after routing           52.7%
Clock skew / insertion, clk_core    25.1 ps / 239 ps mean (SS)
Clock slew at TT                    29.4 ps
Port skew                           9.9 ps
Router violations, DRC markers      0, 0 (24,653 stock markers)
Power at SS, workload               40.5 mW (28.8 mW of it macros)
Static IR drop                      1.56% (9.8 mV)
Coverage, lines / branches          99.7% / 98.9%
Mutants caught, all / control       93% / 95%
=================================== ==================================

The worst setup path at SS in mode func runs inside the chirp accumulator::

    Startpoint: u_chirp_accumulator.difference[84]$_DFFE_PP_
    Endpoint:   u_chirp_accumulator.lower_phase[109]$_DFF_P_
                                            0.0339   slack (MET)

The worst hold path at FF lies in a lookup lane::

    Startpoint: u_coefficient_generator.g_lane[0].cosine_step_2[3]$_DFF_P_
    Endpoint:   u_coefficient_generator.g_lane[0].cosine_step_2[2]$_DFF_P_
                                            0.0102   slack (MET)

The project's own checks passed on the final layout: the floorplan and scan
target check (outline 1.6000:1, long side south, 46.10% at the floorplan, pin
sides and order, macro orientation, keep-outs, 12 chains of 615 or 616 flops,
routing layers), the SLVT share (7.8% of cells), the clock targets, the scan
shift simulation of final.v (696 bits through each chain, no mismatch) and the
four-state check on the RTL and on final.v.

4 Not checked
=============

Paths through the macros, their power and the IR drop rest on the macros'
typical-only views and are estimates. The drc check ran on 40 of the die's
198 windows. The rtl check left 387 of 23,542 compare points to 20,000 random
cycles. The lockup latches' margin against clock skew rests on shift-mode hold
timing alone.
