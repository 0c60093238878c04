# ----------------------------------------------------------------------------
# settings_cd_tracker_x4.tcl : layout settings of the four-butterfly derivative
# ----------------------------------------------------------------------------

# ============================================================================
# Power grid
# ============================================================================

# The four butterflies and eight cost lanes stand between the south band
# and the banks, from a quarter to about two thirds of the core height.
# There each M6 strap gets a neighbour 1.35 um north of it, which halves the
# length of M5 strap between the M6 straps under the doubled logic. The
# vertical layers stay as in the block, because their offset to the bank
# pin edges decides whether the banks' pins can be reached.
#                      layer  width  pitch  offset
set grid_centre_straps {
                       M6     0.288   5.40   1.863
}
set grid_centre_span   {0.25 0.68}
