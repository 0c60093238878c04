# ----------------------------------------------------------------------------
# macros.tcl : bank pairs in the north band, history macros in the west
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage 2_pins

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width  [microns [$core dx]]
set core_top    [microns [$core yMax]]

# ============================================================================
# Banks
# ============================================================================

# Pins of both memories lie on the west edge of the unflipped cell. In each
# pair the western bank is mirrored (MY) and the eastern one is not (R0), so
# both pin edges face the channel between them. The channel opens south
# towards the butterflies and holds the read and write registers.
set banks [instances_of $bank_master]
if {[llength $banks] != 8} {
  error "expected 8 instances of $bank_master, found [llength $banks]"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_y     [bank_row_y]

# Neighbouring pairs stand back to back, at least two halos apart. The
# channel in each pair takes what the pair pitch leaves.
lassign [bank_band] west_start pair_pitch east_offset band_shift
set channel_width [expr {$east_offset - $bank_width}]
if {$channel_width < $bank_channel_min} {
  error "bank channels of $channel_width um are narrower than $bank_channel_min um"
}
puts [format "bank channel width %.3f um, pair pitch %.3f um, band shifted %.3f um east" \
        $channel_width $pair_pitch $band_shift]

set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west_x [expr {$west_start + $pair * $pair_pitch}]
  set east_x [expr {$west_x + $east_offset}]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair}]] getName] \
    -location [list $west_x $bank_y] -orientation MY -exact
  place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}]] getName] \
    -location [list $east_x $bank_y] -orientation R0 -exact
  lappend channels [list [expr {$west_x + $bank_width}] $bank_y $east_x $core_top]
}

# ============================================================================
# History macros
# ============================================================================

# Stacked in the west, pins facing east to the loop filter. The strip to
# their west is wide enough for tapped rows and the ring node, and it widens
# by the band's shift, so that these macros too meet the straps as before.
set histories [instances_of $history_master]
if {[llength $histories] != 2} {
  error "expected 2 instances of $history_master, found [llength $histories]"
}
set history_height [microns [[[lindex $histories 0] getMaster] getHeight]]
set history_x    [expr {[snap_up [expr {$core_left + $history_west_space}] $macro_grid_x] + $band_shift}]
set history_step [snap_up [expr {$history_height + $history_gap}] $macro_grid_y]
set history_y    [snap_down [expr {($core_bottom + $bank_y - $macro_halo - $history_step \
                                    - $history_height) / 2.0}] $macro_grid_y]
foreach inst $histories {
  place_macro -macro_name [$inst getName] -location [list $history_x $history_y] \
    -orientation MY -exact
  set history_y [expr {$history_y + $history_step}]
}

# ============================================================================
# Halos and channels
# ============================================================================

# The halo keeps rows away from the macro edges. The global placer does not
# read halos, so each halo is also a placement blockage.
set halo [dbu $macro_halo]
foreach inst [concat $banks $histories] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# During global placement the channels are held below full density, which
# keeps room for the hold buffers that the memory inputs need after the
# clock tree. Legalization drops these blockages again.
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [dbu [expr {$x1 + $macro_halo}]] \
                  [dbu [expr {$y1 - $macro_halo}]] [dbu [expr {$x2 - $macro_halo}]] [dbu $y2]]
  $blockage setMaxDensity [expr {100.0 * $channel_density}]
}

save_stage 3_macros
