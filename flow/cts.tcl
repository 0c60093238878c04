# ----------------------------------------------------------------------------
# cts.tcl : clock trees, timing repair and legalization
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
source flow/power_recovery.tcl
read_corner_libraries
open_stage placed
read_timing_setup

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port meets a buffer first, so that the logic behind it
# sees the same drive and load whatever the neighbour. Scan enable is held
# by case analysis, which buffer_ports passes over, so it gets its buffer
# by hand.
buffer_ports -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net [[[$block findBTerm $scan_enable_port] getNet] getName] \
  -buffer_name ${scan_enable_port}_buffer -net_name ${scan_enable_port}_buffered

# ============================================================================
# Macro clock pins
# ============================================================================

# Each macro clock pin hangs alone on the output of an x1 clock gate, which
# gives it an edge of 150 ps at FF and over 600 ps at SS where one gate
# serves both history macros. These gates are sized up by hand, since the
# repair never picks clock gates.
set gate_master [$db findMaster $macro_clock_gate]
set macro_clocks {}
foreach master [list $bank_master $history_master] {
  foreach inst [instances_of $master] {
    foreach pin $macro_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend macro_clocks $iterm [$iterm getNet]
    }
  }
}
set resized {}
foreach {iterm net} $macro_clocks {
  foreach driver [$net getITerms] {
    set gate [$driver getInst]
    if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]
        && [lsearch -exact $resized $gate] < 0} {
      $gate swapMaster $gate_master
      lappend resized $gate
    }
  }
}
puts "sized [llength $resized] macro clock gates to $macro_clock_gate"

# The tree builder would give the macros a tree of their own, clocked well
# apart from the registers. Their clock pins come off their nets while the
# trees are built and go back onto the same nets after.
foreach {iterm net} $macro_clocks {
  $iterm disconnect
}

# ============================================================================
# Trees
# ============================================================================

# The slew aim holds for this session alone: the constraints are read
# again once the tree stands.
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition -clock_path $clock_max_slew [all_clocks]
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster_size \
  -apply_ndr none

foreach {iterm net} $macro_clocks {
  $iterm connect $net
}

# Spare flops now have their leaves and are kept from the repairs
foreach inst [$block getInsts] {
  if {[string match spare_*_sdff_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Behind a leaf, the gate's own delay adds to the macros' hold time of
# 50 ps, which took about five hold buffers at each of their 650 inputs.
# The macro gates move up to the net of a fixed tree level below the port,
# so that the macros are clocked with the registers or a little ahead,
# which their write and read paths, a whole cycle each, allow.
set tree_masters [concat $clock_buffers $clock_root_buffer]
foreach gate $resized {
  set clock_pin [$gate findITerm CLK]
  set nets [list [$clock_pin getNet]]
  while 1 {
    set driver NULL
    foreach iterm [[lindex $nets 0] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ni $tree_masters} {
      break
    }
    set nets [linsert $nets 0 [[$driver findITerm A] getNet]]
  }
  set net [lindex $nets [expr {min($macro_clock_depth, [llength $nets] - 1)}]]
  $clock_pin disconnect
  $clock_pin connect $net
}

# ============================================================================
# Trunk rule
# ============================================================================

# Every clock net that drives only tree buffers is a trunk. Wires of twice
# the least width break the kit's rule against even multiples of it (M4.W.3
# to M7.W.3) and its width tables, so the rule doubles the spacing alone.
create_ndr -name $clock_trunk_rule -spacing *2 -width *1
set trunk_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
      if {[[[$iterm getInst] getMaster] getName] ni $tree_masters} {
        set leaf 1
      }
    }
  }
  if {$loads > 0 && !$leaf} {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    incr trunk_count
  }
}
puts "gave $trunk_count trunk nets the rule $clock_trunk_rule"

# ============================================================================
# Repair
# ============================================================================

# Port budgets count from the mean arrival at the registers, which is known
# only now that the tree stands.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

# Pins keep their order and cones their logic, so that the routed netlist
# stays as easy to prove equal to the synthesized one.
source_tool_hook repair
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Power recovery
recover_power $recovery_setup_margin $hold_margin
repair_design
repair_timing -setup -setup_margin $recovery_setup_margin -skip_pin_swap

repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set report $layout_dir/reports/cts_timing.rpt
file delete $report
report_scene_slacks "clock tree" $report
report_clock_latency >> $report
report_checks -path_delay max -scenes func_ss -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes func_ff -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes shift_ff -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 8_cts
