# ----------------------------------------------------------------------------
# route.tcl : routing layers of the NEW_STATUS change
# ----------------------------------------------------------------------------

# M1 reaches the cell pins, M2 runs east to west and M3 north to south. The
# three close every level's list without a violation.
set signal_layers M2-M3
set eco_top_layer M3
