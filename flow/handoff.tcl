# ----------------------------------------------------------------------------
# handoff.tcl : abstract and timing views for the top level
# ----------------------------------------------------------------------------

source flow/common.tcl

set view        $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

set lef_file $handoff_dir/$design_name.lef
set corners  {SS FF}

proc liberty_file {corner} {
  return $::handoff_dir/${::design_name}_[string tolower $corner].lib
}

# ============================================================================
# Abstract
# ============================================================================

if {$view eq "abstract"} {
  read_db $layout_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $lef_file.new

  # Every layer in use is blocked over the whole block, M9 too, where the
  # only shapes are the supply straps, which are also the pins. The M9
  # blockage is taken out so that the top's straps can land on them.
  set handle [open $lef_file.new]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set in_obstruction 0
  set dropping 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set dropping [expr {$layer eq $grid_pin_layer}]
      incr dropped $dropping
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set dropping 0
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  if {$dropped != 1} {
    error "expected one $grid_pin_layer blockage in the abstract, found $dropped"
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  file delete $lef_file.new
  exit
}

# ============================================================================
# Timing model of one corner
# ============================================================================

# One corner a session: with both loaded, the fast model takes the slow
# corner's clock-to-output delays.
if {$view in $corners} {
  if {$view eq "SS"} {
    set corner_libraries $liberty_files
  } else {
    set corner_libraries $fast_liberty_files
  }
  source $platform_dir/liberty_suppressions.tcl
  foreach file $corner_libraries {
    read_liberty $file
  }

  read_db $layout_dir/final.odb
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  read_spef $layout_dir/final.spef

  write_timing_model -library_name ${design_name}_[string tolower $view] -cell_name $design_name \
    [liberty_file $view]
  exit
}

# ============================================================================
# Model figures of one corner
# ============================================================================

# The model is instantiated alone in a wrapper, with sharp clock edges at its
# pins and the constraints' output load. Every port is timed at zero delay
# against both clocks, so that each output's arrival is its clock-to-output
# delay and each input shows the setup and hold that the model asks for.
if {[regexp {^report_(SS|FF)$} $view -> corner]} {
  set output_load_ff 4
  set report_dir $handoff_dir/reports
  file mkdir $report_dir
  read_lef $tech_lef
  read_lef $lef_file
  read_liberty [liberty_file $corner]

  set handle [open $handoff_dir/$design_name.v]
  set netlist [read $handle]
  close $handle
  set declarations [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $netlist]
  set names {}
  set lines {}
  set connections {}
  foreach {match direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $report_dir/wrapper_[string tolower $corner].v
  set handle [open $wrapper w]
  puts $handle "module wrapper ([join $names ", "]);"
  puts $handle [join $lines "\n"]
  puts $handle "  $design_name u_block ([join $connections ", "]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design wrapper

  set clock_ports {clk_core clk_ring}
  create_clock -name clk_core -period 1000 [get_ports clk_core]
  create_clock -name clk_ring -period 10000 [get_ports clk_ring]
  set_clock_groups -asynchronous -group clk_core -group clk_ring
  set_propagated_clock [all_clocks]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $clock_ports} {
      lappend data_inputs $port
    }
  }
  foreach clock $clock_ports {
    set_input_delay  0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
  set_load $output_load_ff [all_outputs]

  set report $report_dir/model_[string tolower $corner].txt
  set handle [open $report w]
  puts $handle "Model $design_name at $corner, ports at zero delay, $output_load_ff fF on each output"
  close $handle
  foreach port {setting_valid setting_value[19] tap_req tap_ready coef_valid coef_data[0] ring_out_valid scan_out[0]} {
    report_checks -path_delay min_max -to [get_ports $port] -digits 1 >> $report
  }
  foreach port {setting_ack tap_valid tap_last tap_data[0] ring_in_valid scan_in[0] scan_in[11] rst_core_n} {
    report_checks -path_delay min_max -from [get_ports $port] -digits 1 >> $report
  }
  report_checks -path_delay max -to [all_outputs] -format end -group_path_count 1000 -digits 1 >> $report
  exit
}

# ============================================================================
# Port slacks, model and flat
# ============================================================================

# Both sessions read the same constraints, with the port budgets counted from
# the clock edge at the block's pins, as a top sees them. The flat session
# times the routed netlist with its parasitics, and the model session the
# timing model alone. A model that serves the top gives each port the slack of
# the flat block.
proc write_port_slacks {file} {
  set ::clock_tree_built 0
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  set handle [open $file w]
  puts $handle "# port setup_slack_ps hold_slack_ps"
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {$name in {clk_core clk_ring}} {
      continue
    }
    puts $handle "$name [get_property $port slack_max] [get_property $port slack_min]"
  }
  close $handle
}

