# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location, with lockup latches
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Clock of each flop
# ============================================================================

# A clock pin is traced back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName] has an open clock pin"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "cannot trace the clock of [[$iterm getInst] getName] through $master_name"
    }
  }
  error "clock of [[$iterm getInst] getName] is deeper than 64 cells"
}

# Spare flops stay out of the chains, so that a change that takes one
# leaves every chain as it was
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [clock_port [$inst findITerm CLK]] \
                     [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count * $scan_chain_stripes} {
  error "only $flop_count scan flops for $scan_chain_count chains"
}

# The clock with most flops ends every chain, because scan_out is timed
# against it and a flop of another clock there would cross to it in func.
set clock_sizes {}
foreach flop $flops {
  dict incr clock_sizes [lindex $flop 1]
}
set clock_order {}
foreach {clock size} [lsort -stride 2 -index 1 -integer -decreasing $clock_sizes] {
  lappend clock_order $clock
}
set main_clock [lindex $clock_order 0]

# ============================================================================
# Order by location
# ============================================================================

# The flops are cut by height into one band per chain, equal in count, and
# each band into an even number of stripes taken east and west in turn, so
# every chain starts and ends at the west edge where its ports are. Flops of
# other clocks open the chain at the west edge, beside the ring node, and one
# lockup latch at each change of clock leads on to the main clock's flops.
proc split_even {items parts} {
  set pieces {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

if {$scan_chain_stripes < 4 || $scan_chain_stripes % 2 != 0} {
  error "scan_chain_stripes must be even and at least 4"
}
set reset_flop_name {\$_SDFFE?_}
set chains {}
foreach band [split_even [lsort -integer -index 3 $flops] $scan_chain_count] {
  set stripes {}
  set stripe_index 0
  foreach stripe [split_even $band $scan_chain_stripes] {
    set direction [expr {$stripe_index % 2 == 0 ? "-increasing" : "-decreasing"}]
    lappend stripes [lsort -integer -index 2 $direction $stripe]
    incr stripe_index
  }
  set chain {}
  foreach clock [concat [lrange $clock_order 1 end] [list $main_clock]] {
    set group {}
    foreach flop [concat {*}$stripes] {
      if {[lindex $flop 1] eq $clock} {
        lappend group $flop
      }
    }

    # The last flop of a clock ahead of the main one drives a lockup latch.
    # A synchronizer's first stage there would feed more than its second
    # stage in func mode, so the nearest other flop moves to the end.
    if {$clock ne $main_clock && [llength $group] > 0} {
      for {set last [expr {[llength $group] - 1}]} {$last >= 0} {incr last -1} {
        if {![string match $sync_first_stage [[lindex $group $last 0] getName]]} {
          break
        }
      }
      if {$last < 0} {
        error "every flop of $clock in chain [llength $chains] is a synchronizer's first stage"
      }
      set group [concat [lreplace $group $last $last] [list [lindex $group $last]]]
    }
    lappend chain {*}$group
  }

  # The last flop drives scan_out in func mode as well. It must not be the
  # first stage of a synchronizer, whose output would reach the port
  # unsynchronized, and it must have a synchronous reset (synthesis names
  # these $_SDFF), so that scan_out is known once the core reset has acted.
  # The nearest such flop of the main clock moves to the end.
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $chain $index] inst clock
    set name [$inst getName]
    if {$clock eq $main_clock && [regexp $reset_flop_name $name] &&
        ![string match $sync_first_stage $name]} {
      break
    }
  }
  if {$index < 0} {
    error "no flop of $main_clock with a synchronous reset can end chain [llength $chains]"
  }
  set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
  lappend chains $chain
}

# ============================================================================
# Stitching
# ============================================================================

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set lockup [$db findMaster $lockup_master]
set record [open $layout_dir/scan_chains.txt w]
puts $record [format "%-6s %-6s %-8s %-10s %s" chain index kind clock instance]
set lockup_count 0

for {set index 0} {$index < $scan_chain_count} {incr index} {
  set chain     [lindex $chains $index]
  set scan_in   [$block findBTerm "$scan_in_port\[$index\]"]
  set scan_out  [$block findBTerm "$scan_out_port\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "the scan ports of chain $index are missing"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  set previous_clock [lindex $chain 0 1]
  set previous_inst  {}
  set position 0

  foreach flop $chain {
    lassign $flop inst clock
    if {$clock ne $previous_clock} {
      # A transparent-low latch on the launching clock holds the bit for
      # half a cycle, so that skew between the two clock trees can't race it.
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${index}_$position"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set box [$previous_inst getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      set net [output_net $latch Q]
      puts $record [format "%-6d %-6d %-8s %-10s %s" $index $position lockup $previous_clock [$latch getName]]
      incr position
      incr lockup_count
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    puts $record [format "%-6d %-6d %-8s %-10s %s" $index $position flop $clock [$inst getName]]
    set previous_clock $clock
    set previous_inst  $inst
    incr position
  }

  # The scan output keeps its port buffer where synthesis left one; the
  # tie cell that held the port low is removed once it drives nothing.
  set old_net [$scan_out getNet]
  set port_buffer NULL
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
      }
    }
  }
  if {$port_buffer ne "NULL"} {
    set buffer_input [$port_buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    set tie_net $old_net
    $scan_out disconnect
    $scan_out connect $net
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
}
close $record

set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
puts "stitched $flop_count flops into $scan_chain_count chains of [join [lsort -integer -unique $lengths] { or }] with $lockup_count lockup latches"
