# ----------------------------------------------------------------------------
# cd_tracker.mk : the block, two butterflies
# ----------------------------------------------------------------------------

BUTTERFLIES    := 2
DESIGN_JSON    := design.json
DOC_PICTURE    := doc/layout.png
HANDOFF_NAME   := cd_tracker
LEVEL_SETTINGS := flow/settings_block.tcl

# Layout results repeat exactly only at one thread count
TOOL_THREADS   ?= 4
