# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of cd_tracker
# ----------------------------------------------------------------------------

# Inputs come from the environment that tools.mk sets up
set top         $::env(DESIGN_TOP)
set rtl_files   $::env(RTL_FILES)
set butterflies $::env(BUTTERFLIES)
set sdc_file    $::env(SDC_FUNC)
set sdc_dir     $::env(SDC_HELPER_DIR)
set out_dir     $::env(SYNTH_DIR)
set cell_libs   $::env(SYNTH_CELL_LIBS)
set driver_libs $::env(SYNTH_DRIVER_LIBS)
set macro_libs  $::env(SYNTH_MACRO_LIBS)
set lef_files   $::env(SYNTH_LEFS)
set effort      $::env(SYNTH_EFFORT)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF); macros come last. The port
# driver of the constraints is an RVT buffer, whose library is read for that
# alone.
read_liberty $cell_libs
read_liberty $driver_libs
read_liberty $macro_libs
read_lef $lef_files

# Cells the flow cannot use. The platform bars the xp and x1p sizes, scan
# flops come with the scan step, every flip-flop needs a scan twin for the
# swap after the floorplan (DFFHQNx1 to x3 become SDFHx1 to x3), and RVT
# stays out of the mix.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4_*
    DFFL*
    DFFASRHQNx1_*
    *_ASAP7_75t_R
}

# SLVT cells count as larger by their leakage, so that LVT stays the main
# flavour and SLVT goes only where the clock needs it
set_layout_estimate -figures [list leak_price $::env(SYNTH_SLVT_PRICE)]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their RTL names and polarity for the sign-off comparison,
# and all ten macros stay for the floorplan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units stay as modules until the end, so cells carry their instance path
set_keep_hierarchy -all -across

# The derivative's size comes as a define as well as the parameter
set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $top {*}$defines -parameter BUTTERFLIES=$butterflies $rtl_files
read_sdc -read_dir $sdc_dir $sdc_file

# Clock gates of the wrapper stay, whatever their enable. The query warns
# (SDC-002) that registers have no cell yet, which does not touch the gates.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file mkdir $out_dir
synthesize -effort $effort -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results               > $out_dir/results.txt
report_estimate              > $out_dir/estimate.txt
report_cell_usage -flat      > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt

# ----------------------------------------------------------------------------
# Cell count by unit
# ----------------------------------------------------------------------------

# A unit is an instance of the top; cells of kept modules are named
# unit/path, and those of the top itself have no slash
set total_cells 0
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set slash [string first / $name]
    set unit [expr {$slash < 0 ? "(top level)" : [string range $name 0 [expr {$slash - 1}]]}]
    foreach key {cells registers area macros} {
        if {![info exists ${key}($unit)]} {
            set ${key}($unit) 0
        }
    }
    if {[get_property $cell is_macro]} {
        incr macros($unit)
        continue
    }
    incr cells($unit)
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF)} $master]} {
        incr registers($unit)
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
    incr flavours($flavour)
    incr total_cells
}

set report [open $out_dir/counts.txt w]
puts $report "Cells of $top by unit, BUTTERFLIES = $butterflies (macros counted apart)"
puts $report ""
puts $report [format "%-36s %8s %10s %11s %7s" Unit Cells Registers "Area (um2)" Macros]
set totals {0 0 0.0 0}
foreach unit [lsort -dictionary [array names cells]] {
    set row [list $cells($unit) $registers($unit) $area($unit) $macros($unit)]
    set totals [lmap total $totals value $row {expr {$total + $value}}]
    puts $report [format "%-36s %8d %10d %11.1f %7d" $unit {*}$row]
}
puts $report [format "%-36s %8d %10d %11.1f %7d" Total {*}$totals]

# Repeated units summed under their name without indexes
foreach unit [array names cells] {
    regsub -all {\[[0-9]+\]} $unit {[*]} kind
    incr kind_instances($kind)
    incr kind_cells($kind) $cells($unit)
}
puts $report ""
puts $report [format "%-36s %9s %8s" "Unit kind" Instances Cells]
foreach kind [lsort -dictionary [array names kind_cells]] {
    puts $report [format "%-36s %9d %8d" $kind $kind_instances($kind) $kind_cells($kind)]
}

# Threshold flavours by cell suffix: L is LVT, SL is SLVT, R is RVT
puts $report ""
puts $report [format "%-36s %8s %7s" Flavour Cells Share]
foreach flavour [lsort [array names flavours]] {
    puts $report [format "%-36s %8d %6.1f%%" $flavour $flavours($flavour) [expr {100.0 * $flavours($flavour) / $total_cells}]]
}
close $report
