# ----------------------------------------------------------------------------
# cd_tracker_1g25.toml : sign-off configuration of the 1.25 GHz grade
# ----------------------------------------------------------------------------

include = "signoff/cd_tracker_1g25.limits.toml"
design  = "designs/cd_tracker_1g25.json"

# The build folder is the grade's own. The timing plan names the block's,
# to time release 1.3's layout with the grade's clock.
[vars]
build = "build/cd_tracker_1g25"

[files]
synth = "$build/synth/cd_tracker.v"
def   = "$build/layout/final.def"
gds   = "$build/layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cd_tracker_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cd_tracker_shift.sdc"]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# Driver and load at every port
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Chain ends in functional mode take the nearest core budgets
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.400]

# The tester drives and samples every port at 100 MHz in shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The activity comes from the grade's own workload run
[power]
workload = "test=workload_1g25"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Scan shift is not searched for crossings, so the entries hold in func alone

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into two-flop reset synchronizers of its own domain"

# The handshake registers go by the top's instances u_config_sync (clk_ring
# to clk_core) and u_status_sync (clk_core to clk_ring)

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.request", "u_config_sync.acknowledge", "u_status_sync.request", "u_status_sync.acknowledge"]
modes  = ["func"]
reason = "request and acknowledge flags of the snapshot and status handshakes, each into a sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.holding", "u_status_sync.holding"]
modes  = ["func"]
reason = "snapshot and status words, held from the request until the acknowledge and loaded on the synchronized request"

# ----------------------------------------------------------------------------
# Pins and outline of the block
# ----------------------------------------------------------------------------

# The grade's synthesized netlist fits the block's core within the floorplan
# window, so it keeps the block's die, rows and pins (design specification,
# section 17.4). The die-area goal stands in the included limits.
[frozen]
start  = "signoff/release_1.1/cd_tracker.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the grade keeps the block's die, rows and pins, so a top takes either grade without a change"

# ----------------------------------------------------------------------------
# ECO room of the base layout
# ----------------------------------------------------------------------------

# Design specification, section 15.5, as for the block. The room stays out
# of the included limits, which an ECO's configuration takes.
[[goal]]
figure = "hold_slack_ns"
min    = 0.005

[[goal]]
figure = "setup_slack_ns"
min    = 0.005

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The abstract and the timing models under views/ equal those that make
# handoff writes from the routed database

[[rebuilt]]
committed = "views/cd_tracker_1g25.lef"
built     = "$build/handoff/cd_tracker_1g25.lef"

[[rebuilt]]
committed = "views/cd_tracker_1g25_ss.lib"
built     = "$build/handoff/cd_tracker_1g25_ss.lib"

[[rebuilt]]
committed = "views/cd_tracker_1g25_ff.lib"
built     = "$build/handoff/cd_tracker_1g25_ff.lib"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# R1, the loop step without its gain 1/L
[[fault]]
name    = "loop_without_gain"
patch   = "tests/faults/loop_without_gain.patch"
command = "make model-checks"
says    = "FAIL  settle L=8"

# R2, tap_req sent before setting_ack
[[fault]]
name  = "request_before_ack"
patch = "tests/faults/request_before_ack.patch"
fails = "bench:run/test=protocol"

# R3, drains between stages push the grade past its own cycle budget
[[fault]]
name  = "drain_between_stages"
patch = "tests/faults/drain_between_stages.patch"
fails = "bench:run/test=workload_1g25"

# R4, the lookup without its first-order interpolation
[[fault]]
name    = "lookup_without_interpolation"
patch   = "tests/faults/lookup_without_interpolation.patch"
command = "make model-checks"
says    = "FAIL  12-bit result error"

# R5, a history entry subtracted before the fill count allows it
[[fault]]
name  = "subtract_before_full"
patch = "tests/faults/subtract_before_full.patch"
fails = "bench:run/test=history"

# R6, the core reset leaves the setting at its reset value
[[fault]]
name  = "setting_not_restored"
patch = "tests/faults/setting_not_restored.patch"
fails = "bench:run/test=resets"

# R7, clock gates not opened by the synchronous reset, in the bench
[[fault]]
name  = "gate_closed_in_reset"
patch = "tests/faults/gate_closed_in_reset.patch"
fails = "bench:run/test=resets"

# R7, clock gates not opened by the synchronous reset, in four states
[[fault]]
name    = "gate_closed_in_reset_xcheck"
patch   = "tests/faults/gate_closed_in_reset.patch"
command = "make xcheck LEVEL=cd_tracker_1g25"
says    = "four-state reset check: FAIL"

# R8, a ring header taken without an idle beat before it
[[fault]]
name  = "header_without_idle"
patch = "tests/faults/header_without_idle.patch"
fails = "bench:run/test=resets"

# S1, tap beats of an earlier request kept after a core reset
[[fault]]
name  = "beats_kept_after_reset"
patch = "tests/faults/beats_kept_after_reset.patch"
fails = "bench:run/test=resets"

# S2, status holding registers that follow their source in a core reset
[[fault]]
name  = "holding_loaded_in_reset"
patch = "tests/faults/holding_loaded_in_reset.patch"
fails = "bench:run/test=resets"

# S3, the setting accumulator without fraction bits
[[fault]]
name    = "setting_without_fraction"
patch   = "tests/faults/setting_without_fraction.patch"
command = "make model-checks"
says    = "FAIL  small error"

# S4, setting_ack not ignored after a core reset
[[fault]]
name  = "ack_not_ignored_after_reset"
patch = "tests/faults/ack_not_ignored_after_reset.patch"
fails = "bench:run/test=resets"

# S4, the table written inside the window after a core reset
[[fault]]
name  = "table_inside_reset_window"
patch = "tests/faults/table_inside_reset_window.patch"
fails = "bench:run/test=resets"
