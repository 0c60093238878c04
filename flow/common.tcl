# ----------------------------------------------------------------------------
# common.tcl : procedures used by every layout stage
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

proc read_libraries {} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach file $::liberty_files {
    read_liberty $file
  }
}

# Wire estimates take the platform's per-layer values; M8 and M9 get the
# extraction rules' resistance because the platform leaves them at zero.
proc read_timing_setup {} {
  read_sdc $::sdc_func
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
}

# Settings that only the router's own commands can make stand in a hook of
# the tool's, so that the stages keep to the common command set
proc source_tool_hook {name} {
  if {![info exists ::env(LAYOUT_TOOL_HOOKS)]} {
    error "LAYOUT_TOOL_HOOKS is not set, so the $name hook cannot be read"
  }
  source [file join $::env(LAYOUT_TOOL_HOOKS) $name.tcl]
}

proc open_stage {name} {
  read_db $::layout_dir/$name.odb
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Order files list one port or one range per line; a range keeps the
# direction in which it is written.
proc read_pin_order {file} {
  set ports {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$base\[$bit\]"
      }
    } elseif {[regexp {^\w+(\[\d+\])?$} $line]} {
      lappend ports $line
    } else {
      error "$file: cannot read line '$line'"
    }
  }
  close $handle
  return $ports
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc connect_supplies {} {
  add_global_connection -net $::power_net -pin_pattern {^VDD$} -power
  add_global_connection -net $::ground_net -pin_pattern {^VSS$} -ground
  global_connect
}

# Banks sit flush with the north edge of the core, on the macro grid.
proc bank_row_y {} {
  set master [[ord::get_db] findMaster $::bank_master]
  set core   [[ord::get_db_block] getCoreArea]
  return [snap_down [expr {[microns [$core yMax]] - [microns [$master getHeight]]}] $::macro_grid_y]
}

# Bank pairs repeat at a whole number of bank periods, and the band is
# centred by a whole number of track periods. Returns the west edge of the
# first pair, the pair pitch, the east bank's offset in its pair, and the
# shift by which the band and the vertical straps leave the core's west end.
proc bank_band {} {
  set master     [[ord::get_db] findMaster $::bank_master]
  set core       [[ord::get_db_block] getCoreArea]
  set bank_width [microns [$master getWidth]]
  set west_base  [snap_up [expr {[microns [$core xMin]] + $::macro_halo}] $::macro_grid_x]
  set band_width [expr {[microns [$core xMax]] - $::macro_halo - $west_base}]
  set pair_pitch [snap_down [expr {($band_width + 2.0 * $::macro_halo) / 4.0}] $::bank_period]
  set east_offset [snap_down [expr {$pair_pitch - $bank_width - 2.0 * $::macro_halo}] $::macro_grid_x]
  set spare      [expr {$band_width - 3.0 * $pair_pitch - $east_offset - $bank_width}]
  set shift      [snap_down [expr {$spare / 2.0}] $::track_period]
  return [list [expr {$west_base + $shift}] $pair_pitch $east_offset $shift]
}
