# ----------------------------------------------------------------------------
# metal_eco.tcl : change list applied to the routed database
# ----------------------------------------------------------------------------

# The change list holds one change a line, and '#' starts a comment:
#
#   disconnect INSTANCE PIN        take the pin off its net
#   connect    INSTANCE PIN NET    put an unconnected pin on a net
#   create     NET                 add an empty signal net
#
# Names are written as in the DEF, with escaped brackets (u_bank\[3\]) or
# without escapes. A pin must be disconnected before it is connected to
# another net. Every change only rewires, so no cell is added, removed,
# moved or resized, and supply nets and pins are refused.

source flow/common.tcl
source flow/corners.tcl
read_corner_libraries

set base_dir    $::env(ECO_BASE_DIR)
set change_file $::env(ECO_CHANGES)
set python      $::env(ECO_PYTHON)

read_db $base_dir/final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
write_def $layout_dir/base.def

# ============================================================================
# Cells before the change
# ============================================================================

proc cell_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}

set cells_before [cell_table $block]

# ============================================================================
# Change list
# ============================================================================

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  return $net
}

proc signal_net {net where} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "$where: [$net getName] is a supply net"
  }
}

proc find_pin {block instance pin where} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "$where: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$where: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "$where: [$inst getName]/$pin is a supply pin"
  }
  return $iterm
}

# Spare cells and their tie nets are kept from the repairs, which would
# also refuse this edit, so the mark is lifted around it
proc rewire {iterm net action} {
  set inst [$iterm getInst]
  set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm $action {*}[expr {$action eq "connect" ? [list $net] : {}}]
  $inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
}

set changed_nets {}
set applied {}
set handle [open $change_file]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  set where "$change_file:$number"
  set words [regexp -all -inline {\S+} [regsub {(^|\s)#.*$} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  set command [lindex $words 0]
  set arguments [lrange $words 1 end]
  switch -exact -- $command {
    create {
      if {[llength $arguments] != 1} {
        error "$where: create takes one net name"
      }
      set name [lindex $arguments 0]
      if {[find_net $block $name] ne "NULL"} {
        error "$where: net $name exists already"
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
    }
    disconnect {
      if {[llength $arguments] != 2} {
        error "$where: disconnect takes an instance and a pin"
      }
      set iterm [find_pin $block {*}$arguments $where]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "$where: [join $arguments /] is not connected"
      }
      signal_net $net $where
      rewire $iterm $net disconnect
    }
    connect {
      if {[llength $arguments] != 3} {
        error "$where: connect takes an instance, a pin and a net"
      }
      lassign $arguments instance pin name
      set iterm [find_pin $block $instance $pin $where]
      if {[$iterm getNet] ne "NULL"} {
        error "$where: $instance/$pin is on [[$iterm getNet] getName] and must be disconnected first"
      }
      set net [find_net $block $name]
      if {$net eq "NULL"} {
        error "$where: no net $name"
      }
      signal_net $net $where
      rewire $iterm $net connect
    }
    default {
      error "$where: '$command' is not a metal-only change"
    }
  }
  if {[lsearch -exact $changed_nets [$net getName]] < 0} {
    lappend changed_nets [$net getName]
  }
  lappend applied [format "%-10s %s" $command [join $arguments " "]]
}
close $handle
if {[llength $applied] == 0} {
  error "$change_file holds no change"
}

# ============================================================================
# Checks on the changed design
# ============================================================================

# Each changed net keeps one driver if it has loads, so that no input is
# left floating by a pin that moved away.
foreach name $changed_nets {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
    error "net $name ends with $drivers drivers and $loads loads"
  }
}

set cells_after [cell_table $block]
if {$cells_after ne $cells_before} {
  error "the change list altered cells, which a metal-only change must not"
}

# ============================================================================
# Patched design
# ============================================================================

foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
write_def $layout_dir/patched.def

set handle [open $layout_dir/changed_nets.txt w]
puts $handle [join $changed_nets "\n"]
close $handle

set handle [open $layout_dir/reports/eco_changes.txt w]
puts $handle "[llength $applied] changes from $change_file on $base_dir/final.odb"
puts $handle [join $applied "\n"]
puts $handle "\n[llength $changed_nets] nets to reroute"
puts $handle [join $changed_nets "\n"]
close $handle
puts "applied [llength $applied] changes, [llength $changed_nets] nets to reroute"

# ============================================================================
# Scratch route
# ============================================================================

# The changed nets are routed in a session of their own on a copy of the
# design in which every other net is special wiring. Only their new wires
# come back, and the spliced copy may differ from the base in them alone.
set changed_file $layout_dir/changed_nets.txt
puts [exec $python scripts/eco_def.py hold --def $layout_dir/patched.def --nets $changed_file \
        --lef $tech_lef --out $layout_dir/held.def 2>@1]

set route_log $layout_dir/logs/metal_eco_route.log
if {[catch {exec [info nameofexecutable] -exit -no_splash -log $route_log flow/metal_eco_route.tcl \
              > /dev/null 2> /dev/null} message]} {
  error "the scratch route failed ($message), see $route_log"
}

puts [exec $python scripts/eco_def.py splice --def $layout_dir/patched.def --held $layout_dir/held.def \
        --routed $layout_dir/routed.def --nets $changed_file --out $layout_dir/spliced.def 2>@1]
puts [exec $python scripts/eco_def.py compare --base $layout_dir/base.def --new $layout_dir/spliced.def \
        --expect $changed_file --report $layout_dir/reports/nets_changed.txt 2>@1]

# ============================================================================
# New wires into the database
# ============================================================================

# Each path of the routed DEF is one encoder path: points, vias and patches
# in the order written. A path without TAPER on a net with a rule takes the
# rule's width.
proc add_path {encoder block tech net tokens} {
  set layer [$tech findLayer [lindex $tokens 0]]
  if {$layer eq "NULL"} {
    error "[$net getName]: no layer [lindex $tokens 0]"
  }
  set index 1
  set rule [$net getNonDefaultRule]
  if {[lindex $tokens $index] eq "TAPER"} {
    set rule NULL
    incr index
  }
  if {$rule eq "NULL"} {
    $encoder newPath $layer ROUTED
  } else {
    $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
  }
  set x 0
  set y 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq "("} {
      set close [lsearch -start $index -exact $tokens ")"]
      set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y [lindex $values 2]
      } elseif {[llength $values] == 2} {
        $encoder addPoint $x $y
      } else {
        error "[$net getName]: cannot read point $values"
      }
      set index [expr {$close + 1}]
    } elseif {$token eq "RECT"} {
      $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
      incr index 7
    } elseif {[set via [$tech findVia $token]] ne "NULL"} {
      $encoder addTechVia $via
      incr index
    } elseif {[set via [$block findVia $token]] ne "NULL"} {
      $encoder addVia $via
      incr index
    } else {
      error "[$net getName]: cannot read '$token' in the routed DEF"
    }
  }
}

