# cd_tracker

cd_tracker is the residual-dispersion tracking estimator of a coherent
receiver DSP. It takes one 512-sample block per polarization from the bulk
chromatic-dispersion filter, measures the constant-modulus cost after three
trial dispersion corrections, averages gradient and curvature over 1 to 64
blocks, and steers the filter with a clamped Newton step: it writes the
filter's 1,024-coefficient table for the new 20-bit setting and commits it on
a valid/acknowledge port. It is one flat ASAP7 block timed at 1.125 GHz
(888.8 ps) at SS, with eight 128x64 register-file banks and two 64x28 history
SRAMs, and a register ring on its own 100 MHz clock.

The block has two butterflies, the size that the sizing rule of the design
specification (section 9) chose at the first synthesis. The cost lanes follow
the butterflies, two per butterfly (2 x BUTTERFLIES, four in all), because the
last inverse stage delivers two words per butterfly and cycle. The eight banks
and the eight coefficient lookup lanes stay at full size.

The repository holds three levels of the same RTL. `cd_tracker`, the block
above, was signed off and released as version 1.0. `cd_tracker_x4`, the
derivative with four butterflies and eight cost lanes held to 6,000 cycles
per block in an outline of its own, is **signed off** too. Version 1.2
releases both levels with islands of spare cells for metal-only changes and
a scripted metal-only ECO stage, proven on a drill change (section Release
1.2 below). Version 1.3 releases both levels with power recovery as a step
of the layout, at the power goals of the limits (section Release 1.3
below). The third level, `cd_tracker_1g25`, is the block at 1.25 GHz for
the chip's faster bin, in the block's outline and pins. It is **signed
off**, and version 1.4 releases it beside the block and the derivative of
release 1.3 (sections Speed grade cd_tracker_1g25 and Release 1.4 below).
Version 1.5 lays the three levels out again with a change of the tap
ingest, after which a block that lacks tap_last on its 64th beat no longer
stops the tracker, and signs all three off (section Release 1.5 below).
Version 1.6 lays them out again so that every request, a repeat after a
failed delivery included, takes the newest register snapshot and is made
only with ENABLE set, and signs all three off with one `make signoff` of
the release commit (section Release 1.6 below). A chip holds one of the
three levels, since all lay out a cell named `cd_tracker`.

![Placed cells coloured by unit: the eight banks along the north edge with their registers below them, butterflies in the centre and east, tap ingest south of the bank channel, the coefficient generator across the south band, and the tap, coefficient and setting pins on the south edge](doc/layout.png)

The picture is written by `make layout-picture` (scripts/placement_picture.py)
from the routed layout of run 52. Pins take the colour of the unit that they
serve, and the spare cells are drawn in black.

## Status

Figures below come from run 52 (runs/r15_request_snapshot.rst), one
`make signoff-level SIGNOFF_FLAGS=--record` of each level in a working tree
whose RTL, flow, settings and constraints are those of commit e71d3cf. Run
53, one `make signoff` of the release commit with the release bars, is
given in section Release 1.6. The sign-off command gave **SIGNOFF PASS**
with 14 of 14 faults, the committed views equal to the rebuilt ones and the
pins, pin order and outline equal to release 1.1's, and every own check
passed, so the block is **signed off** at the limits of the specification.
Release 1.5's figures are those of run 47 (runs/r13_tap_discard.rst), and
run 52's record compares the two.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.8 ps) at SS | setup slack +13.5 ps (func, SS); ECO room of 5 ps held | 52 |
| Hold, SS and FF | no negative slack | +13.4 ps (FF), +32.6 ps (SS); ECO room of 5 ps held | 52 |
| Ring clock and shift mode | 100 MHz, asynchronous | shift mode setup +4,465 ps (SS), hold +13.4 ps (FF) | 52 |
| Uncertainty, derates | 27/300 ps setup, 8 ps hold, 5% OCV | in the constraints; sdc check passes | 52 |
| Port budgets | tap 355 ps, coef 400 ps, setting 310 ps, ring 4.5 ns | sdc, clocks and slack checks pass; port skew 15.7 ps | 52 |
| Throughput | 11,000 cycles per block, the figure that the requirements accept for the two butterflies that the sizing rule chose (6,000 holds for four) | 9,907 cycles at the latency maxima | 52 |
| Cells | about 49,000 placed (estimate) | 51,168 placed with 846 spares, 42,616 synthesized | 52 |
| Spare cells | islands for metal-only changes, within reach of every logic cell | 47 islands of 18 cells, 1.38% of the cell area, reach 22.0 um (bound 30 um) | 52 |
| Scan | 12 chains within 5% | 12 chains of 618 or 619, spares outside, shift simulation passes | 52 |
| Clock gating | throughout | 6,984 of 7,426 functional flops (94.0%) gated, 92.9% with the 94 spare flops; ten one-bit flags and the block state hold without a gate, listed with reasons | 52 |
| Outline | 1.6:1, long side south, 46% at start, frozen at 19,132 um2 | 174.96 x 109.35 um (19,131.9 um2), 1.6000:1, 46.20%; pins, pin order and outline equal to release 1.1's | 52 |
| Vt mix | SLVT at most 25% of cells | 2.4% SLVT, 10.4% LVT, 87.2% RVT | 52 |
| Power | at most 39.5 mW at SS on the workload | 39.29 mW (28.83 mW in the macros with their added figures) | 52 |
| Layers | signals M1 to M7, M8/M9 power only | signals M2 to M7, M8/M9 VDD and VSS only | 52 |
| Static IR drop | 3% per rail at SS | 1.56% (9.8 mV) on VSS, 1.23% on VDD | 52 |
| Clock trees | skew 40 ps, insertion 300 ps at SS | clk_core 33.9 / 252.8 ps (room 38 ps), clk_ring 10.9 / 162.6 ps | 52 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers outside stock rules, LVS passes | 52 |
| Function | bit-exact against the model | 7 bench runs pass on RTL and netlists; coverage 99.7% lines, 99.2% branches; mutants 93% / 95%; 14 of 14 review faults caught | 52 |

