# ----------------------------------------------------------------------------
# cd_tracker_1g25.mk : the block's 1.25 GHz speed grade
# ----------------------------------------------------------------------------

# The design description defines CD_TRACKER_FAST_GRADE for every reader of
# the RTL, which sets the grade's pipeline
BUTTERFLIES    := 2
FAST_GRADE     := 1
DESIGN_JSON    := designs/cd_tracker_1g25.json
DOC_PICTURE    := doc/layout_1g25.png
HANDOFF_NAME   := cd_tracker_1g25

# Period, margins and the flow's settings of the grade
SDC_FUNC       := constraints/cd_tracker_1g25_func.sdc
CORE_PERIOD_NS := 0.800
LEVEL_SETTINGS := flow/settings_1g25.tcl

# Layout results repeat exactly only at one thread count
TOOL_THREADS   ?= 8
