# ----------------------------------------------------------------------------
# cd_tracker_1g25.gating : ungated register of the change, beside the base's list
# ----------------------------------------------------------------------------

# NEW_STATUS is held on a used spare flop of the ungated clk_ring leaf. An
# island holds no clock gate, so the flag holds through its own spare gates.
spare_ring_node_0_sdff_1            one-bit flag NEW_STATUS, set by a status transfer and cleared by a read of FLAGS or a ring reset
