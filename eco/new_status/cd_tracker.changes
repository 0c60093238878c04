# ----------------------------------------------------------------------------
# cd_tracker.changes : NEW_STATUS by spare cells of the block
# ----------------------------------------------------------------------------

# Read of FLAGS: the address decode of the read multiplexer with bit 7 low
create     drill_flags_read
disconnect spare_ring_node_0_nor2_0 A
disconnect spare_ring_node_0_nor2_0 B
connect    spare_ring_node_0_nor2_0 A \u_ring_node._0279_
connect    spare_ring_node_0_nor2_0 B \u_ring_node._0274_
connect    spare_ring_node_0_nor2_0 Y drill_flags_read

# Held unless the command beat reads FLAGS
create     drill_new_status_n
create     drill_kept
disconnect spare_ring_node_0_aoi21_0 A1
disconnect spare_ring_node_0_aoi21_0 A2
disconnect spare_ring_node_0_aoi21_0 B
connect    spare_ring_node_0_aoi21_0 A1 \u_ring_node.u_command_gate._02_
connect    spare_ring_node_0_aoi21_0 A2 drill_flags_read
connect    spare_ring_node_0_aoi21_0 B drill_new_status_n
connect    spare_ring_node_0_aoi21_0 Y drill_kept

# Set by a status transfer
create     drill_set_or_kept_n
disconnect spare_ring_node_1_nor2_0 A
disconnect spare_ring_node_1_nor2_0 B
connect    spare_ring_node_1_nor2_0 A \u_ring_node.u_status_gate._01_
connect    spare_ring_node_1_nor2_0 B drill_kept
connect    spare_ring_node_1_nor2_0 Y drill_set_or_kept_n

# Cleared by the ring reset, from the loop filter's island next door
create     drill_new_status_next
disconnect spare_loop_filter_3_nor2_0 A
disconnect spare_loop_filter_3_nor2_0 B
connect    spare_loop_filter_3_nor2_0 A net1759
connect    spare_loop_filter_3_nor2_0 B drill_set_or_kept_n
connect    spare_loop_filter_3_nor2_0 Y drill_new_status_next

# The register, on its clk_ring leaf since clock tree synthesis
disconnect spare_ring_node_0_sdff_0 D
connect    spare_ring_node_0_sdff_0 D drill_new_status_next
connect    spare_ring_node_0_sdff_0 QN drill_new_status_n

# Bit 9 of the read value: the flag on a read of FLAGS, else the old bit
create     drill_flag_hidden
create     drill_read_value_9
disconnect spare_ring_node_1_or2_0 A
disconnect spare_ring_node_1_or2_0 B
connect    spare_ring_node_1_or2_0 A \u_ring_node._0279_
connect    spare_ring_node_1_or2_0 B drill_new_status_n
connect    spare_ring_node_1_or2_0 Y drill_flag_hidden
disconnect spare_ring_node_1_oai21_0 A1
disconnect spare_ring_node_1_oai21_0 A2
disconnect spare_ring_node_1_oai21_0 B
connect    spare_ring_node_1_oai21_0 A1 drill_flag_hidden
connect    spare_ring_node_1_oai21_0 A2 net1759
connect    spare_ring_node_1_oai21_0 B \u_ring_node._0363_
connect    spare_ring_node_1_oai21_0 Y drill_read_value_9
disconnect u_ring_node.read_value\[9\]$_DFF_P_ D
connect    u_ring_node.read_value\[9\]$_DFF_P_ D drill_read_value_9