Closed:

- Specification, interface, review table and a bit-exact reference model with
  its loop and lookup checks.
- Full RTL with two butterflies, chosen by the sizing rule on the first
  synthesis counts (runs/r01_synthesis_butterflies.rst). The RTL was frozen
  at commit 91578aa with the outline (174.96 x 109.35 um) and the south pin
  order file (`flow/south_pins.txt`). One change followed, for a review
  finding that the RTL did not meet: after a core reset the coefficient table
  is now written only once the 256 cycles in which a commit made before the
  reset may still be acknowledged have passed (runs/r06_signed_off.rst). A
  second change lets a define set the default of BUTTERFLIES for the
  derivative; the block's synthesized netlist is the same, byte for byte.
  A third ends a discard of beats 64 cycles after the last beat, so that a
  block without tap_last on its 64th beat no longer stops the tracker
  (release 1.5). A fourth makes every request take the newest register
  snapshot and wait for ENABLE, a repeat after a failed delivery included
  (release 1.6).
- Top-level testbench of seven runs, coverage and mutants in CI, and one
  planted fault for each serious review finding, each caught by the test that
  the review table names.
- Floorplan, pins, power grid, scan, placement, clock trees, routing, fill and
  GDS, all from committed scripts; every sign-off check passes.
- Own checks: floorplan and scan targets, spare cells and their reach, SLVT
  share, clock targets, clock gating, scan shift simulation and four-state
  simulation, each seen to fail on a bad input. Setup and hold margins by
  unit are in the run record.
- Spare cells for metal-only changes in both levels (design specification,
  section 15), and a metal-only ECO stage, `make metal-eco`, proven on a
  drill change of release 1.2's block (runs/r09_eco_base.rst) whose
  sign-off passed with 0 cells added, removed or moved and 17 nets
  rerouted.
- Hand-off views (`make handoff`), read back and compared with flat timing of
  the block. The abstract and both timing models are committed under
  `views/`, and the sign-off compares them with every rebuild.

Open:

- Macro timing, power and IR drop rest on the macros' typical-only views and
  are estimates.
- Three mutants survive because they cannot change any output;
  runs/ gives the argument for each.
- No top level has been built with the hand-off views yet. A Liberty model
  cannot carry the maximum delays that bound the reset pins and the scan
  inputs of the chains that begin on clk_ring, so the top must bound those
  wires itself (doc/integration.rst, section 10).
- The share of the IR-drop limit between the block and the top is not yet
  agreed; the block is held to the whole 3%.

## Derivative cd_tracker_x4

The derivative is built with `LEVEL=cd_tracker_x4` on any target, into
`build/cd_tracker_x4`, and judged by `signoff/cd_tracker_x4.toml` with its
locked limits (design specification, section 14). Its first full pass is
recorded in runs/r07_derivative_first_pass.rst and its closure in
runs/r08_derivative_closure.rst.

![Placed cells of cd_tracker_x4 coloured by unit: the bank band along the north edge, the butterflies under its middle and east, the cost lanes in the west between the butterflies and the loop filter, and the coefficient generator across the south band](doc/layout_x4.png)

