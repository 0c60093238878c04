# ----------------------------------------------------------------------------
# cd_tracker.mk : the block, two butterflies
# ----------------------------------------------------------------------------

BUTTERFLIES    := 2
DESIGN_JSON    := design.json
DOC_PICTURE    := doc/layout.png
LEVEL_HANDOFF  := yes

# Layout results repeat exactly only at one thread count
TOOL_THREADS   ?= 4
