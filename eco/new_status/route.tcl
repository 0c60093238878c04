# ----------------------------------------------------------------------------
# route.tcl : routing layers of the NEW_STATUS change
# ----------------------------------------------------------------------------

# M1 reaches the cell pins, M2 runs east-west and M3 north-south. The clock
# trunks run on M4 to M7, so the change stays clear of their spacing.
set signal_layers M2-M3
set eco_top_layer M3
