# ----------------------------------------------------------------------------
# power_recovery.tcl : threshold and size recovery by slack
# ----------------------------------------------------------------------------

# Masters by function, drive and threshold, from the loaded libraries
proc recovery_masters {} {
  set masters [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(SL|L|R)$} $name -> function drive flavour]} {
        dict set masters $name [list $function $drive $flavour [$master getWidth]]
      }
    }
  }
  return $masters
}

proc master_usable {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Next threshold up, or nothing
proc higher_flavour_master {masters name} {
  lassign [dict get $masters $name] function drive flavour
  set next [dict get {SL L L R R {}} $flavour]
  if {$next eq ""} {
    return ""
  }
  set candidate ${function}${drive}_ASAP7_75t_$next
  if {![dict exists $masters $candidate]} {
    return ""
  }
  # Scan flops are kept from synthesis and the repairs, which would take
  # them for plain flops, but their own threshold may change
  if {[master_usable $candidate] || ![master_usable $name]} {
    return $candidate
  }
  return ""
}

# Next narrower drive of the same function and threshold, or nothing
proc smaller_drive_master {masters name} {
  lassign [dict get $masters $name] function drive flavour width
  set best ""
  set best_width 0
  dict for {candidate fields} $masters {
    lassign $fields other_function other_drive other_flavour other_width
    if {$other_function ne $function || $other_flavour ne $flavour || $other_width >= $width
        || ![master_usable $candidate]} {
      continue
    }
    if {$best eq "" || $other_width > $best_width} {
      set best $candidate
      set best_width $other_width
    }
  }
  return $best
}

# Pins whose slack a change of the cell can move: its outputs and, on a
# register, its data inputs too
proc recovery_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Worst slew on the nets that the cell drives, at the driver and every load
proc driven_slew {inst} {
  set worst 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc worst_pin_slacks {pins} {
  set setup 1e30
  set hold 1e30
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

# One cell is changed at a time and kept only if the worst setup slack on
# its pins stays above the margin, its hold slack stays above the hold
# margin or no worse than before, and the slew on the nets it drives stays
# under the recovery's bound. Cells are taken from the most slack down, so
# that the long paths, whose cells share one slack, spend it first on the
# cells met first.
proc recover_power {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters [recovery_masters]

  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $masters $name] || [$inst isDoNotTouch] || [$inst isFixed]
        || [string match spare_* [$inst getName]] || [string match ICG* $name]} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      continue
    }
    set pins [recovery_pins $inst]
    if {$pins eq ""} {
      continue
    }
    # Untimed cells, such as the scan enable's tree under case analysis,
    # give no slack to judge a change by and stay as they are
    lassign [worst_pin_slacks $pins] setup hold
    if {$setup > $setup_margin && $setup < $::recovery_untimed_slack} {
      lappend candidates [list $inst $setup $pins]
    }
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]

  set swapped 0
  set downsized 0
  foreach step {flavour flavour size} {
    foreach candidate $candidates {
      lassign $candidate inst slack pins
      set old [[$inst getMaster] getName]
      if {$step eq "flavour"} {
        set new [higher_flavour_master $masters $old]
      } elseif {[string match {SDF*} $old] || [string match {DFF*} $old]} {
        set new ""
      } else {
        set new [smaller_drive_master $masters $old]
      }
      if {$new eq ""} {
        continue
      }
      lassign [worst_pin_slacks $pins] setup_before hold_before
      if {$setup_before <= $setup_margin} {
        continue
      }
      $inst swapMaster [$db findMaster $new]
      lassign [worst_pin_slacks $pins] setup_after hold_after
      if {$setup_after < $setup_margin
          || ($hold_after < $hold_margin && $hold_after < $hold_before)
          || [driven_slew $inst] > $::recovery_max_slew} {
        $inst swapMaster [$db findMaster $old]
        continue
      }
      if {$step eq "flavour"} {
        incr swapped
      } else {
        incr downsized
      }
    }
  }
  puts [format "power recovery: %d candidates, %d threshold steps, %d cells downsized" \
          [llength $candidates] $swapped $downsized]
}
