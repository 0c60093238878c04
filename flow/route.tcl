# ----------------------------------------------------------------------------
# route.tcl : global route, repair on its wires, detailed route
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
read_corner_libraries
open_stage 8_cts
set ::clock_tree_built 1
read_timing_setup
read_mode_constraints

foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Global route
# ============================================================================

# A route over the real track capacity stops the stage here. Edges over
# the adjusted capacity that still have free tracks pass, and the
# congestion report lists them.
global_route -congestion_report_file $layout_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
set report $layout_dir/reports/global_route_timing.rpt
file delete $report
report_scene_slacks "global route" $report

global_route -start_incremental
source_tool_hook repair
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_scene_slacks "repaired route" $report
report_wire_length -summary -global_route >> $report
report_checks -path_delay max -scenes func_ss -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes func_ff -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes shift_ff -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Detailed routing costs most of the run, so a global route that misses
# setup by more than the floor stops here.
set setup_slack [sta::worst_slack -max]
puts "global route setup slack [format %.1f $setup_slack] ps"
if {$setup_slack < $global_route_slack_floor} {
  save_stage 9_global_route_failed
  error "setup slack of [format %.1f $setup_slack] ps at global route is under $global_route_slack_floor ps"
}

# The kit's technology LEF states no antenna rules and the kit has no
# diode cell, so the check finds nothing and a repair could only bridge.
repair_antennas -jumper_only
check_antennas -report_file $layout_dir/reports/antenna_global.rpt
save_stage 9_global_route

# ============================================================================
# Detailed route
# ============================================================================

# A route that does not converge within its passes ends with violations
# left. It stops the stage, and its database is kept apart for a look.
set drc_report $layout_dir/reports/route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter $route_iterations \
  -verbose 1
set antenna_count [check_antennas -report_file $layout_dir/reports/antenna.rpt]
if {[file size $drc_report] > 0 || $antenna_count > 0} {
  save_stage 10_route_failed
  error "the detailed route left violations ($drc_report) or $antenna_count antenna faults"
}

save_stage 10_route