Figures below come from run 52 (runs/r15_request_snapshot.rst), the
derivative laid out again with the request change in a working tree whose
RTL, flow, settings and constraints are those of commit e71d3cf, and signed
off with `--record`. The sign-off command gave **SIGNOFF PASS** with the
die-area goal of the frozen outline, 16 of 16 planted faults caught, the
committed views equal to the rebuilt ones and the pins, pin order and
outline equal to release 1.1's, and every own check passed, so the
derivative is **signed off**. Release 1.1's figures are those of run 17
(runs/r08_derivative_closure.rst). Run 53, the clean rebuild with the
release bars, is given in section Release 1.6.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.8 ps) at SS | setup slack +13.0 ps (func, SS); ECO room of 5 ps held | 52 |
| Hold, SS and FF | no negative slack | +11.6 ps (FF), +35.9 ps (SS); ECO room of 5 ps held | 52 |
| Throughput | 6,000 cycles per block | 5,303 cycles at the latency maxima (budget 5,320) | 52 |
| Cells | at most 132,000; about 66,000 placed (estimate) | 67,899 placed with 1,152 spares, 58,488 synthesized | 52 |
| Spare cells | islands for metal-only changes, within reach of every logic cell | 64 islands of 18 cells, 1.41% of the cell area, reach 23.2 um (bound 30 um) | 52 |
| Scan | 12 chains within 5% | 12 chains of 761 or 762, spares outside, shift simulation passes | 52 |
| Clock gating | throughout | 8,561 of 9,134 functional flops (93.7%) gated, 92.4% with the 128 spare flops, the ungated holding flops listed with reasons | 52 |
| Outline | 1.6:1, long side south, 46% at start, frozen at 24,042 um2 | 196.128 x 122.580 um (24,041.4 um2), 1.6000:1, 46.10%; pins, pin order and outline equal to release 1.1's | 52 |
| Vt mix | SLVT at most 25% of cells | 2.6% SLVT, 10.0% LVT, 87.4% RVT | 52 |
| Power | at most 54.1 mW at SS on the workload | 53.46 mW (37.51 mW in the macros with their added figures) | 52 |
| Static IR drop | 3% per rail at SS | 1.92% (12.1 mV) on VDD, 1.69% on VSS, at the bank macros | 52 |
| Clock trees | skew 40 ps, insertion 300 ps at SS | clk_core 35.4 / 268.3 ps (room 38 ps), clk_ring 5.3 / 163.2 ps | 52 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers outside stock rules, LVS passes | 52 |
| Function | bit-exact against the model | 8 bench runs pass on RTL and netlists; coverage 99.7% lines, 99.2% branches; mutants 93% / 95%; 16 of 16 planted faults caught | 52 |

The closure took out the M6 straps that the first pass had doubled over the
centre, because a routed run without them dropped 1.93% against 1.91% and
they cost 7.5% of the M6 routing resources. It left the cost lanes where
placement puts them, because their worst paths lie inside each lane with
wire under 1% of the delay, while their input wires from the butterflies keep
over 400 ps. Release 1.1's clk_core skew of 39.8 ps came from a delayed
branch whose buffer added twice the delay assumed. The clock balance now
times each delayed branch again, and release 1.2 has 32.2 ps.

Open for the derivative, as for the block: macro timing, power and IR drop
rest on typical-only macro views and are estimates, the share of the IR-drop
limit with the top is not agreed, and no top has been built with its views.
Three mutants survive in its draw, each argued in runs/ to change no output;
one of them, an open clock gate of the banks, is new in release 1.5's draw
(runs/r13_tap_discard.rst, section 8).

## Speed grade cd_tracker_1g25

The grade is the block at 1.25 GHz (800.0 ps) for the chip's faster bin,
with the block's function, ports, south pin order, edges and outline. It is
built with `LEVEL=cd_tracker_1g25` on any target, into
`build/cd_tracker_1g25`, and judged by `signoff/cd_tracker_1g25.toml` with its
locked limits (design specification, section 17). Its run records are
runs/r11_speed_grade.rst (first full pass) and runs/r12_release_1_4.rst
(second run and release).

![Placed cells of cd_tracker_1g25 coloured by unit, in the block's outline and pins: the banks along the north edge, butterflies in the centre and east, the coefficient generator across the south band](doc/layout_1g25.png)

Release 1.3's block timed at 800 ps fails in every arithmetic class, by up to
55.2 ps in its synthesized netlist (the chirp accumulator) and by about 75 ps
on its routed layout, whose recovery had spent the slack. Synthesis at
800 ps and the flow's sizing close every class without an RTL change, in
61.3 um2 more than the block, so the grade is the block's RTL and keeps the
block's die, rows and pins (46.43% of the core). A restructure of the chirp
accumulator was tried and taken back, since it gained nothing. No cycle is
added, and the grade's own workload run holds it to the block's budget.

Figures below come from run 52 (runs/r15_request_snapshot.rst), the grade
laid out again with the request change in a working tree whose RTL, flow,
settings and constraints are those of commit e71d3cf, and signed off with
`--record`. The sign-off command gave **SIGNOFF PASS**: 14 of 14 planted
faults caught, the committed views equal to the rebuilt ones and the pins,
pin order and outline equal to the block's release 1.1. Every own check
passed, so the grade is **signed off** at the limits of the specification.
Run 53, the clean rebuild with the release bars, is given in section
Release 1.6.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.25 GHz (800.0 ps) at SS | setup slack +13.4 ps (func, SS); ECO room of 5 ps held | 52 |
| Hold, SS and FF | no negative slack | +12.6 ps (FF), +31.0 ps (SS); ECO room of 5 ps held | 52 |
| Ring clock and shift mode | 100 MHz, asynchronous | shift mode setup +4,433 ps (SS), hold +12.6 ps (FF) | 52 |
| Uncertainty, derates | 27/300 ps setup, 8 ps hold, 5% OCV | in the constraints, which equal the block's but for the period; sdc check passes | 52 |
| Port budgets | as the block, in ps | sdc, clocks and slack checks pass; port skew 13.8 ps | 52 |
| Throughput | 11,000 cycles per block; the grade's own budget 9,640 + R + W | 9,907 cycles at the latency maxima (test=workload_1g25) | 52 |
| Cells | at most 106,000 | 51,449 placed with 846 spares, 43,241 synthesized | 52 |
| Spare cells | islands for metal-only changes, within reach of every logic cell | 47 islands of 18 cells, 1.37% of the cell area, reach 22.7 um (bound 30 um) | 52 |
| Scan | 12 chains within 5% | 12 chains of 618 or 619, spares outside, shift simulation passes | 52 |
| Clock gating | throughout | 6,984 of 7,426 functional flops (94.0%) gated, 92.9% with the 94 spare flops | 52 |
| Outline | the block's, frozen at 19,132 um2 | 174.96 x 109.35 um (19,131.9 um2), 1.6000:1, 46.44%; pins, pin order and outline equal to the block's release 1.1; abstract equal to the block's but for its name lines | 52 |
| Vt mix | SLVT at most 25% of cells | 3.9% SLVT, 12.9% LVT, 83.2% RVT | 52 |
| Power | at most 44.0 mW at SS on the workload | 43.85 mW (31.87 mW in the macros with their added figures) | 52 |
| Layers | signals M1 to M7, M8/M9 power only | signals M2 to M7, M8/M9 VDD and VSS only | 52 |
| Static IR drop | 3% per rail at SS | 1.72% (10.8 mV) on VSS, 1.37% on VDD | 52 |
| Clock trees | skew 40 ps, insertion 300 ps at SS | clk_core 35.7 / 264.4 ps (room 38 ps), clk_ring 4.7 / 152.7 ps | 52 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers outside stock rules, LVS passes | 52 |
| Function | bit-exact against the model | 8 bench runs pass on RTL and netlists; coverage 99.7% lines, 99.2% branches; mutants 93% / 95%; 14 of 14 planted faults caught | 52 |

The grade's functional constraints must equal the block's in every line but
the title and the period, which CI checks, and its hand-off compares its
abstract with the block's. What a top changes to take the grade in the
block's slot (the clock period, the models, the tree latencies, power and
the bounds on the reset and scan-input wires) is given in the integration
notes, section 14. Both released levels were laid out again with the
grade's level values in place, and every checksum of release 1.3 came out
the same (runs 32 and 37). `make signoff LEVEL=cd_tracker_1g25` now leaves
them as they are (run 40).

