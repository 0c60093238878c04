# ----------------------------------------------------------------------------
# cd_tracker.toml : sign-off configuration of the block
# ----------------------------------------------------------------------------

include = ["signoff/cd_tracker.limits.toml", "signoff/cd_tracker_common.toml"]
design  = "design.json"

[files]
synth = "build/cd_tracker/synth/cd_tracker.v"
def   = "build/cd_tracker/layout/final.def"
gds   = "build/cd_tracker/layout/final.gds"

# ----------------------------------------------------------------------------
# Pins and outline of release 1.1
# ----------------------------------------------------------------------------

# The start holds the die, rows, tracks and pins of release 1.1's routed
# DEF, written by scripts/outline_def.py. The drill's configuration takes
# the same modes, ports and crossings from the common file.
[frozen]
start  = "signoff/release_1.1/cd_tracker.def"
keep   = ["pins", "pin_order", "outline"]
reason = "a top placed against release 1.1 takes this level without a change of pins or outline"

# ----------------------------------------------------------------------------
# ECO room of the base layout
# ----------------------------------------------------------------------------

# Design specification, section 15.5. A metal-only change moves hold and
# setup on paths it does not touch by a few picoseconds, so the base keeps
# 5 ps of each. The room stays out of the included limits and the common
# file, which an ECO's configuration takes, so that an ECO is held to the
# specification's targets alone.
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
committed = "views/cd_tracker.lef"
built     = "build/cd_tracker/handoff/cd_tracker.lef"

[[rebuilt]]
committed = "views/cd_tracker_ss.lib"
built     = "build/cd_tracker/handoff/cd_tracker_ss.lib"

[[rebuilt]]
committed = "views/cd_tracker_ff.lib"
built     = "build/cd_tracker/handoff/cd_tracker_ff.lib"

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

# R3, drains between stages push the block past its cycle budget
[[fault]]
name  = "drain_between_stages"
patch = "tests/faults/drain_between_stages.patch"
fails = "bench:run/test=workload"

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
command = "make xcheck"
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
