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