Open for the grade: its macro timing, power and IR drop rest on
typical-only macro views as the block's do, and its spare islands have
carried only the NEW_STATUS ECO of release 1.4's layout, which is not
released.

## ECO new_status (not released)

FLAGS bit 9 NEW_STATUS was made as a metal-only ECO of release 1.4's three
levels (eco/new_status/README.rst): a patch applied to a project copy, one
change list per level on its release 1.4 routed database, and a sign-off
configuration per level. Runs 43 and 44 gave every check but rebuilt (for
want of the views, committed after them) at each level, with 0 cells added,
removed, resized or moved and 17 nets rerouted, and run 44 repeated every
checksum of run 43. The release-bar sign-offs, the run record and the
integration notes of the change were not made.

Releases 1.5 and 1.6 laid the three levels out again, so the change lists
and the base checksums in eco/release_1.4 no longer match any layout that
make builds. The Makefile no longer includes eco/eco.mk, and neither
`make signoff` nor CI runs the ECO. Its files stay in eco/ and run at
commit bbe8438. `make drill` is retired; its change became the block's
change list, and its record stays in runs/.

## Release 1.6

Version 1.6 lays out the block, the derivative and the grade again with one
change of the RTL. The sequencer checked ENABLE and loaded its working copy
of the registers only at the block boundary. A block requested again after
a failed delivery, or the first block after a core reset whose discard
outlasted the startup commit, therefore used an older snapshot and was
requested whatever ENABLE had become. Every request now waits in one state
for ENABLE and an idle tap, takes the working copy there, 3 cycles before
tap_req, and a failed delivery returns to that state (interface
specification, sections 4.2 and 4.3, and design specification, section 11).
The history restart is decided once a block's delivery is taken, against
the previous block taken, whose copy 45 gated registers hold (design
specification, section 8.4). New cases of the runs protocol and resets
write OFFSET or clear ENABLE during a failed delivery and during the discard
after a core reset. On release 1.5's RTL they fail on a table of the old
OFFSET and on a tap_req in a quiet window.

The block's die was sized from the synthesized cell area, which the new
registers raise to 6,134 um2, and its first layout of the change came out
one row and eight sites larger than the frozen outline (run 51). A level
settings file now holds the block's die at 174.96 x 109.35 um, as the
grade's does.

The table below compares the levels with release 1.5 (run 52 against run
47).

| Figure | cd_tracker | cd_tracker_x4 | cd_tracker_1g25 |
|---|---|---|---|
| Power at SS (goal) | 39.38 to 39.29 mW (39.5) | 53.49 to 53.46 mW (54.1) | 43.72 to 43.85 mW (44.0) |
| Setup at SS | +15.2 to +13.5 ps | +13.3 to +13.0 ps | +12.5 to +13.4 ps |
| Hold at FF | +12.4 to +13.4 ps | +13.0 to +11.6 ps | +13.2 to +12.6 ps |
| clk_core skew / insertion | 30.6 / 247.9 to 33.9 / 252.8 ps | 34.3 / 264.6 to 35.4 / 268.3 ps | 34.0 / 253.4 to 35.7 / 264.4 ps |
| Registers | 7,381 to 7,426 | 9,089 to 9,134 | 7,381 to 7,426 |
| Placed cells | 50,291 to 51,168 | 68,813 to 67,899 | 51,430 to 51,449 |
| Static IR drop, worst rail | 1.55% to 1.56% | 1.92% to 1.92% | 1.72% to 1.72% |

