# Pin order of flow_stitcher, read by pins.tcl and handed to chip integration.
# Each edge lists its groups. A group is {centre span ports}: centre is the fraction of the edge length
# at which the group is centred, span is its length in um, and its ports are spread evenly over it.
# Ports run west to east on the north and south edges and north to south on the west and east edges.
# A bus written a[i:j] runs from bit i to bit j.

# Each chain ends at the north end of its slice of flops, so the scan pins of the lane chains and of
# the four western core chains stand at the north-west corner and the others at the north-east.
set pin_order(north) {
  {0.045 16.0 {scan_in[8:11] scan_out[8:11] scan_in[0:3] scan_out[0:3]}}
  {0.42 160.0 {pt_in_data[0:511] pt_in_ctrl[0:39]}}
  {0.83 12.0 {ring_clk ring_rst_n ring_in_valid ring_in_data[7:0] ring_out_valid ring_out_data[7:0]}}
  {0.93 14.0 {scan_en scan_in[4:7] scan_in[12] scan_out[4:7] scan_out[12]}}
}

set pin_order(south) {
  {0.42 160.0 {pt_out_data[0:511] pt_out_ctrl[0:39]}}
}

set pin_order(west) {
  {0.75 70.0 {tapa_rst_n tapa_lane_first tapa_lane_valid tapa_lane_data[95:48] tapa_fclk tapa_lane_data[47:0]}}
  {0.50 2.0 {core_clk core_rst_n}}
  {0.25 70.0 {tapb_rst_n tapb_lane_first tapb_lane_valid tapb_lane_data[95:48] tapb_fclk tapb_lane_data[47:0]}}
}

set pin_order(east) {
  {0.50 120.0 {rec_valid rec_ready rec_data[127:0]}}
}
