# ----------------------------------------------------------------------------
# cd_tracker_x4.unscanned : registers of the change left out of the chains
# ----------------------------------------------------------------------------

# Stitching by metal would move SE onto the die-wide scan_en net and the
# flop into a chain's clk_ring segment, rerouting the chain's neighbours.
spare_ring_node_1_sdff_1    NEW_STATUS flag, a used spare flop with SE held low, so every chain keeps its length, order and shift timing
