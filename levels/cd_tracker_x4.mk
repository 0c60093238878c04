# ----------------------------------------------------------------------------
# cd_tracker_x4.mk : the derivative, four butterflies
# ----------------------------------------------------------------------------

# The design description defines CD_TRACKER_BUTTERFLIES for every reader
# of the RTL, and synthesis also takes the parameter
BUTTERFLIES    := 4
DESIGN_JSON    := designs/cd_tracker_x4.json
DOC_PICTURE    := doc/layout_x4.png

# Views of the first pass are not written yet
LEVEL_HANDOFF  := no

# Layout results repeat exactly only at one thread count
TOOL_THREADS   ?= 8
