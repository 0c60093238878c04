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

![Routed layout: eight banks along the north edge in facing pairs, history macros in the west, pins on the south and west edges](doc/layout.png)

The picture is written by `make layout-picture` (flow/picture.tcl) from the
routed layout of run 4.

## Status

Figures below come from run 4 (runs/r04_first_signoff.rst), one `make signoff`
on a clean checkout of commit 565a322, unless a row names another run. The
sign-off command gave **SIGNOFF OPEN**: 27 checks passed and one item is open,
the locked throughput goal. The design is therefore **not signed off**. Run 5
(runs/r05_repeat_and_views.rst) repeated the same flow on a clean checkout of
commit c8bc6ad, which adds only the hand-off views to 565a322, on a
new build machine, and gave the same verdict and figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.8 ps) at SS | setup slack +33.9 ps (func, SS) | 4 |
| Hold, SS and FF | no negative slack | +10.2 ps (FF), +26.4 ps (SS) | 4 |
| Ring clock and shift mode | 100 MHz, asynchronous | setup +4,588 ps, hold +10.2 ps | 4 |
| Uncertainty, derates | 27/300 ps setup, 8 ps hold, 5% OCV | in the constraints; sdc check passes | 4 |
| Port budgets | tap 355 ps, coef 400 ps, setting 310 ps, ring 4.5 ns | sdc, clocks and slack checks pass; port skew 9.9 ps | 4 |
| Throughput | 6,000 cycles per block (about 11,000 with 2 butterflies) | 9,907 cycles, 2 butterflies | 4 (open) |
| Cells | about 49,000 placed (estimate) | 50,156 placed, 42,536 synthesized | 4, 1 |
| Scan | 12 chains within 5% | 12 chains of 615 or 616, shift simulation passes | 4 |
| Clock gating | throughout | 17 gates on the macros, gates on every enabled register group | 4 |
| Outline | 1.6:1, long side south, 46% at start | 174.96 x 109.35 um, 1.6000:1, 46.10% | 2, 4 |
| Vt mix | SLVT at most 25% of cells | 7.8% | 4 |
| Layers | signals M1 to M7, M8/M9 power only | signals M2 to M7, M8/M9 VDD and VSS only | 4 |
| Static IR drop | 3% per rail at SS | 1.56% (9.8 mV) | 4 |
| Clock trees | skew 40 ps, insertion 300 ps at SS | clk_core 24.8 / 254 ps, clk_ring 7.1 / 158 ps | 4 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers outside stock rules, LVS passes | 4 |
| Function | bit-exact against the model | 7 bench runs pass on RTL and netlists; coverage 99.7% lines, 98.9% branches; mutants 93% / 95% | 4 |

Closed:

- Specification, interface, review table and a bit-exact reference model with
  its loop and lookup checks.
- Full RTL with two butterflies, chosen by the sizing rule on the first
  synthesis counts (runs/r01_synthesis_butterflies.rst). The RTL is frozen as
  of commit 91578aa, with the outline (174.96 x 109.35 um) and the south pin
  order file (`flow/south_pins.txt`).
- Top-level testbench of seven runs, coverage and mutants in CI.
- Floorplan, pins, power grid, scan, placement, clock trees, routing, fill and
  GDS, all from committed scripts; every sign-off check but one passes.
- Own checks: floorplan and scan targets, SLVT share, clock targets, scan
  shift simulation and four-state simulation, each seen to fail on a bad
  input.

Open:

- The locked throughput goal of 6,000 cycles states the four-butterfly
  limit; with the two butterflies that the sizing rule chose the block takes
  9,907 cycles, within the accepted figure of about 11,000. It stands in
  `signoff/pending`.
- Macro timing, power and IR drop rest on the macros' typical-only views and
  are estimates.
- Three mutants survive because they cannot change any output; runs/ gives
  the argument for each.
- The hand-off views (`make handoff`) are built from the routed database and
  read back, and each timing model matches flat timing of the block within
  0.8 ps at every port that it can represent (run 5). No top level has been
  built with them yet, and a Liberty model cannot carry the maximum delays
  that bound the reset pins, so the top must bound those wires itself.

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

It runs the model checks, the testbench with coverage and mutants under the
sign-off command, synthesis, the flow through placement, the placed-design
checks, the early sign-off on the placed DEF, the floorplan and scan target
check, the SLVT share and the equivalence proof of the placed netlist.

Other targets: `make synth` (add `BUTTERFLIES=4` for the other size),
`make layout` (through placement), `make layout-routed` (to GDS),
`make handoff` (the hand-off views), `make signoff` (the whole flow, the whole
sign-off, the own checks and the hand-off views, outside CI). `build/` holds every result and is not committed.