set handle [open $layout_dir/routed.def]
set text [read $handle]
close $handle
set first [string first "\nNETS " $text]
set last [string first "\nEND NETS" $text]
if {$first < 0 || $last < $first} {
  error "$layout_dir/routed.def has no NETS section"
}
set section [string range $text [string first "\n" $text [expr {$first + 1}]] $last]
unset text

set encoded 0
foreach entry [lrange [split $section ";"] 0 end-1] {
  set tokens [regexp -all -inline {\S+} $entry]
  set name [lindex $tokens 1]
  if {[lindex $tokens 0] ne "-" || [lsearch -exact $changed_nets $name] < 0} {
    error "routed.def holds '[lrange $tokens 0 1]', which is not a changed net"
  }
  set start [lsearch -exact $tokens ROUTED]
  if {$start < 0} {
    continue
  }
  set net [$block findNet $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set path {}
  foreach token [lrange $tokens [expr {$start + 1}] end] {
    if {$token eq "NEW"} {
      add_path $encoder $block $tech $net $path
      set path {}
    } else {
      lappend path $token
    }
  }
  add_path $encoder $block $tech $net $path
  $encoder end
  incr encoded
}
puts "encoded the new wires of $encoded nets"

# ============================================================================
# Rule check of the whole layout
# ============================================================================

# The changed nets were routed against special copies of their neighbours,
# so the whole layout is checked again with its real wires.
set ::clock_tree_built 1
read_timing_setup
read_mode_constraints
check_placement

set drc_report $layout_dir/reports/final_drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "the changed layout has violations, listed in $drc_report"
}

# ============================================================================
# Final views
# ============================================================================

# Extraction drops the router's patches, so every view is written first.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $filler_masters $layout_dir/final.v

# The database must give back the spliced layout exactly
puts [exec $python scripts/eco_def.py compare --base $layout_dir/spliced.def --new $layout_dir/final.def \
        --expect /dev/null --report $layout_dir/reports/final_readback.txt 2>@1]

# ============================================================================
# Routed timing
# ============================================================================

extract_parasitics -ext_model_file $extraction_rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef

set report $layout_dir/reports/final_timing.rpt
file delete $report
report_scene_slacks "metal eco" $report
report_checks -path_delay max -scenes func_ss -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes func_ff -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes shift_ff -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
