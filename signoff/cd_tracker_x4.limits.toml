# ---------------------------------------------------------------------------
# cd_tracker_x4.limits.toml: specification limits of the four-butterfly derivative
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 132000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
corner                      = "SS"
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x28     = 0.4

# ---------------------------------------------------------------------------
# Clocks, functional mode
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core*"
modes          = ["func"]
period_ns      = 0.8888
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

# Four butterflies, the planned array, for which the requirements hold the
# block to 6,000 cycles
[[goal]]
figure = "bench_block_cycles"
max    = 6000

# ---------------------------------------------------------------------------
# Outline, frozen after the first full pass (196.128 x 122.580 um)
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 24042

# ---------------------------------------------------------------------------
# Power at SS on the workload
# ---------------------------------------------------------------------------

# Release 1.2's 54.9 mW less about 4% of the standard-cell power from
# further recovery
[[goal]]
figure = "power_mw"
max    = 54.1
