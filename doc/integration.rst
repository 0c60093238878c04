.. ---------------------------------------------------------------------------
.. integration.rst : cd_tracker integration notes for the top level
.. ---------------------------------------------------------------------------

============================
cd_tracker integration notes
============================

1 Views
=======

cd_tracker is handed to the chip's top level as a hardened block. ``make
handoff`` writes the views below into ``build/handoff`` from the routed
database, and checks that each reads back.

=================================== ================================================
View                                File
=================================== ================================================
Layout                              cd_tracker.gds
Abstract                            cd_tracker.lef (174.96 x 109.35 um, 434 pins)
Timing at SS and FF                 cd_tracker_ss.lib, cd_tracker_ff.lib
Netlist                             cd_tracker.v
Parasitics                          cd_tracker.spef
Constraints                         sdc/cd_tracker_func.sdc, sdc/cd_tracker_shift.sdc
South pin order                     south_pins.txt
=================================== ================================================

Each timing model is written in a session with its corner alone, from a copy
of the func constraints without the port driver, so that the driver's delay is
not counted into every arc and the fast model carries fast delays.

2 Outline and pins
==================

The outline is 174.96 um by 109.35 um, long side south, and is frozen with the
RTL. The south edge carries the 387 tap, coefficient and setting pins on M5
and M7 in the order of ``south_pins.txt``, west to east, lane 0 westmost; the
bulk filter's pins must follow the same order. The west edge carries the 47
ring, scan, reset and clock pins on M4 and M6. The north and east edges have
no pins. Signals inside the block use M2 to M7, so the top may route over the
block on M8 and M9 only where its own supply straps allow.

3 Clocks, resets and modes
==========================

The clocks enter on the west edge and have their own trees inside the block.
The insertion delays below come from the clock report of the final database;
port budgets count from the mean arrival at the registers.

=========== ========= ================= =================
Clock       Corner    Mean insertion    Register skew
=========== ========= ================= =================
clk_core    SS        239 ps            24.8 ps
clk_core    FF        141 ps            20.8 ps
clk_ring    SS        156 ps            7.1 ps
clk_ring    FF        91 ps             5.2 ps
=========== ========= ================= =================

In mode func the top must hold scan_en at 0. In mode shift both clocks run at
100 MHz in phase from the tester, with scan_en at 1. The two resets are
asynchronous at the pins and are synchronized inside. The ports' budgets and
their protocols are those of the cd_tracker interface specification.

4 Power
=======

The supplies VDD and VSS are the block's M9 straps, 1.6 um wide on a 21.6 um
pitch, which the top's grid must land on. The block meets the static drop
limit of 3% of the supply on its own, fed over those straps (1.56% in the
sign-off run). The drops of the two levels add, so the top must share the 3%
between the levels: the block's share is what its own grid uses, and the
top's grid gets the rest.

5 Estimates
===========

The banks and history macros have typical-only timing views. Paths through
them, their power and the drop are therefore estimates, timed with a 10%
derate on the macros. The block is not signed off: the locked throughput goal
stays open, as the design's README states.
