.. ---------------------------------------------------------------------------
.. integration.rst : cd_tracker views and rules for the chip top level
.. ---------------------------------------------------------------------------

==============================
cd_tracker integration notes
==============================

1 Design
========

cd_tracker is a hardened ASAP7 block that sits beside the bulk dispersion
filter on the receive path. It takes sample blocks from the filter, writes the
filter's coefficient table and commits each new setting on a valid/acknowledge
port. The block is flat, with eight ``fakeregfile_128x64`` banks and two
``fakeram7_64x28`` history macros inside it. Its timing is met at 888.8 ps at
SS (0.63 V, 100 C), with hold also met at FF. Its ports, registers and protocols are
given in the cd_tracker interface specification, and its floorplan, clocks and
power grid in the cd_tracker design specification, section 12.

The block is signed off. Run 8, one ``make signoff`` on a clean checkout of
commit e0c413c, gave SIGNOFF PASS with every own check passed, and every view
and figure below comes from that run's routed database.

The top level places the block as one macro from the views below and connects
its pins on the south and west edges, its two clocks and its M9 supply straps.

The four-butterfly derivative cd_tracker_x4 (design specification, section
14) has the same ports, pin order and clocks in a larger outline. Both sizes
lay out a cell named ``cd_tracker``, so a chip holds one of the two. The
derivative's views are not written yet, and these notes are of the block.

2 Views
=======

``make handoff`` writes the views below into ``build/cd_tracker/handoff``, from the
routed database of the layout flow. It rebuilds the layout first if any of its
inputs has changed. The Liberty views are written in one session per corner,
from a copy of the functional constraints without ``set_driving_cell``, so
that the clock port's driving cell is not counted into every arc.

======================== ======================================================
File                     Contents
======================== ======================================================
cd_tracker.gds           Layout, a copy of the routed block's stream
cd_tracker.lef           Abstract: outline, signal pins, M9 supply pins and
                         blockages
cd_tracker_ss.lib        Timing model at SS (0.63 V, 100 C), mode func
cd_tracker_ff.lib        Timing model at FF, mode func
cd_tracker.v             Routed netlist without fill cells
cd_tracker.spef          Extracted parasitics of the routed block
sdc/                     The committed constraints of modes func and shift,
                         and the common file that both source
south_pins.txt           South pin order, west to east
MD5SUMS                  Checksums of the files above
reports/model_ss.txt     Clock-to-output, setup and hold of the SS model
reports/model_ff.txt     The same for the FF model
reports/ports_ss.check   Each port's slack in the SS model against the flat
                         block
reports/ports_ff.check   The same at FF
======================== ======================================================

Before the read-back below, each model is timed against the flat block. The
routed netlist with its parasitics and the model alone are both timed with the
functional constraints, the port budgets counted from the clock edge at the
block's pins, and the setup and hold slack of every port is compared. The
target fails where a model differs from the flat block by more than 2 ps at a
port. It was seen to fail on the SS model compared against the flat block at
FF, on a table with an unreadable line, and on an exemption that matched no
port.

The target ends by reading the abstract back in OpenROAD and both models with
OpenROAD's timer. It fails unless the abstract has the size of the routed die,
the abstract and both models carry exactly the ports of the pin order files,
both models mark ``clk_core`` and ``clk_ring`` as clocks, and the SS model's
minimum period on ``clk_core`` exceeds the FF model's. Each of these failures
was seen on a copy of the views of run 5, edited to a wrong size, a missing
pin, a supply shape on M8, a renamed model pin, a clock pin without its clock
attribute, and the two models swapped.

The abstract blocks M1 to M8 over the whole outline. M9 carries nothing but the
supply straps, so it is left open for the top's grid to land on them. The
signal pins sit on the outline, inside the blockage, as in the abstracts of the
open flow.

The figures below are those of run 8, whose routed database the sign-off
command judged. The timing figures come from the two model reports, in which
the model stands alone with a sharp edge at each clock pin, every port at
zero delay and 4 fF on each output.

======================================== ==================== ====================
Figure                                   SS                   FF
======================================== ==================== ====================
Abstract size (um)                       174.96 x 109.35      174.96 x 109.35
Abstract pins                            434 signal, VDD, VSS 434 signal, VDD, VSS
Model pins (bits), clocks                434, 2               434, 2
clk_core minimum period (ps)             862.5                509.9
clk_core to setting_valid, late (ps)     443.4                244.1
clk_core to setting_valid, early (ps)    391.0                220.1
clk_core to coef_data[0], late (ps)      349.6                193.2
setting_ack setup, hold at the pin (ps)  -27.4, 145.4         -39.1, 100.7
tap_data[0] setup, hold at the pin (ps)  -65.7, 147.0         -57.3, 102.4
======================================== ==================== ====================

