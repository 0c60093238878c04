# ----------------------------------------------------------------------------
# power.tcl : power grid from the rails to the M9 pins
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage 4_taps

# ============================================================================
# Supply nets
# ============================================================================

connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Vertical straps move east with the bank band, so that the banks meet
# them as in the first layout
lassign [bank_band] west_start pair_pitch east_offset band_shift
set tech [[ord::get_db] getTech]
foreach {layer width pitch offset} $grid_straps {
  if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
    set offset [expr {fmod($offset + $band_shift, $pitch)}]
  }
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

# Vias from M6 up are spread to the pitches that the rule deck needs for V6
# and V8 spacing; the default arrays are too dense.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ============================================================================
# Macro grid
# ============================================================================

# Macro supply pins are M4 stripes; the core's M5 straps pass over them.
define_pdn_grid -name memories -macro -cells [list $bank_master $history_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

save_stage 5_power
