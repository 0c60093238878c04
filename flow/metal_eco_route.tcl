# ----------------------------------------------------------------------------
# metal_eco_route.tcl : scratch route of the changed nets
# ----------------------------------------------------------------------------

# Every net but the changed ones comes in as special wiring, which the
# router takes as fixed shapes. Left as regular wires, neighbours and clock
# trunks would be moved to make way, and a metal-only change cannot mend a
# clock tree that moved.

source flow/common.tcl

# A change may bring its own layers and trunk spacing, which only its route
# reads
set eco_top_layer ""
set eco_trunk_blockages {}
if {[info exists ::env(ECO_ROUTE_SETTINGS)] && $::env(ECO_ROUTE_SETTINGS) ne ""} {
  source $::env(ECO_ROUTE_SETTINGS)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/held.def

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Global and detailed route
# ============================================================================

global_route -critical_nets_percentage 0 \
  -congestion_report_file $layout_dir/reports/eco_congestion.rpt -verbose

set drc_report $layout_dir/reports/eco_route_drc.rpt
file delete $drc_report
set layer_range {}
if {$eco_top_layer ne ""} {
  set layer_range [list -top_routing_layer $eco_top_layer]
}
detailed_route {*}$layer_range \
  -output_drc $drc_report \
  -droute_end_iter $route_iterations \
  -no_timing \
  -verbose 1
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "the route of the changed nets left violations, listed in $drc_report"
}

write_def $layout_dir/routed.def
