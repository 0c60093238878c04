# ----------------------------------------------------------------------------
# spares.tcl : islands of spare cells for metal-only changes
# ----------------------------------------------------------------------------

source flow/common.tcl
read_libraries
open_stage 7_global

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Units of the placed logic
# ============================================================================

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_([a-z_]+)} $name -> unit]} {
    return $unit
  }
  if {[regexp {^g_(butterfly|cost|bank)\[} $name -> group]} {
    return [dict get {butterfly butterfly cost cost_lane bank bank_registers} $group]
  }
  return {}
}

set core       [$block getCoreArea]
set x_low      [microns [$core xMin]]
set y_low      [microns [$core yMin]]
set x_high     [microns [$core xMax]]
set y_high     [microns [$core yMax]]
set band_high  [bank_row_y]
set band_low   [expr {$band_high - $macro_halo - $spare_bank_clearance}]
set columns    [expr {max(1, round(($x_high - $x_low) / $spare_grid_pitch))}]
set rows       [expr {max(1, round(($y_high - $y_low) / $spare_grid_pitch))}]
set bin_width  [expr {($x_high - $x_low) / $columns}]
set bin_height [expr {($y_high - $y_low) / $rows}]

set bins  [dict create]
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [microns [expr {$x + [$master getWidth] / 2}]]
  set y [microns [expr {$y + [$master getHeight] / 2}]]
  dict lappend units $unit $unit $x $y
  set key [list [expr {min($columns - 1, int(($x - $x_low) / $bin_width))}] \
                [expr {min($rows - 1, int(($y - $y_low) / $bin_height))}]]
  dict lappend bins $key $unit $x $y
}

# An island goes to the cell nearest the centre of its group, outside the
# band under the banks, so that it lands where logic already stands
proc island_site {members} {
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach {unit x y} $members {
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr count
  }
  set x_centre [expr {$x_sum / $count}]
  set y_centre [expr {$y_sum / $count}]
  set best {}
  set best_distance 1e9
  foreach {unit x y} $members {
    if {$y >= $::band_low && $y <= $::band_high} {
      continue
    }
    set distance [expr {abs($x - $x_centre) + abs($y - $y_centre)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $x $y]
    }
  }
  return $best
}

# ============================================================================
# Island sites
# ============================================================================

# A bin's island takes the name of the unit that holds most of its cells
set islands {}
foreach key [lsort -dictionary [dict keys $bins]] {
  set members [dict get $bins $key]
  if {[llength $members] / 3 < $spare_bin_min_cells} {
    continue
  }
  set tally [dict create]
  foreach {unit x y} $members {
    dict incr tally $unit
  }
  set site [island_site $members]
  if {$site ne ""} {
    set owner [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
    lappend islands [list $owner {*}$site]
  }
}

foreach unit $spare_focus_units {
  if {![dict exists $units $unit]} {
    error "no placed cell belongs to the unit $unit"
  }
  lappend islands [list $unit {*}[island_site [dict get $units $unit]]]
}

# ============================================================================
# Cells and ties
# ============================================================================

# Every input is tied low by the island's own tie cell, and the outputs stay
# open. Flops hang on the root net of their domain, so that the tree builder
# gives them an ungated leaf. Gates and ties are kept from the repairs; the
# flops stay free until their tree stands, since the tree builder does not
# take a kept flop.
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set clock_nets [dict create]
foreach port {clk_core clk_ring} {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "port $port drives no net"
  }
  dict set clock_nets $port $net
}

set numbers [dict create]
set spare_count 0
foreach island $islands {
  lassign $island unit x y
  dict incr numbers $unit
  set prefix spare_${unit}_[expr {[dict get $numbers $unit] - 1}]
  set clock [expr {$unit in $spare_ring_units ? "clk_ring" : "clk_core"}]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tielo_0]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net

  set cells {}
  foreach {kind master_name count} $spare_island_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for spare kind $kind"
    }
    for {set index 0} {$index < $count} {incr index} {
      set name ${prefix}_${kind}_$index
      if {$kind eq "tielo" && $index == 0} {
        set inst $tie
      } else {
        set inst [odb::dbInst_create $block $master $name]
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect [dict get $clock_nets $clock]
        } else {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  # Three rows about the island's centre, made legal with the rest of the
  # logic and held from then on
  set per_row [expr {int(ceil([llength $cells] / 3.0))}]
  set position 0
  foreach inst $cells {
    set row [expr {$position / $per_row}]
    if {$position % $per_row == 0} {
      set cursor [expr {$x - 3.0}]
    }
    set cell_x [snap_down $cursor $site_width]
    set cell_y [snap_down [expr {$y + ($row - 1) * $row_height}] $row_height]
    $inst setLocation [dbu $cell_x] [dbu $cell_y]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [microns [[$inst getMaster] getWidth]]}]
    if {![string match *_sdff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    incr position
    incr spare_count
  }
  $tie_net setDoNotTouch 1
  puts [format "spare island %s (%s) at %.1f %.1f um" $prefix $clock $x $y]
}
connect_supplies

puts "created $spare_count spare cells in [llength $islands] islands"

save_stage 7_spares
