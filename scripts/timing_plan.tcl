# ----------------------------------------------------------------------------
# timing_plan.tcl : endpoint slacks and recovery at another period
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
source flow/power_recovery.tcl

set plan_dir $::env(PLAN_DIR)
set plan_input $::env(PLAN_INPUT)
file mkdir $plan_dir

# ============================================================================
# Design
# ============================================================================

# A synthesized netlist is timed with ideal clocks and no wires, a placed
# database with ideal clocks and wires estimated from placement, and a
# routed database with its tree and its extracted parasitics
read_corner_libraries
if {$plan_input eq "netlist"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $::env(PLAN_NETLIST)
  link_design $design_name
} elseif {$plan_input eq "placed"} {
  read_db $::env(PLAN_DATABASE)
} elseif {$plan_input eq "routed"} {
  read_db $::env(PLAN_DATABASE)
  set ::clock_tree_built 1
} else {
  error "PLAN_INPUT must be netlist, placed or routed, not $plan_input"
}
# A netlist has no tracks for the routing layers that the usual setup sets
if {$plan_input eq "netlist"} {
  read_sdc $sdc_func
} else {
  read_timing_setup
}
read_mode_constraints
if {$plan_input eq "placed"} {
  estimate_parasitics -placement
} elseif {$plan_input eq "routed"} {
  read_spef $::env(PLAN_SPEF)
}

# ============================================================================
# Endpoint slacks
# ============================================================================

# One row a setup endpoint at SS, in the sign-off's slack table layout, so
# that the margins report reads either
proc write_slacks {path} {
  set paths [find_timing_paths -path_delay max -scenes func_ss -group_path_count 1000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  set handle [open $path w]
  set count 0
  foreach path_end $paths {
    set slack [get_property $path_end slack]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    puts $handle [join [list slack max func/SS/setup - [format %.4f [expr {$slack / 1000.0}]] \
                          $endpoint $startpoint] "\t"]
    incr count
  }
  close $handle
  if {$count == 0} {
    error "no timed setup endpoint was found"
  }
  puts "timing plan: $count setup endpoints written to $path"
}

write_slacks $plan_dir/setup_before.tsv
puts [format "timing plan: worst setup %.1f ps, total %.1f ps" \
        [sta::worst_slack -max -scene func_ss] [sta::total_negative_slack -max -scene func_ss]]

# ============================================================================
# Power recovery at this period
# ============================================================================

# The routed database is recovered with the flow's own step and margins, to
# measure what the step still takes at this period. Nothing is saved.
if {$plan_input eq "routed"} {
  report_power -scene func_ss > $plan_dir/power_before.rpt
  recover_power $recovery_setup_margin $hold_margin
  report_power -scene func_ss > $plan_dir/power_after.rpt
  write_slacks $plan_dir/setup_after.tsv
  puts [format "timing plan: after recovery, worst setup %.1f ps" [sta::worst_slack -max -scene func_ss]]
}
