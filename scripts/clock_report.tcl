# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew of each clock
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl

set database $::env(CLOCK_DATABASE)
set spef     $::env(CLOCK_SPEF)
set report   $::env(CLOCK_REPORT)

foreach file [list $database $spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

read_corner_libraries
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $spef

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# ============================================================================
# Clocks
# ============================================================================

set clocks [all_clocks]
if {[llength $clocks] == 0} {
  error "the constraints define no clock"
}

# Macro clock pins are found by their instances, since the timer lists
# one clock pin of each macro among its registers.
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}
set macro_clock_of {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni $block_masters} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene func_ss -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r } $text -> clock]} {
      error "no clock reaches the macro pin [get_full_name $pin]"
    }
    dict lappend macro_clock_of $clock $pin
  }
}

set lines {}
lappend lines [format "%-10s %-8s %6s %8s %8s %8s %8s   %6s %8s %8s" \
                 clock corner sinks min_ps mean_ps max_ps skew_ps macros min_ps max_ps]
foreach clock $clocks {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    error "clock $name is ideal"
  }

  # The constraints propagate every clock, so a database without a tree
  # would still give small latencies. The port must feed a single buffer.
  foreach source [get_property $clock sources] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    set loads [llength [$net getITerms]]
    if {$loads != 1} {
      error "clock $name goes from its port to $loads pins: the database holds no tree for it"
    }
  }
  set registers {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $block_masters} {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    error "clock $name reaches no register"
  }
  set macros [expr {[dict exists $macro_clock_of $name] ? [dict get $macro_clock_of $name] : {}}]

  foreach corner {func_ss func_ff} {
    set latencies {}
    foreach pin $registers {
      lappend latencies [rise_latency $pin $name $corner]
    }
    lassign [summary $latencies] count least mean most
    if {$most <= 0.0} {
      error "clock $name has no insertion delay at $corner"
    }
    set macro_figures [list 0 - - -]
    if {[llength $macros] > 0} {
      set macro_latencies {}
      foreach pin $macros {
        lappend macro_latencies [rise_latency $pin $name $corner]
      }
      set macro_figures [summary $macro_latencies]
      lset macro_figures 1 [format %.1f [lindex $macro_figures 1]]
      lset macro_figures 3 [format %.1f [lindex $macro_figures 3]]
    }
    lappend lines [format "%-10s %-8s %6d %8.1f %8.1f %8.1f %8.1f   %6d %8s %8s" \
                     $name $corner $count $least $mean $most [expr {$most - $least}] \
                     [lindex $macro_figures 0] [lindex $macro_figures 1] [lindex $macro_figures 3]]
  }
}

# ============================================================================
# Report
# ============================================================================

set handle [open $report w]
puts $handle "Clock insertion delay and skew at the register clock pins"
puts $handle "database $database, parasitics $spef"
puts $handle "latency: mean of early and late arrival of the rising edge; skew: max - min over registers"
puts $handle "macro clock pins are counted apart and left out of the skew"
puts $handle ""
foreach line $lines {
  puts $handle $line
  puts $line
}
close $handle
