# Spares in use since ECO 3, with every signal pin and the net that it must be on.
# spare pin net

# sequence bit of the record output
spare_30_nor0 A net23452
spare_30_nor0 B net22404
spare_30_nor0 Y eco3_sequence_clear
spare_30_nor1 A eco3_sequence_n
spare_30_nor1 B eco3_sequence_clear
spare_30_nor1 Y eco3_sequence_hold
spare_30_xor2 A eco3_sequence_hold
spare_30_xor2 B _045039_
spare_30_xor2 Y eco3_sequence_next
spare_30_flop0 D eco3_sequence_next
spare_30_flop0 CLK clknet_leaf_441_core_trunk_3
spare_30_flop0 SE net23388
spare_30_flop0 SI eco1_scan_hop_7_out
spare_30_flop0 QN eco3_sequence_n
spare_30_inv0 A eco3_sequence_n
spare_30_inv0 Y eco3_sequence

# revision bit of ring_rdata[0]
spare_58_ao22 A1 eco1_read_data_0
spare_58_ao22 A2 eco1_read_data_0
spare_58_ao22 B1 eco1_read_id
spare_58_ao22 B2 eco1_read_id
spare_58_ao22 Y eco3_read_data_0
