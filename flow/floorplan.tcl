# ----------------------------------------------------------------------------
# floorplan.tcl : design setup, outline, rows and tracks
# ----------------------------------------------------------------------------

source flow/common.tcl

# ============================================================================
# Setup
# ============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $synth_netlist
link_design $design_name
read_sdc $sdc_func

# ============================================================================
# Outline
# ============================================================================

set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die is 1.6 times as wide as high, and the core inside the margin holds
# cells and macros at the target utilization.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set margin_sum  [expr {2.0 * $core_margin * (1.0 + $aspect_ratio)}]
set die_height  [expr {($margin_sum + sqrt($margin_sum ** 2 - 4.0 * $aspect_ratio \
                       * (4.0 * $core_margin ** 2 - $core_target))) / (2.0 * $aspect_ratio)}]

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
  }
}
# Rows and sites come in whole numbers: of the two row counts around the
# ideal height, the one whose core lands nearer the target is taken.
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set ideal_rows  [expr {($die_height - 2.0 * $core_margin) / $row_height}]
set best_error  inf
foreach rows [list [expr {int(floor($ideal_rows))}] [expr {int(ceil($ideal_rows))}]] {
  set height [expr {$rows * $row_height + 2.0 * $core_margin}]
  set sites  [expr {round(($aspect_ratio * $height - 2.0 * $core_margin) / $site_width)}]
  set error  [expr {abs($rows * $row_height * $sites * $site_width - $core_target)}]
  if {$error < $best_error} {
    set best_error $error
    set row_count  $rows
    set site_count $sites
  }
}

# A level that keeps another level's outline gives its die, and its rows
# and sites follow from that
if {[llength $fixed_die_size] == 2} {
  lassign $fixed_die_size fixed_width fixed_height
  set row_count  [expr {int(round(($fixed_height - 2.0 * $core_margin) / $row_height))}]
  set site_count [expr {int(round(($fixed_width - 2.0 * $core_margin) / $site_width))}]
}
set core_height [expr {$row_count * $row_height}]
set die_height  [expr {$core_height + 2.0 * $core_margin}]
set core_width  [expr {$site_count * $site_width}]
set die_width   [expr {$core_width + 2.0 * $core_margin}]

initialize_floorplan \
  -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Figures
# ============================================================================

set core_area   [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set report [open $layout_dir/reports/floorplan.rpt w]
foreach {label value} [list \
    die_width_um       [format %.3f $die_width] \
    die_height_um      [format %.3f $die_height] \
    die_area_um2       [format %.1f [expr {$die_width * $die_height}]] \
    aspect_ratio       [format %.4f [expr {$die_width / $die_height}]] \
    core_width_um      [format %.3f $core_width] \
    core_height_um     [format %.3f $core_height] \
    core_area_um2      [format %.1f $core_area] \
    rows               $row_count \
    cell_area_um2      [format %.1f $cell_area] \
    macro_area_um2     [format %.1f $macro_area] \
    utilization_pct    [format %.2f $utilization]] {
  set line [format "%-18s %s" $label $value]
  puts $line
  puts $report $line
}
close $report

save_stage 1_floorplan
