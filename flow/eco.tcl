# ----------------------------------------------------------------------------
# eco.tcl : repair round on extracted wires of the routed design
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
source flow/power_recovery.tcl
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

global_route -start_incremental

# ============================================================================
# Clock balance
# ============================================================================

# The tree builder balances gated and free branches only coarsely, and can
# leave some registers over 40 ps ahead of the latest ones at SS. A branch
# of the tree whose registers are all early enough gets one buffer in front
# of it, which delays them together, so that the paths inside a unit keep
# their margin. The repair below then mends the hold paths that this moves.
set block [ord::get_db_block]

# Instance that drives the clock input of a tree cell or register, or NULL
# at the port
proc clock_parent {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  error "the clock tree cell [$inst getName] has no clock input"
}

foreach clock [all_clocks] {
  set name [get_name $clock]

  # Latest and earliest register below each tree cell; a macro below it
  # keeps the cell from being delayed as a whole.
  set latencies {}
  set low [dict create]
  set high [dict create]
  set children [dict create]
  set sinks [dict create]
  set roots {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set macro [[[$iterm getInst] getMaster] isBlock]
    set latency [rise_latency $pin $name func_ss]
    if {!$macro} {
      lappend latencies $latency
    }
    set child [$iterm getInst]
    set parent [clock_parent $iterm]
    while {$parent ne "NULL"} {
      set key [$parent getName]
      dict lappend children $key [$child getName]
      if {!$macro} {
        dict lappend sinks $key $pin
      }
      if {$macro} {
        dict set high $key 1e9
      } elseif {![dict exists $low $key]} {
        dict set low $key $latency
        dict set high $key $latency
      } else {
        dict set low $key [expr {min([dict get $low $key], $latency)}]
        dict set high $key [expr {max([dict get $high $key], $latency)}]
      }
      set child $parent
      set parent [clock_parent [clock_input $parent]]
    }
    lappend roots [$child getName]
  }
  if {[llength $latencies] == 0} {
    continue
  }
  set latest [tcl::mathfunc::max {*}$latencies]
  set earliest [tcl::mathfunc::min {*}$latencies]

  # From the root down, the first cell whose registers are early gets a
  # buffer in front of it. What the buffer adds depends on the load it
  # drives, twice the nominal delay in front of a quarter of the tree, so
  # the branch is timed again once it stands. A branch that would then end
  # after the latest register gets its buffer back out, and its children
  # are tried instead.
  set delayed {}
  set queue [lsort -unique $roots]
  while {[llength $queue] > 0} {
    set key [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![dict exists $low $key] || [dict get $low $key] >= $latest - $clock_skew_aim} {
      continue
    }
    if {$key ni $roots && [dict get $high $key] + $clock_delay_ps < $latest} {
      set input [clock_input [$block findInst $key]]
      set old_net [$input getNet]
      set pattern [string map {[ \\[ ] \\]} $key]/[[$input getMTerm] getName]
      set load [get_pins $pattern]
      if {[llength $load] != 1} {
        error "no single pin matches $pattern"
      }
      set number [expr {[llength $delayed] + 1}]
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins $load \
        -buffer_name ${name}_delay_$number -net_name ${name}_delay_net_$number
      [$input getNet] setSigType CLOCK
      set delayed_high 0.0
      foreach pin [dict get $sinks $key] {
        set delayed_high [expr {max($delayed_high, [rise_latency $pin $name func_ss])}]
      }
      if {$delayed_high <= $latest} {
        lappend delayed $key
        puts [format "%s: delayed the branch of %s (%.1f to %.1f ps, now ends at %.1f ps)" $name $key \
                [dict get $low $key] [dict get $high $key] $delayed_high]
        continue
      }
      set buffer_net [$input getNet]
      set buffer [[$buffer_net getFirstOutput] getInst]
      $input disconnect
      $input connect $old_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      puts [format "%s: the branch of %s would end at %.1f ps, after %.1f ps, and is left as it was" $name $key \
              $delayed_high $latest]
    }
    if {[dict exists $children $key]} {
      lappend queue {*}[lsort -unique [dict get $children $key]]
    }
  }

  puts [format "%s: registers %.1f to %.1f ps at SS, %d branches delayed by a %s" \
          $name $earliest $latest [llength $delayed] $clock_delay_buffer]
}

# ============================================================================
# Repair
# ============================================================================

source_tool_hook repair
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap

# Power recovery
recover_power $eco_recovery_setup_margin $eco_hold_margin
repair_design
repair_timing -setup -setup_margin $eco_recovery_setup_margin -skip_pin_swap

repair_timing -hold -hold_margin $eco_hold_margin

# Scan enable is constant in both modes, so the repairs above pass its tree
# by, but the sign-off bounds its slew on the routed wires. The placement
# stage built the tree on placement estimates, so it is repaired again here
# with the case lifted.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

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
