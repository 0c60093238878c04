# ----------------------------------------------------------------------------
# finish.tcl : fill, final views and routed timing
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
read_corner_libraries
open_stage 11_eco
set ::clock_tree_built 1
read_timing_setup
read_mode_constraints

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement $filler_masters
connect_supplies
check_placement

# ============================================================================
# Final views
# ============================================================================

# Extraction drops the router's patches, so every view is written first.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $filler_masters $layout_dir/final.v

# ============================================================================
# Routed timing
# ============================================================================

extract_parasitics -ext_model_file $extraction_rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef

set report $layout_dir/reports/final_timing.rpt
file delete $report
report_scene_slacks routed $report
report_checks -path_delay max -scenes func_ss -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes func_ff -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes shift_ff -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
report_design_area >> $report
