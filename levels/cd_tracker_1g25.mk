# ----------------------------------------------------------------------------
# cd_tracker_1g25.mk : the block's 1.25 GHz speed grade
# ----------------------------------------------------------------------------

# The block's RTL and size, synthesized and laid out at 800 ps
BUTTERFLIES    := 2
DESIGN_JSON    := designs/cd_tracker_1g25.json
DOC_PICTURE    := doc/layout_1g25.png
HANDOFF_NAME   := cd_tracker_1g25

# Period, margins and the flow's settings of the grade
SDC_FUNC       := constraints/cd_tracker_1g25_func.sdc
CORE_PERIOD_NS := 0.800
LEVEL_SETTINGS := flow/settings_1g25.tcl

# A top takes the grade in the block's slot
HANDOFF_SLOT_LEF := views/cd_tracker.lef

# Layout results repeat exactly only at one thread count
TOOL_THREADS   ?= 8
