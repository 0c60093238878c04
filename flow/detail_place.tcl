# ----------------------------------------------------------------------------
# detail_place.tcl : scan stitching, legalization and placed timing
# ----------------------------------------------------------------------------

source flow/common.tcl
read_libraries
open_stage 7_spares
read_timing_setup

source flow/scan_stitch.tcl

# ============================================================================
# Repair and legalization
# ============================================================================

# The partial blockages over the bank channels served global placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Scan enable is constant in every mode, and the repair leaves the nets of
# constant ports alone. The case is lifted while it runs, so that scan enable
# gets a buffer tree wherever placement has not built one.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
check_placement

# Spare islands keep their legal places through every later step
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ============================================================================
# Supplies
# ============================================================================

connect_supplies

set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    set net  [$iterm getNet]
    if {($type eq "POWER" && ($net eq "NULL" || [$net getName] ne $power_net)) ||
        ($type eq "GROUND" && ($net eq "NULL" || [$net getName] ne $ground_net))} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  error "[llength $open_supplies] supply pins are off their net, such as [lrange $open_supplies 0 4]"
}
check_power_grid -net $power_net
check_power_grid -net $ground_net

# ============================================================================
# Timing at SS, func mode
# ============================================================================

estimate_parasitics -placement
set report $layout_dir/reports/placed_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1

# ============================================================================
# Results
# ============================================================================

write_db $layout_dir/placed.odb
write_def $layout_dir/placed.def
write_verilog $layout_dir/placed.v
