# ----------------------------------------------------------------------------
# corners.tcl : modes and corners of the stages behind placement
# ----------------------------------------------------------------------------

set timing_scenes {func_ss func_ff shift_ss shift_ff}

proc read_corner_libraries {} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners func_ss func_ff
  foreach file $::liberty_files {
    read_liberty -corner func_ss $file
  }
  foreach file $::fast_liberty_files {
    read_liberty -corner func_ff $file
  }
}

# Scan shift gets scenes of its own, because its hold paths (scan input
# pins, and crossings that are timed only while both clocks run in phase)
# have no check in the functional mode.
proc read_mode_constraints {} {
  read_sdc -mode func $::sdc_func
  read_sdc -mode shift $::sdc_shift
  define_scene shift_ss -mode shift -liberty $::liberty_files
  define_scene shift_ff -mode shift -liberty $::fast_liberty_files
}

# Worst and total slack of setup and hold in each scene, one line each, to
# the log and to a report.
proc report_scene_slacks {title report} {
  set handle [open $report a]
  foreach scene $::timing_scenes {
    foreach side {max min} check {setup hold} {
      set line [format "%-16s %-9s %-6s wns %8.1f ps  tns %10.1f ps" $title $scene $check \
                  [sta::worst_slack -$side -scene $scene] [sta::total_negative_slack -$side -scene $scene]]
      puts $line
      puts $handle $line
    }
  }
  close $handle
}

# The latency of a pin is the mean of the early and late arrival of the
# rising edge, derates included, as the sign-off takes it. A line that does
# not give both numbers stops the script.
proc rise_latency {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    error "no rising arrival of $clock at [get_full_name $pin] ($corner): $text"
  }
  set figures [string range $text [expr {$at + [string length $head]}] end]
  if {[scan $figures {%f:%f} early late] != 2} {
    error "cannot read the arrival of $clock at [get_full_name $pin] ($corner): $figures"
  }
  return [expr {($early + $late) / 2.0}]
}
