# ----------------------------------------------------------------------------
# cd_tracker_new_status.toml : sign-off of the NEW_STATUS change of the block
# ----------------------------------------------------------------------------

# Read from the root of the change's project copy, where the design is the
# changed RTL and build/ holds its synthesis, the base's routed DEF and
# GDS, and the changed layout and views.
include = ["signoff/cd_tracker.limits.toml", "signoff/cd_tracker_common.toml"]
design  = "design.json"

# The base's layout in place of the change's shows what the change does:
# the bench of the changed RTL then fails on it
[vars]
layout = "eco"

[files]
synth = "build/cd_tracker/synth/cd_tracker.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# The change rewires spare cells and routes its nets on M1 to M3 with V1
# and V2 (the change's own routing settings). Each rerouted net loses its
# old wires too, which reached up to M6 on this level, so the masks of
# M2 to M6 and V1 to V5 differ from the base. Every other mask stays the
# base's. M1 is left out of the list because the new V1 cuts land on the
# cells' M1 pins, although its drawn shapes stay the base's.
[frozen]
start  = "build/base/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "a metal-only change of the signed-off layout of release 1.4, whose masks of M2 to M6 and V1 to V5 alone are made again"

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
committed = "views/cd_tracker_new_status.lef"
built     = "build/handoff/cd_tracker_new_status.lef"

[[rebuilt]]
committed = "views/cd_tracker_new_status_ss.lib"
built     = "build/handoff/cd_tracker_new_status_ss.lib"

[[rebuilt]]
committed = "views/cd_tracker_new_status_ff.lib"
built     = "build/handoff/cd_tracker_new_status_ff.lib"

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
