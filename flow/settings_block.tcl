# ----------------------------------------------------------------------------
# settings_block.tcl : layout settings of the block
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================

# The frozen die (design specification, section 1.1). Sized from today's
# synthesized area at 46%, the die would grow by one row and eight sites.
set fixed_die_size     {174.96 109.35}
