# ----------------------------------------------------------------------------
# pins.tcl : south and west pins in their frozen order
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage 1_floorplan

# Pins move onto the nearest track of their layer, which needs no report.
suppress_message PPL 70

set block [ord::get_db_block]
set die   [$block getDieArea]

# ============================================================================
# Order files
# ============================================================================

# The south order follows the bulk filter's pins. Lane pairs of the tap sit
# beside the coefficient lane that they feed, the row address and valid of
# the coefficient write lie between lanes 1 and 2 where they reach all four
# lanes alike, and the setting port is westmost, beside the loop filter.
set south_ports [read_pin_order $south_pin_file]
set west_ports  [read_pin_order $west_pin_file]

set listed [concat $south_ports $west_ports]
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  error "a port is listed twice in the pin order files"
}
set design_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend design_ports [$bterm getName]
  }
}
foreach port $listed {
  if {$port ni $design_ports} {
    error "pin order lists $port, which the netlist lacks"
  }
}
foreach port $design_ports {
  if {$port ni $listed} {
    error "port $port is in no pin order file"
  }
}

# ============================================================================
# South edge
# ============================================================================

set first [expr {[microns [$die xMin]] + $pin_corner_space}]
set last  [expr {[microns [$die xMax]] - $pin_corner_space}]
set step  [expr {($last - $first) / ([llength $south_ports] - 1)}]
set index 0
foreach port $south_ports {
  set layer [lindex $south_pin_layers [expr {$index % [llength $south_pin_layers]}]]
  place_pin -pin_name $port -layer $layer -force_to_die_boundary \
    -location [list [expr {$first + $index * $step}] [microns [$die yMin]]]
  incr index
}

# ============================================================================
# West edge
# ============================================================================

# West pins stay south of the bank band, whose macros leave no room for
# wires from the edge.
set first [expr {[microns [$die yMin]] + $pin_corner_space}]
set last  [expr {[bank_row_y] - $macro_halo - $pin_corner_space}]
set step  [expr {($last - $first) / ([llength $west_ports] - 1)}]
set index 0
foreach port $west_ports {
  set layer [lindex $west_pin_layers [expr {$index % [llength $west_pin_layers]}]]
  place_pin -pin_name $port -layer $layer -force_to_die_boundary \
    -location [list [microns [$die xMin]] [expr {$first + $index * $step}]]
  incr index
}

save_stage 2_pins