Release 1.6's views are committed under `views/`, and their checksums are
in the integration notes, section 15. The abstracts are release 1.4's. In
the block, chain 0 now begins on clk_core, so the chains that begin on
clk_ring are those of scan_in[1] to scan_in[6].

Run 53 is one `make signoff SIGNOFF_FLAGS=--release` of commit 61e0a71 on
a clean clone with an empty build folder and the locked limits beside it,
which runs the levels in turn. In 1 h 49 min on 15 cores, with CI (run 54)
beside it for its first 20 minutes, it rebuilt the three levels to GDS,
wrote every checksum of run 52 again, ran the release bars with nothing
open, and every own check passed:

    SIGNOFF PASS cd_tracker: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cd_tracker_x4: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cd_tracker_1g25: 32 passed; not applicable: antenna, levels

with lock, rebuilt, frozen, faults (14, 16 and 14 of them) and record
passed at each level. Nothing stands in signoff/pending. The disk in use
rose by at most 40 GiB during the run. CI (run 54), `.ci/run` of the same
commit from a clean clone, passed in 20 min 29 s. Release 1.6 is commit
61e0a71, and the release to integrate. The later commits add only
documents and run records. The integration notes, section 15, list what a
top changes to take it.

## Release 1.5

Version 1.5 lays out the block, the derivative and the grade again with one
change of the RTL. A block whose 64th beat lacks tap_last, and the flush
after a core reset, were discarded up to a later beat with tap_last, so a
filter that sent nothing more left the tracker waiting for ever. Either
discard now also ends once 64 cycles pass after a beat without another, and
a new request follows (interface specification, sections 2.2 and 5.1). The
beat counter, idle while a discard goes on, counts those cycles, so no
register is added. The bulk filter model's delivery mode 3 drives the new
cases of the runs protocol and resets, which fail on release 1.4's RTL by
a time-out at the next tap_req.

Three changes of the flow came with the new layouts (runs/r13_tap_discard.rst).
The repair round on extracted wires repairs the scan enable's tree with its
case lifted, since the block's first new layout failed the sign-off's slew
limit there. The clock trees fill their leaf clusters to 64 registers and
the repair round recovers power to a setup margin of 10 ps, since two
layouts of the block had missed the power goal by 0.13 and 0.14 mW, with a
tree of up to 550 cells against release 1.4's 497. The block's tree now has
390 cells and its power is 39.38 mW.

The table below compares the levels with release 1.4 (run 47 against runs
29 and 39).

| Figure | cd_tracker | cd_tracker_x4 | cd_tracker_1g25 |
|---|---|---|---|
| Power at SS (goal) | 39.39 to 39.38 mW (39.5) | 53.74 to 53.49 mW (54.1) | 43.61 to 43.72 mW (44.0) |
| Setup at SS | +19.5 to +15.2 ps | +19.0 to +13.3 ps | +18.2 to +12.5 ps |
| Hold at FF | +10.8 to +12.4 ps | +12.7 to +13.0 ps | +12.8 to +13.2 ps |
| clk_core skew / insertion | 30.0 / 247.1 to 30.6 / 247.9 ps | 31.8 / 262.3 to 34.3 / 264.6 ps | 29.0 / 243.2 to 34.0 / 253.4 ps |
| Placed cells | 50,446 to 50,291 | 68,337 to 68,813 | 51,269 to 51,430 |
| Static IR drop, worst rail | 1.56% to 1.55% | 1.92% to 1.92% | 1.72% to 1.72% |

Release 1.5's views were those of commit d9c18fe, and its abstracts were
release 1.4's.
Run 48 rebuilt each level from an empty build folder in a clean clone of
its own, beside the locked limits, with
`make signoff-level LEVEL=L SIGNOFF_FLAGS=--release`, the three side by
side: the block from commit aa1829f, the grade from b7d2072 and the
derivative from 15c75a3, which differ from release 1.5 only in views,
record rows, pictures and documents. Every level wrote every checksum of
run 47 again, ran the release bars with nothing open, and passed every own
check:

    SIGNOFF PASS cd_tracker: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cd_tracker_x4: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cd_tracker_1g25: 32 passed; not applicable: antenna, levels

with lock, rebuilt, frozen, faults (14, 16 and 14 of them) and record
passed at each level. Nothing stands in signoff/pending. One `make signoff`
of a single commit, which runs the levels in turn, was not made. CI (run
49) passed in 22 min 16 s. Release 1.5 is commit d9c18fe. Release 1.6
replaces it.

## Release 1.4

