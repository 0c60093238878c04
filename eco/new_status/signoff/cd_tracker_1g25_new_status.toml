# ----------------------------------------------------------------------------
# cd_tracker_1g25_new_status.toml : sign-off of the NEW_STATUS change of the 1.25 GHz grade
# ----------------------------------------------------------------------------

# Read from the root of the change's project copy, where the design is the
# changed RTL and build/ holds its synthesis, the base's routed DEF and
# GDS, and the changed layout and views.
include = "signoff/cd_tracker_1g25.limits.toml"
design  = "designs/cd_tracker_1g25.json"

# The base's layout in place of the change's shows what the change does:
# the bench of the changed RTL then fails on it
[vars]
layout = "eco"

[files]
synth = "build/cd_tracker_1g25/synth/cd_tracker.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"

# Modes, ports, power, macros, scan and crossings as in the base's own
# configuration, whose other sections hold the base alone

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
# Metal-only change
# ----------------------------------------------------------------------------

# The change rewires spare cells and routes its nets on M1 to M3 with V1
# and V2 (the change's own routing settings). Each rerouted net loses its
# old wires too, which reached up to M5 on this level, so the masks of
# M2 to M5 and V1 to V4 differ from the base. Every other mask stays the
# base's. M1 is left out of the list because the new V1 cuts land on the
# cells' M1 pins, although its drawn shapes stay the base's.
[frozen]
start  = "build/base/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "a metal-only change of the signed-off layout of release 1.4, whose masks of M2 to M5 and V1 to V4 alone are made again"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The changed layout's abstract and timing models under views/ equal those
# that the hand-off writes from the changed database

[[rebuilt]]
committed = "views/cd_tracker_1g25_new_status.lef"
built     = "build/handoff/cd_tracker_1g25_new_status.lef"

[[rebuilt]]
committed = "views/cd_tracker_1g25_new_status_ss.lib"
built     = "build/handoff/cd_tracker_1g25_new_status_ss.lib"

[[rebuilt]]
committed = "views/cd_tracker_1g25_new_status_ff.lib"
built     = "build/handoff/cd_tracker_1g25_new_status_ff.lib"

# ----------------------------------------------------------------------------
# Faults of the change
# ----------------------------------------------------------------------------

# A read of FLAGS that leaves NEW_STATUS set
[[fault]]
name  = "read_keeps_new_status"
patch = "eco/new_status/faults/read_keeps_new_status.patch"
fails = "bench:run/test=protocol"

# A status transfer in the clk_ring cycle of a FLAGS read, lost
[[fault]]
name  = "transfer_lost_at_read"
patch = "eco/new_status/faults/transfer_lost_at_read.patch"
fails = "bench:run/test=protocol"
