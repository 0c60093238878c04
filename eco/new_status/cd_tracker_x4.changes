# ----------------------------------------------------------------------------
# cd_tracker_x4.changes : FLAGS bit NEW_STATUS by spare cells of the derivative
# ----------------------------------------------------------------------------

# Read of FLAGS: the address decode of the read multiplexer with bit 7 low
create     new_status_flags_read
disconnect spare_ring_node_1_nor2_0 A
disconnect spare_ring_node_1_nor2_0 B
connect    spare_ring_node_1_nor2_0 A \u_ring_node._0261_
connect    spare_ring_node_1_nor2_0 B net4634
connect    spare_ring_node_1_nor2_0 Y new_status_flags_read

# Held unless the command beat reads FLAGS
create     new_status_n
create     new_status_kept
disconnect spare_ring_node_1_aoi21_0 A1
disconnect spare_ring_node_1_aoi21_0 A2
disconnect spare_ring_node_1_aoi21_0 B
connect    spare_ring_node_1_aoi21_0 A1 \u_ring_node.u_command_gate._02_
connect    spare_ring_node_1_aoi21_0 A2 new_status_flags_read
connect    spare_ring_node_1_aoi21_0 B new_status_n
connect    spare_ring_node_1_aoi21_0 Y new_status_kept

# Set by a status transfer
create     new_status_set_or_kept
disconnect spare_ring_node_1_or2_0 A
disconnect spare_ring_node_1_or2_0 B
connect    spare_ring_node_1_or2_0 A \u_ring_node.u_status_gate._01_
connect    spare_ring_node_1_or2_0 B new_status_kept
connect    spare_ring_node_1_or2_0 Y new_status_set_or_kept

# Cleared by the ring reset
# The ring node islands hold two NOR2 cells only, so the clear takes the
# AND2 on the low-active ring reset rather than a NOR2 of a far island.
create     new_status_next
disconnect spare_ring_node_1_and2_0 A
disconnect spare_ring_node_1_and2_0 B
connect    spare_ring_node_1_and2_0 A net2444
connect    spare_ring_node_1_and2_0 B new_status_set_or_kept
connect    spare_ring_node_1_and2_0 Y new_status_next

# The register, on its clk_ring leaf since clock tree synthesis
disconnect spare_ring_node_1_sdff_1 D
connect    spare_ring_node_1_sdff_1 D new_status_next
connect    spare_ring_node_1_sdff_1 QN new_status_n

# Bit 9 of the read value: the flag on a read of FLAGS, else the old bit
create     new_status_hidden
create     new_status_read_value_9
disconnect spare_ring_node_0_or2_0 A
disconnect spare_ring_node_0_or2_0 B
connect    spare_ring_node_0_or2_0 A \u_ring_node._0261_
connect    spare_ring_node_0_or2_0 B new_status_n
connect    spare_ring_node_0_or2_0 Y new_status_hidden
disconnect spare_ring_node_0_oai21_0 A1
disconnect spare_ring_node_0_oai21_0 A2
disconnect spare_ring_node_0_oai21_0 B
connect    spare_ring_node_0_oai21_0 A1 new_status_hidden
connect    spare_ring_node_0_oai21_0 A2 net6451
connect    spare_ring_node_0_oai21_0 B \u_ring_node._0527_
connect    spare_ring_node_0_oai21_0 Y new_status_read_value_9
disconnect u_ring_node.read_value\[9\]$_DFF_P_ D
connect    u_ring_node.read_value\[9\]$_DFF_P_ D new_status_read_value_9