A negative setup time means that the data may reach the pin after the clock
edge there. In run 8 the two models matched the flat block within 0.7 ps at SS
and 0.4 ps at FF on each of 844 port slacks, and were nowhere more than
0.01 ps more optimistic than it. With the budgets counted from the clock edge
at the block's pins rather than from the mean arrival at its registers, the
flat block has -65.1 ps of setup slack at ``tap_req`` and -173.3 ps of hold
slack at ``tap_data[211]`` at SS. These show the clock latency that the top
must allow for, as section 5 describes, and are not faults of the models.

3 Outline and pins
==================

The outline is a rectangle of 174.96 um by 109.35 um (19,132 um2) with its
long side south. The model's area attribute (9,677 um2) is the cell area, not
the outline. Pins lie on two edges only, as listed below.

====== ===== ================ ====================== ===========================
Edge   Pins  Layers           Span                   Contents
====== ===== ================ ====================== ===========================
South  387   M5, M7 alternate x = 4.33 to 170.65 um  Sample tap, coefficient write,
                                                     setting port
West   47    M4, M6 alternate y = 4.33 to 66.97 um   Scan, resets, clocks, ring
North  0
East   0
====== ===== ================ ====================== ===========================

South pins stand 0.431 um apart, so each layer carries one pin every
0.862 um. West pins stand 1.362 um apart and stay south of the bank band.
No signal pin lies on M8 or M9, and the block's own signals route on M2 to
M7. The top must reach every pin from outside the outline on the pin's own
layer.

4 South pin order
=================

The south pins follow the bulk filter's pin order, with lane 0 westmost and
bit 0 westmost in each lane. ``south_pins.txt`` lists one port or one bit range
per line, west to east, a range in the order written. The groups run west to
east as below.

===== ===========================================================
Order Ports
===== ===========================================================
1     setting_valid, setting_value[0:19], setting_ack
2     tap_req, tap_valid, tap_ready, tap_last
3     tap_data[0:63] (tap lanes 0 and 1), coef_data[0:23] (coefficient lane 0)
4     tap_data[64:127] (lanes 2 and 3), coef_data[24:47] (lane 1)
5     coef_valid, coef_addr[0:7]
6     tap_data[128:191] (lanes 4 and 5), coef_data[48:71] (lane 2)
7     tap_data[192:255] (lanes 6 and 7), coef_data[72:95] (lane 3)
===== ===========================================================

The order is frozen with the outline. The filter's pins at the top must follow
it, because a change of order moves the block's south band logic and reopens
its floorplan and sign-off.

5 Clocks
========

Each clock has its own tree from its west pin, and the two clocks are
asynchronous in mode func. The insertion delays below are those of the clock
report of run 8. The latency of a register is the mean of its early
and late arrival with the 5% derate and the port driver of the constraints.
The macros' clock pins are counted apart.

========= ====== ========= ======== ======== ======== ======== =================
Clock     Corner Registers Mean ps  Min ps   Max ps   Skew ps  Macro pins ps
========= ====== ========= ======== ======== ======== ======== =================
clk_core  SS     6,954     232.9    214.2    251.1    36.8     163.4 to 225.9
clk_core  FF     6,954     139.1    126.4    155.2    28.8     97.2 to 131.4
clk_ring  SS     427       160.6    157.5    165.5    8.0
clk_ring  FF     427       94.3     90.8     98.5     7.7
========= ====== ========= ======== ======== ======== ======== =================

The port budgets of section 6 count from the mean clock arrival at the block's
registers. The top's tree must therefore deliver each clock to the block's pin
earlier than to its own registers by the block's insertion delay, so that the
block's registers are clocked together with the top's. The models carry the
tree as the clock pins' minimum and maximum tree paths (at a sharp edge,
clk_core 146.8 to 244.6 ps at SS and 88.7 to 154.4 ps at FF, clk_ring 135.8 to
155.6 ps at SS and 80.8 to 94.1 ps at FF), which the top's tree builder and
timer must take into account.

6 Port budgets
==============

The block was signed off with the port delays below, taken from the mean
clock arrival at its registers, every input driven by the equivalent of
BUFx2_ASAP7_75t_R and every output driving 4 fF. Every minimum delay is 0. The
top must keep the wire and logic outside the block within what remains of the
period.

================================= ===== ========= ======== ==========================
Ports                             Dir   Clock     Mode     Delay outside the block
================================= ===== ========= ======== ==========================
tap_valid, tap_last, tap_data     in    clk_core  func     355 ps
setting_ack                       in    clk_core  func     355 ps
tap_req, tap_ready                out   clk_core  func     400 ps
coef_valid, coef_addr, coef_data  out   clk_core  func     400 ps
setting_valid, setting_value      out   clk_core  func     310 ps
ring_in_valid, ring_in_data       in    clk_ring  both     4.5 ns
ring_out_valid, ring_out_data     out   clk_ring  both     4.5 ns
scan_in, scan_out                 both  clk_core  shift    4.5 ns
All other ports but the clocks    both  clk_core  shift    4.5 ns
================================= ===== ========= ======== ==========================