Version 1.4 adds the grade cd_tracker_1g25 to the block and the derivative
of release 1.3, whose RTL, flow results, views and figures are unchanged.
The grade's RTL, outline, pins, macro placement, grid and spare islands are
those of run 36, and its abstract and models are committed under `views/`.
Nothing stood in signoff/pending. Its status tables were those of runs 29
and 39; the tables above are release 1.6's. `make signoff` covers all three levels, and
`make drill` the metal-only change on the block's build. Release 1.4 is
commit 62e97b7. The later commits add only run records and documents.

Run 41 is one `make signoff SIGNOFF_FLAGS=--release` of commit 62e97b7 on a
clean checkout with an empty build folder and the locked limits beside it,
followed by `make drill` on its build, with no other run on the machine. In
2 h 36 min on 15 cores (2 h 15 min for the three levels, 22 min for the
drill) it rebuilt the three levels to GDS, wrote their views and ran the
release bars with nothing open, and every own check passed:

    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker: 32 passed; not applicable: antenna, levels
    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  faults       16 of 16 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker_x4: 32 passed; not applicable: antenna, levels
    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker_1g25: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cd_tracker_drill: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its figures equal those of runs 29 and 39, which the tables above give, to
the last digit of runs/signoff.csv. The GDS, abstracts, timing models,
netlists and parasitics of the block and the derivative have release 1.3's
checksums, and the grade's have run 36's (integration notes, sections 13 and
14). The drill rerouted 17 nets with 0 cells added, removed, resized or
moved, and its changed bench failed on the base layout, as it must. The
filesystem that holds the build folder and the faults' copies rose by at
most 40.5 GiB during the run, 29.2 GiB of it in the derivative's faults
check (runs/r12_release_1_4.rst, section 6).

A top takes the grade in the block's slot with the changes that the
integration notes, section 14, list: the clock period, the models, the tree
latencies, power and the bounds on the reset and scan-input wires. Its
floorplan, pins and supply stay as they are.

## Release 1.3

Version 1.3 releases both levels with power recovery as a step of the
layout, at the locked power goals of 39.5 mW for the block and 54.1 mW for
the derivative. It is commit 62f5a64, whose RTL, testbench, pins, pin
order, outline, macro placement, grid and spare islands' plan are those of
release 1.2. The later commits add only run records and documents. Nothing
stands in signoff/pending.

Run 31 is one `make signoff SIGNOFF_FLAGS=--release` of commit 62f5a64 on a
clean checkout with an empty build folder and the locked limits beside it,
followed by `make drill` on its build. In 93 minutes on 15 cores, the first
17 shared with a CI run, it rebuilt both levels to GDS, wrote their views and
ran the release bars with nothing open, and every own check passed:

    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker: 32 passed; not applicable: antenna, levels
    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  faults       16 of 16 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker_x4: 32 passed; not applicable: antenna, levels

Its figures equal those of run 29, which the tables above give, to the last
digit of runs/signoff.csv, and the GDS, abstracts, timing models, netlists
and parasitics of both levels have run 29's checksums (integration notes,
section 13). The drill on its build gave:

    17 of 54668 nets differ, 0 of 662 clock nets
    PASS  frozen       4 of 4 items passed
    PASS  record       16 of 16 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=17
    SIGNOFF PASS cd_tracker_drill: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    gatesim failed as expected: final/test=workload: ... BENCH FAIL [ring, clk_ring cycle 183]
      frame for register 0x11 beat 3: expected answer 03 (mask 03), got valid 1 data 01

with the power, setup and hold of run 30, and the changed bench fails on the
base layout, as it must.

The layout now recovers power in a step of its own, after the clock tree and
again on extracted wires after routing (design specification, section 16),
and its repairs price power, so that the block no longer depends on a sizing
pass that came or went with the placement (runs/r10_power_recovery.rst,
section 3). Run 29 signed off both levels at the locked power goals, with
the ECO room of section 15.5 held as goals of each level's own configuration
and in the clock-target script:

    SIGNOFF PASS cd_tracker: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS cd_tracker_x4: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS cd_tracker_drill: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

| Item | cd_tracker, 1.2 to 1.3 | cd_tracker_x4, 1.2 to 1.3 |
|---|---|---|
| Power at SS (goal) | 40.76 to 39.39 mW (39.5) | 54.85 to 53.74 mW (54.1) |
| Registers, combinational logic | 5.07 to 4.52 mW, 3.61 to 2.82 mW | 7.30 to 6.57 mW, 5.39 to 4.95 mW |
| Standard-cell leakage | 0.80 to 0.25 mW | 0.68 to 0.29 mW |
| SLVT / RVT share | 9.9 / 28.8% to 3.0 / 86.3% | 7.3 / 59.2% to 2.4 / 86.4% |
| Setup at SS, hold at FF | +45.8 to +19.5 ps, +10.3 to +10.8 ps | +35.0 to +19.0 ps, +7.0 to +12.7 ps |
| clk_core skew (room 38 ps) | 30.3 to 30.0 ps | 32.2 to 31.8 ps |
| Hold buffers | 4,058 to 2,925 | 3,695 to 3,288 |

The drill (run 30) passed on the new base with 0 cells added, removed,
resized or moved and 17 nets rerouted, and its rows in runs/signoff.csv were
recorded again. `make power-breakdown` gives the sign-off's power by group,
unit, flavour, hold buffers and clock gates. The views under `views/` are
those of run 29, and their checksums are in the integration notes,
section 13.

