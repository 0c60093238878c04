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
set thread_count       $::env(LAYOUT_THREADS)

set tech_lef           $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs          [list \
                          $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                          $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                          $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs         [list \
                          $platform_dir/lef/fakeregfile_128x64.lef \
                          $platform_dir/lef/fakeram7_64x28.lef]

set liberty_files      {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                 SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend liberty_files  $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
                       $platform_dir/lib/NLDM/fakeram7_64x28.lib

set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN*}

# ============================================================================
# Floorplan
# ============================================================================

set site_name          asap7sc7p5t
set target_utilization 0.46
set aspect_ratio       1.6
set core_margin        1.08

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
