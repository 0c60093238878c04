# ----------------------------------------------------------------------------
# global_place.tcl : timing- and routability-driven global placement
# ----------------------------------------------------------------------------

source flow/common.tcl
read_libraries
open_stage 6_scan
read_timing_setup

global_placement -timing_driven -routability_driven -density $place_density

save_stage 7_global
