# ---------------------------------------------------------------------------
# cd_tracker_1g25.limits.toml: specification limits of the 1.25 GHz grade
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 106000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# The macros' figures of the 1.125 GHz block scaled by the clock ratio,
# since their accesses per second rise with the clock
[power]
corner                      = "SS"
macro_mw.fakeregfile_128x64 = 2.222
macro_mw.fakeram7_64x28     = 0.444

# ---------------------------------------------------------------------------
# Clocks, functional mode
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core*"
modes          = ["func"]
period_ns      = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_ring*"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ---------------------------------------------------------------------------
# Clocks, scan shift mode
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_ring*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]
optional       = true

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The bulk filter's launch and wire do not shrink with the clock, so the
# budgets stay in picoseconds as for the 1.125 GHz block

[[timing.port]]
name      = "tap_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "coef_*"
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "setting_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.310]

[[timing.port]]
name      = "ring_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

# Two butterflies, as in the block, for which the requirements accept about
# 11,000 cycles per block
[[goal]]
figure = "bench_block_cycles"
max    = 11000

# ---------------------------------------------------------------------------
# Outline: the block's, frozen with its RTL (174.96 x 109.35 um), so that a
# top takes either grade in the same slot
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 19132

# ---------------------------------------------------------------------------
# Power at SS on the workload
# ---------------------------------------------------------------------------

# The grade's first full pass with power recovery drew 43.61 mW, release
# 1.3's block with its switching power and macro figures scaled by the clock
# ratio (43.77 mW) within 0.2 mW. The goal holds that figure with about
# 0.4 mW for closure and a metal-only change, as the block's 39.5 mW does
# over its 39.39 mW.
[[goal]]
figure = "power_mw"
max    = 44.0