In mode func the scan ports take the sample tap's input budget and the
coefficient write's output budget, although nothing reads the chains then.
Each reset pin feeds only the first stage of its synchronizers, and its wire
inside the block is bounded by one period of its own clock.

7 Resets and modes
==================

The top must drive the block's mode and reset pins as below.

============ ============================================================================
Condition    Requirement at the top
============ ============================================================================
Mode func    scan_en held 0
Mode shift   scan_en held 1, clk_core and clk_ring both at 100 MHz from the tester, in phase
rst_core_n   Active low, asserted asynchronously, released by the block's own synchronizer
rst_ring_n   As rst_core_n, on clk_ring
============ ============================================================================

In mode func no phase relation between the clocks is needed. In mode shift
both clocks must come from one source with matched trees, because the chains
pass from clk_ring to clk_core through lockup latches. A reset of one domain
leaves the other running, as the cd_tracker interface specification, section
5, describes.

8 Power
=======

The block's supply pins are 16 straps on M9, each 1.6 um wide and running from
y = 1.071 um to y = 108.279 um. VDD and VSS alternate at a pitch of 10.8 um,
which puts each rail's straps 21.6 um apart.

===== ================================================================
Rail  Strap left edges (x, um)
===== ================================================================
VDD   16.48, 38.08, 59.68, 81.28, 102.88, 124.48, 146.08, 167.68
VSS   5.68, 27.28, 48.88, 70.48, 92.08, 113.68, 135.28, 156.88
===== ================================================================

The top must feed each strap on M9 or from above through V9. M8 is blocked over
the whole outline, so the top's M8 straps must stop at its edge.

The block's static drop was judged at SS with its supplies ideal at these
straps, against the full 3% of 0.63 V (18.9 mV) per rail. Run 8 measured
1.24% (7.79 mV) on VDD and 1.56% (9.81 mV) on VSS, with a block power of
40.0 mW. The top's own drop from the bumps to these
straps adds to the block's. The 3% limit must therefore be shared between the
levels, with the block's share agreed and held in its limits. Until that is
done, the block is held to the whole 3% and the chip-level drop at the block
is not bounded by either sign-off.

9 Macro views and estimates
===========================

The kit gives the ten SRAM macros a typical Liberty view only, which the block
uses at SS and at FF with a derate of 10% in place of the 5% of the cells. The
figures below rest on those views and are therefore estimates.

* Every path to and from a macro pin, including the bank read paths and the
  hold repair at the macro inputs, in the block's sign-off and in both models.
* The macros' clock arrival in section 5 and the models' minimum periods.
* The block's power and its IR drop in section 8, which add 2.0 mW for each
  bank and 0.4 mW for each history macro to the macros' own Liberty power.

The kit has no layout for the macros, so the block's stream holds them as
empty cells with their LEF pins. The top's stream merge and its layout checks
must treat them in the same way.

10 Using the timing views
=========================

The models are of mode func only. Mode shift has no model, and is timed flat
at the top from the netlist, the parasitics (read with ``read_spef -path`` on
the block's instance) and the block's shift constraints, which source the
sign-off command's procedures for the mean clock arrival.

The points below are not expected from a plain Liberty view.

* The input setup and hold checks include the block's 5% derate. The output
  arcs and the clock tree paths are not derated, so the top's own cell derate
  applies to them.
* scan_en has no arc, because mode func holds it at 0 by case analysis.
* Chains 0 to 6 begin on clk_ring registers and chains 7 to 11 on clk_core,
  so the models check ``scan_in`` against those clocks. These checks have no
  meaning in mode func.
* The reset pins have setup checks only, because their hold is false in the
  block's constraints.
* The block bounds its reset pins, and the crossings between its two clocks,
  by maximum delays that ignore clock latency, which a Liberty model cannot
  carry. At the reset pins, and at ``scan_in[0]`` to ``scan_in[6]``, whose
  chains begin on clk_ring, the models therefore read 78 to 193 ps more setup
  slack than the flat block in run 8. The comparison of section 2 reports these ports
  without judging them. The top must bound the reset wires itself.

11 Open points
==============

The points below are not yet signed off or not yet checked.

* The models were compared with flat timing of the block alone, not inside a
  top. Hold inside a block can read a few picoseconds worse flat at a top than
  alone, so the top should time the block's ports flat once before its own
  sign-off.
* No typical model is written. A top whose sign-off has a typical corner needs
  one, from the same script.
* The share of the IR-drop limit between the levels is not yet agreed
  (section 8).
* Every figure of section 9 is an estimate until the macros have slow and fast
  views.
