# ----------------------------------------------------------------------------
# settings.tcl : layout settings of cd_tracker by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs
# ============================================================================

set design_name        cd_tracker
set platform_dir       $::env(FLOW_HOME)/platforms/asap7
set layout_dir         $::env(LAYOUT_DIR)
set synth_netlist      $::env(SYNTH_NETLIST)
set sdc_func           $::env(SDC_FUNC)
set sdc_shift          $::env(SDC_SHIFT)
set thread_count       $::env(LAYOUT_THREADS)

set tech_lef           $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs          [list \
                          $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                          $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                          $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs         [list \
                          $platform_dir/lef/fakeregfile_128x64.lef \
                          $platform_dir/lef/fakeram7_64x28.lef]

# SS times setup and FF hold. The macros have a typical view only, which
# both corners take.
set macro_liberty_files [list \
                          $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
                          $platform_dir/lib/NLDM/fakeram7_64x28.lib]
foreach {corner variable} {SS liberty_files FF fast_liberty_files} {
  set $variable {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend $variable $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  lappend $variable {*}$macro_liberty_files
}

set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN*}

# ============================================================================
# Floorplan
# ============================================================================

set site_name          asap7sc7p5t
set target_utilization 0.46
set aspect_ratio       1.6
set core_margin        1.08

# Width and height of a die kept from another level, or empty for a die
# sized from the synthesized area
set fixed_die_size     {}

# ============================================================================
# Pins
# ============================================================================

set south_pin_file     flow/south_pins.txt
set west_pin_file      flow/west_pins.txt
set south_pin_layers   {M5 M7}
set west_pin_layers    {M4 M6}
set pin_corner_space   4.32

# ============================================================================
# Macros
# ============================================================================

set bank_master        fakeregfile_128x64
set history_master     fakeram7_64x28
set macro_grid_x       0.108
set macro_grid_y       2.16
set macro_halo         2.16
set bank_channel_min   14.0

# The M3 to M7 tracks repeat every 1.728 um and, with them, the M5, M7 and
# M9 straps every 43.2 um. Bank pairs are set that far apart, so that every
# bank pin edge meets tracks and straps as in the first layout, which routed
# clean. At other offsets the router left hundreds of spacing faults at the
# pin edges of some banks.
set track_period       1.728
set bank_period        43.2
set channel_density    0.50
set history_west_space 16.2
set history_gap        4.32

# ============================================================================
# Taps
# ============================================================================

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# ============================================================================
# Power grid
# ============================================================================

set power_net          VDD
set ground_net         VSS
set grid_pin_layer     M9
#                      layer  width  pitch  offset
set grid_straps {
                       M5     0.120   5.40   0.300
                       M6     0.288   5.40   0.513
                       M7     0.544  10.80   2.700
                       M8     1.600  21.60   5.400
                       M9     1.600  21.60   5.400
}

set cut_pitch_m6_m7    0.078
set cut_pitch_m8_m9    0.114
set m8_resistance      8.4e-3
set m9_resistance      8.9e-3

# ============================================================================
# Placement and scan
# ============================================================================

set signal_layers      M2-M7
set clock_layers       M4-M7
set routing_adjustment 0.25
set place_density      0.60
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_chain_count   12
set scan_chain_stripes 4
set sync_first_stage   {*.stage_0*}
set lockup_master      DLLx1_ASAP7_75t_R
set scan_flop_map {
                       DFFHQNx1 SDFHx1
                       DFFHQNx2 SDFHx2
                       DFFHQNx3 SDFHx3
}

# ============================================================================
# Spare cells
# ============================================================================

# One island: scan flops of the design's own kind, the hold repair's
# buffer, inverters, the common gates and a tie cell of each value. The
# library has no multiplexer, so AO22 with an inverter stands in for one.
#                      kind   master                count
set spare_island_cells {
                       sdff   SDFHx1_ASAP7_75t_L    2
                       inv    INVx1_ASAP7_75t_R     2
                       buf    BUFx2_ASAP7_75t_R     3
                       nand2  NAND2x1_ASAP7_75t_R   1
                       nor2   NOR2x1_ASAP7_75t_R    1
                       and2   AND2x2_ASAP7_75t_R    1
                       or2    OR2x2_ASAP7_75t_R     1
                       aoi21  AOI21x1_ASAP7_75t_R   1
                       oai21  OAI21x1_ASAP7_75t_R   1
                       ao22   AO22x1_ASAP7_75t_R    1
                       xor2   XOR2x2_ASAP7_75t_R    1
                       xnor2  XNOR2x2_ASAP7_75t_R   1
                       tiehi  TIEHIx1_ASAP7_75t_L   1
                       tielo  TIELOx1_ASAP7_75t_L   1
}

# Islands sit on a grid over the core, one in each bin that holds enough
# logic, and one more at the centre of each control unit. The band under
# the banks carries the permutation network's wires and gets none. Every
# logic cell must find each kind within the reach.
set spare_grid_pitch    20.0
set spare_bin_min_cells 60
set spare_bank_clearance 8.0
set spare_focus_units   {stage_sequencer loop_filter ring_node tap_ingest coefficient_port}
set spare_ring_units    {ring_node}
set spare_reach_um      30.0

# ============================================================================
# Port buffers and clock tree
# ============================================================================

set port_buffer        BUFx4_ASAP7_75t_L

# Clock pins may see 60 ps of slew at TT. The tree aims at four fifths of
# the limit set here, which is for SS.
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_wire_layer   M5
set clock_max_slew     55

# Sinks of a leaf cluster. The tree builder's own size leaves many leaves
# with a few registers each; clusters filled to the 64 pins that a leaf may
# drive at the slew aim take about a quarter fewer tree cells.
set clock_sink_cluster_size 64

set clock_trunk_rule   clock_trunk
set macro_clock_pins   {rclk wclk clk}
set macro_clock_gate   ICGx4_ASAP7_75t_L
set macro_clock_depth  3

# A branch whose registers are clocked more than the aim ahead of the
# latest ones is delayed by one buffer, of about the delay given, in the
# repair round after routing, which keeps the skew under the 40 ps target
# of the specification.
set clock_skew_aim     36
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_ps     26

# ============================================================================
# Timing repair
# ============================================================================

# Margins over the estimated wires before routing, and over the extracted
# wires in the repair round after it. That round's setup margin is the
# larger, because it also recovers the paths that leave a delayed branch.
# Its hold margin covers the ECO room of 5 ps at FF and the 3.7 ps by
# which the flow's extraction read hold better than the sign-off's.
set setup_margin       15
set hold_margin        10
set eco_setup_margin   25
set eco_hold_margin    10

# ============================================================================
# Power recovery
# ============================================================================

# Slack that threshold and size recovery leaves on every path it changes,
# after the tree and again on extracted wires. The routed margin holds the
# ECO room of 5 ps and 5 ps for the reroute of the cells it resizes, which
# took 2.3 to 4.7 ps of it in the layouts of the tap ingest change.
set recovery_setup_margin     15
set eco_recovery_setup_margin 10

# Slew bound of a recovered cell's nets, 10% under the SS libraries' limit
# of 320 ps, since the sign-off read slews up to 3% above the flow's
set recovery_max_slew         290

# Slack above which a pin counts as untimed, in ps
set recovery_untimed_slack    1e6

# ============================================================================
# Routing
# ============================================================================

# A share of every layer's tracks is held back from the global route for
# pin access, vias and the trunks' wider spacing. Without it 0.9% of the
# die was over capacity and the detailed route began with 4,900
# violations. At 0.25 the tightest gcell stands at 103% and the route
# begins with 4,500. Holding back more on M2 and M3 and less on M6 and M7
# gained nothing.
#                      layer  adjustment
set global_route_adjustments {
                       M2     0.25
                       M3     0.25
                       M4     0.25
                       M5     0.25
                       M6     0.25
                       M7     0.25
}
set global_route_slack_floor -30
set route_iterations   32

# ============================================================================
# Finishing
# ============================================================================

# Each flavour has its own fillers, which the rows' implant types ask for
set filler_masters     {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                        FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules   $platform_dir/rcx_patterns.rules


# ============================================================================
# Level
# ============================================================================

# A level's own values replace those above. Its make include names the file.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