## Release 1.2

Version 1.2 releases both levels with islands of spare cells and the
metal-only ECO stage. It is commit cc4d5d1, whose RTL, testbench, pins, pin
order, outline, macro placement and grid are those of release 1.1. The later
commits add only run records and documents. Nothing stands in
signoff/pending.

Run 25 is one `make signoff SIGNOFF_FLAGS=--release` of commit cc4d5d1 on a
clean checkout with an empty build folder and the locked limits beside it,
followed by `make drill` on its build. In 57 minutes 32 seconds on 15 cores
it rebuilt both levels to GDS, wrote their views and ran the release bars
with nothing open, and every own check passed:

    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker: 32 passed; not applicable: antenna, levels
    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  faults       16 of 16 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker_x4: 32 passed; not applicable: antenna, levels

Its figures equal those of run 23, which the tables above and below give, to
the last digit of runs/signoff.csv, and its GDS, netlist and parasitics have
run 23's checksums. A first clean rebuild, run 24, ran out of disk in the
derivative's faults check (runs/r09_eco_base.rst, section 8).

The table below compares release 1.2 with release 1.1 (runs 8 and 17).

| Item | cd_tracker | cd_tracker_x4 |
|---|---|---|
| Spare cells | 828 in 46 islands, 1.34% of the cell area | 1,152 in 64 islands, 1.41% of the cell area |
| Reach, largest distance to a spare of each kind | 27.9 um (bound 30 um) | 23.0 um (bound 30 um) |
| Setup at SS, hold at FF, 1.1 to 1.2 | +33.7 to +45.8 ps, +6.2 to +10.3 ps | +31.5 to +35.0 ps, +10.0 to +7.0 ps |
| Placed cells, cell area, power, 1.1 to 1.2 | +781 cells, +1.25%, 40.0 to 40.8 mW | -503 cells, -0.08%, 54.9 mW both |
| IR drop VDD / VSS | 1.24 / 1.56%, as release 1.1 | 1.93 / 1.70%, as release 1.1 |
| clk_core skew, insertion (1.1 in brackets) | 30.3 / 246.1 ps (36.8 / 251.1) | 32.2 / 262.9 ps (39.8 / 272.1) |
| Pins, pin order, outline against release 1.1 | 0 changes | 0 changes |

A fix after the base layers is written as a change list and applied with
`make metal-eco LEVEL=... ECO_CHANGES=FILE ECO_DIR=DIR` to the level's
routed database. The stage routes only the listed nets, holds every other
net where it lies, fails unless exactly the listed nets changed, and writes
the final views, parasitics and GDS. The drill (`make drill`, tests/drill/)
adds a FLAGS bit of the block with seven spare cells from islands of two
units, a spare flop among them. Its sign-off in a copy of the project with
the changed RTL, on run 25's build, gave:

    PASS  frozen       4 of 4 items passed
    PASS  record       16 of 16 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=17
    SIGNOFF PASS cd_tracker_drill: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

and the changed bench fails on the base layout, as it must. The drill is
never released. The views of release 1.2 and their checksums are in the
integration notes, section 12. The abstracts equal release 1.1's, and the
timing models and tree latencies changed.

## Release 1.1

Version 1.1 releases both levels: the block as signed off in release 1.0,
with its hand-off views now committed, and the derivative cd_tracker_x4,
signed off in run 17. Version 1.1 is commit a5cb7d6, whose RTL,
constraints, flow scripts, views and sign-off configuration equal those of
commit e54178d, on which run 17 signed off both levels. The later commits add
only run records and documents. Nothing stands in signoff/pending.

Run 18 is one `make signoff SIGNOFF_FLAGS=--release` of commit a5cb7d6 on a
clean checkout with an empty build folder and the locked limits beside it. In
45 minutes 49 seconds on 15 cores it rebuilt both levels to GDS, wrote their
views and ran the release bars with nothing open, and every own check
passed:

    PASS  rebuilt      3 of 3 items passed
    PASS  faults       14 of 14 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker: 31 passed; not applicable: frozen, antenna, levels
    PASS  rebuilt      3 of 3 items passed
    PASS  faults       16 of 16 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker_x4: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those of run 17, which the tables above give, to the last
digit of runs/signoff.csv.

The views for the top level are written by `make handoff LEVEL=cd_tracker`
and `make handoff LEVEL=cd_tracker_x4` into `build/LEVEL/handoff`, and the
abstract and the timing models of both levels are committed under `views/`
(views/README.rst). The layout, netlist and parasitics are not committed. A
rebuild from the release commit gives them with the checksums below, which
runs 17 and 18 both gave.

