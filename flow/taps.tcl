# ----------------------------------------------------------------------------
# taps.tcl : well taps and end caps
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage 3_macros

# The tap cell serves as the end cap too, so every row piece beside a macro
# starts and ends on a tap.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage 4_taps
