# ----------------------------------------------------------------------------
# eco.tcl : repair round on extracted wires of the routed design
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
read_corner_libraries
open_stage 10_route
set ::clock_tree_built 1
read_timing_setup
read_mode_constraints

# ============================================================================
# Timing on extracted wires
# ============================================================================

# Extraction drops the router's patches, which the route after the repair
# puts back.
extract_parasitics -ext_model_file $extraction_rules
write_spef $layout_dir/eco_routed.spef
read_spef $layout_dir/eco_routed.spef
set report $layout_dir/reports/eco_timing.rpt
file delete $report
report_scene_slacks "routed" $report

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement
global_route -end_incremental

set drc_report $layout_dir/reports/eco_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter $route_iterations \
  -verbose 1
if {[file size $drc_report] > 0} {
  save_stage 11_eco_failed
  error "the detailed route left violations, listed in $drc_report"
}
save_stage 11_eco

# ============================================================================
# Results
# ============================================================================

extract_parasitics -ext_model_file $extraction_rules
write_spef $layout_dir/eco_repaired.spef
read_spef $layout_dir/eco_repaired.spef
report_scene_slacks "after repair" $report
report_checks -path_delay max -scenes func_ss -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes func_ff -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes shift_ff -group_path_count 10 -digits 1 >> $report