| View | cd_tracker | cd_tracker_x4 | Committed |
|---|---|---|---|
| Layout | cd_tracker.gds, MD5 ccf25eb807941b57ccb6dbf7f8d153cb | cd_tracker_x4.gds, MD5 bbdac7d6f4b16a92a4dcc43c88766cc2 | no |
| Abstract | cd_tracker.lef | cd_tracker_x4.lef | views/ |
| Timing models, mode func | cd_tracker_ss.lib, cd_tracker_ff.lib | cd_tracker_x4_ss.lib, cd_tracker_x4_ff.lib | views/ |
| Routed netlist | cd_tracker.v, MD5 ef1b4a781f25691dd27be67d673e7690 | cd_tracker_x4.v, MD5 baccf80e19606b278eae931b0c4e250a | no |
| Parasitics | cd_tracker.spef, MD5 33c4bc1bbe07d937e179d44025b6c7b5 | cd_tracker_x4.spef, MD5 7ca29fe0ec20c5248b654b5f2989dd7e | no |
| Constraints of both modes | sdc/ | sdc/ | constraints/ |
| South pin order | south_pins.txt | south_pins.txt | flow/south_pins.txt |
| Checksums of every view | MD5SUMS | MD5SUMS | no |

The integration notes (doc/integration.rst) give both levels' pins, clocks,
port budgets, resets, power straps and models, section 11 for the
derivative. Macro timing, power and IR drop rest on typical-only macro views
and are estimates, the share of the IR-drop limit with the top is not
agreed, no top level has been built with the views, and the models cannot
carry the bounds of the reset pins and of the scan inputs of the chains that
begin on clk_ring (scan_in[0] to scan_in[6] in the block, scan_in[0] to
scan_in[5] in the derivative), which the top must apply itself.

## Release 1.0

Version 1.0 is the commit that adds this section. Its RTL, constraints, flow
scripts and sign-off configuration equal those of commit e0c413c, on which
run 8 was signed off; the later commits add only run records and documents.
`signoff run signoff/cd_tracker.toml --release` on the build of run 8 (14
minutes 17 seconds, every check run and nothing open) gave:

    PASS  faults       14 of 14 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cd_tracker: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release is the repository. `make signoff` on a clean checkout rebuilds
every result in about 17 minutes on 15 cores for the block, and ends with
`make handoff`, which writes the views for the top level into
`build/cd_tracker/handoff` and checks them:

| View | File |
|---|---|
| Layout | cd_tracker.gds |
| Abstract | cd_tracker.lef |
| Timing models, mode func | cd_tracker_ss.lib, cd_tracker_ff.lib |
| Routed netlist | cd_tracker.v |
| Parasitics | cd_tracker.spef |
| Constraints of both modes | sdc/ |
| South pin order, frozen with the outline | south_pins.txt (from flow/south_pins.txt) |
| Checksums | MD5SUMS |

The integration notes (doc/integration.rst) give the pins, clocks, port
budgets, resets, power straps and the use of the models, with run 8's
figures. Every target of the status table is closed. Macro timing, power and
IR drop rest on typical-only macro views and are estimates, the share of the
IR-drop limit with the top is not agreed, no top level has been built with
the views, and the models cannot carry the bounds of the reset pins and of
scan_in[0] to scan_in[6], which the top must apply itself.

## Documents

- `doc/specification.rst`: the design specification (formats, transforms,
  bank mapping, loop law, pipeline, clocks and resets, floorplan and sizes).
- `doc/interface.rst`: ports, ring registers, protocols and resets.
- `doc/design_review.rst`: the review table of the plan.
- `doc/integration.rst`: integration notes for the chip's top level.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools of the flow, their versions and which tool
  runs each step. Everything that names a tool stands in `tools/`.

## Building and testing

The project needs the machine's tools (synthesis, the router, the simulator
and the equivalence checker, see `tools/`), OpenROAD, KLayout, Verilator,
Python 3 with NumPy, the ASAP7 platform under `$FLOW_HOME`, and the sign-off
command `signoff`, which judges every result.

The test command, which CI runs, is:

    make ci

It runs the model checks and then, for the block and the derivative, the
testbench with coverage and mutants under the sign-off command, synthesis,
the flow through placement, the placed-design checks, the early sign-off on
the placed DEF, the floorplan and scan target check, the spare reach, the
SLVT share, the equivalence proof of the placed netlist and the clock gating
check of the placed netlist. For the grade it runs the check of its
functional constraints against the block's (`make level-constraints`), the
testbench with coverage and mutants, synthesis, the early sign-off on the
synthesized netlist and the equivalence proof of that netlist.

Every target takes `LEVEL=cd_tracker` (the default), `LEVEL=cd_tracker_x4`
or `LEVEL=cd_tracker_1g25`, and builds into `build/LEVEL`. `make signoff`
runs the three levels in turn, and `make ci` its own list. A level's make
include (`levels/`) sets its functional constraints, its period, its
layout settings file and, for the grade, the abstract whose slot it takes,
and no level's make takes these from another's environment. `make timing-plan LEVEL=cd_tracker_1g25` times release
1.3's block at the grade's period. Other targets: `make synth`,
`make layout` (through placement), `make layout-routed` (to GDS),
`make handoff` (the hand-off views of the level, read back and compared with
flat timing, and for the grade its abstract compared with the block's), `make views` (the hand-off views, then the abstract and models
copied to `views/`), `make clock-gating`, `make margins` (setup and hold
margins by unit from the last sign-off run), and `make signoff` (for each
level the whole flow, the hand-off views, the whole sign-off with its faults
check, the own checks and the margins, outside CI), `make spare-reach`,
and `make metal-eco` (a change list on a level's routed database). `build/` holds every result and is not committed.
