# ----------------------------------------------------------------------------
# cd_tracker_x4.mk : the derivative, four butterflies
# ----------------------------------------------------------------------------

# The design description defines CD_TRACKER_BUTTERFLIES for every reader
# of the RTL, and synthesis also takes the parameter
BUTTERFLIES    := 4
DESIGN_JSON    := designs/cd_tracker_x4.json
DOC_PICTURE    := doc/layout_x4.png

# Hand-off files carry the level's name, while the cell inside them stays
# cd_tracker
HANDOFF_NAME   := cd_tracker_x4

# Layout results repeat exactly only at one thread count
TOOL_THREADS   ?= 8
