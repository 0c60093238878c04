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

# The activity comes from the grade's workload run
[power]
workload = "test=workload"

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