if {[regexp {^ports_(model|flat)_(SS|FF)$} $view -> side corner]} {
  file mkdir $handoff_dir/reports
  if {$corner eq "SS"} {
    set corner_libraries $liberty_files
  } else {
    set corner_libraries $fast_liberty_files
  }
  source $platform_dir/liberty_suppressions.tcl
  foreach file $corner_libraries {
    read_liberty $file
  }

  if {$side eq "flat"} {
    read_db $layout_dir/final.odb
    read_spef $layout_dir/final.spef
  } else {
    read_lef $tech_lef
    read_lef $lef_file
    read_liberty [liberty_file $corner]
    read_verilog $handoff_dir/reports/wrapper_[string tolower $corner].v
    link_design wrapper
  }
  write_port_slacks $handoff_dir/reports/ports_${side}_[string tolower $corner].txt
  exit
}

if {$view ne "check"} {
  error "HANDOFF_VIEW is abstract, SS, FF, report_SS, report_FF, ports_model_SS, ports_flat_SS,\
         ports_model_FF, ports_flat_FF or check, not '$view'"
}

# ============================================================================
# Read-back check
# ============================================================================

# The views are read back as the top will read them, and held to the
# routed database's die, the pin order files and each other.
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

set signal_ports [lsort [concat [read_pin_order $south_pin_file] [read_pin_order $west_pin_file]]]

set handle [open $layout_dir/final.def]
set header [read $handle 4096]
close $handle
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_units]
    || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x0 y0 x1 y1]} {
  error "cannot read the die area of $layout_dir/final.def"
}
set die_width  [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]

# Abstract
read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  error "$lef_file has no macro $design_name"
}
set width  [microns [$master getWidth]]
set height [microns [$master getHeight]]
if {abs($width - $die_width) > 1e-6 || abs($height - $die_height) > 1e-6} {
  fail "abstract is $width x $height um, the die $die_width x $die_height um"
}

set lef_signals {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $grid_pin_layer} {
          fail "supply pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
  } else {
    lappend lef_signals [$mterm getName]
  }
}
if {[lsort $lef_signals] ne $signal_ports} {
  fail "abstract has [llength $lef_signals] signal pins, the pin order files [llength $signal_ports]"
}
if {[lsort $lef_supplies] ne [lsort [list $power_net $ground_net]]} {
  fail "abstract supply pins are '$lef_supplies'"
}
puts [format "abstract: %.3f x %.3f um, %d signal pins, supplies %s on %s" \
        $width $height [llength $lef_signals] [join [lsort $lef_supplies] ,] $grid_pin_layer]

# Timing models
set clock_ports {clk_core clk_ring}
foreach corner $corners {
  set library_name ${design_name}_[string tolower $corner]
  read_liberty [liberty_file $corner]
  set cell [get_lib_cells -quiet $library_name/$design_name]
  if {$cell eq ""} {
    fail "[liberty_file $corner] has no cell $design_name"
    continue
  }
  set bits {}
  set clocks {}
  foreach port [get_lib_pins $library_name/$design_name/*] {
    if {[$port is_bus]} {
      continue
    }
    lappend bits [get_name $port]
    if {[get_property $port is_clock]} {
      lappend clocks [get_name $port]
    }
  }
  if {[lsort $bits] ne $signal_ports} {
    fail "$library_name has [llength $bits] pins, the pin order files [llength $signal_ports]"
  }
  if {[lsort $clocks] ne $clock_ports} {
    fail "$library_name has clock pins '$clocks', not '$clock_ports'"
  }

  # The core clock's minimum period tells the corners apart
  set handle [open [liberty_file $corner]]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"clk_core\")" $text]
  if {$start < 0 || ![regexp -start $start {minimum_period;\s*rise_constraint\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} \
                        $text -> period($corner)]} {
    fail "$library_name has no minimum period on clk_core"
    set period($corner) 0
  }
  puts [format "%s: %d pins, clocks %s, minimum period %.1f ps" $library_name [llength $bits] \
          [join $clocks ,] $period($corner)]
}
if {[info exists period(SS)] && [info exists period(FF)] && !($period(SS) > $period(FF))} {
  fail "the SS model is no slower than the FF model ($period(SS) against $period(FF) ps)"
}

if {[llength $failures] > 0} {
  error "hand-off views: [llength $failures] check(s) failed"
}
puts "hand-off views: all checks passed"
