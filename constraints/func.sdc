# CLOCKS
create_clock -name core_clk -period 941.18 [get_ports core_clk]
create_clock -name tapa_fclk -period 1599.84 [get_ports tapa_fclk]
create_clock -name tapb_fclk -period 1599.84 [get_ports tapb_fclk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 48.0 [get_clocks {tapa_fclk tapb_fclk}]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN ENABLE
if {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)} {
  # Layout only: scan_en stays live so that hold is repaired on the shift paths. It is launched on
  # core_clk, and the bound below replaces every clock relation with the shift budget for its tree.
  set_input_delay 0 -clock core_clk [get_ports scan_en]
  set_max_delay 4000 -from [get_ports scan_en]
  # Layout only: scan_en is static while the clocks run.
  set_false_path -hold -from [get_ports scan_en]
} else {
  # Functional mode: shift is off and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICAL
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM views are typical only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# TAP LANES
# The lane window is held at the forwarded clock pin, so these delays take no tree latency.
set_input_delay -clock tapa_fclk -min 200 [get_ports {tapa_lane_data[*] tapa_lane_valid tapa_lane_first}]
set_input_delay -clock tapa_fclk -max 1400 [get_ports {tapa_lane_data[*] tapa_lane_valid tapa_lane_first}]
set_input_delay -clock tapb_fclk -min 200 [get_ports {tapb_lane_data[*] tapb_lane_valid tapb_lane_first}]
set_input_delay -clock tapb_fclk -max 1400 [get_ports {tapb_lane_data[*] tapb_lane_valid tapb_lane_first}]

# CORE CLOCK PORTS
set core_arrival [at_mean_arrival core_clk]

set_input_delay {*}$core_arrival -min 0 [get_ports {pt_in_data[*] pt_in_ctrl[*]}]
set_input_delay {*}$core_arrival -max 425 [get_ports {pt_in_data[*] pt_in_ctrl[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {pt_out_data[*] pt_out_ctrl[*]}]
set_output_delay {*}$core_arrival -max 425 [get_ports {pt_out_data[*] pt_out_ctrl[*]}]

set_output_delay {*}$core_arrival -min 0 [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$core_arrival -max 470 [get_ports {rec_data[*] rec_valid}]
set_input_delay {*}$core_arrival -min 0 [get_ports rec_ready]
set_input_delay {*}$core_arrival -max 520 [get_ports rec_ready]

# RING PORTS
set ring_arrival [at_mean_arrival ring_clk]

set_input_delay {*}$ring_arrival -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_arrival -max 4000 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {ring_out_data[*] ring_out_valid}]

# SCAN PORTS
if {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)} {
  # Layout only: the chain ports keep the hold relations of shift mode, with no delay outside, so that
  # hold is repaired at the heads and tails of the chains. Each port follows the clock of its chain.
  set tapa_arrival [at_mean_arrival tapa_fclk]
  set tapb_arrival [at_mean_arrival tapb_fclk]
  foreach {chains arrival} [list {0 1 2 3 4 5 6 7} $core_arrival {8 9} $tapa_arrival {10 11} $tapb_arrival {12} $ring_arrival] {
    foreach chain $chains {
      set_input_delay {*}$arrival 0 [get_ports "scan_in\[$chain\]"]
      set_output_delay {*}$arrival 0 [get_ports "scan_out\[$chain\]"]
    }
  }
} else {
  # The chain inputs are held at 0 in functional mode, like scan_en, so the chain heads carry nothing.
  set_case_analysis 0 [get_ports {scan_in[*]}]
  # The chain outputs have no port budget in this mode. They keep the crossing bound, so that they
  # stay timed.
  set_max_delay 400 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  # A chain output carries nothing in this mode, so no hold relation exists.
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# RESET INPUTS
# Each reset is asserted asynchronously and released through its own synchronizer.
set_max_delay 400 -ignore_clock_latency -from [get_ports {core_rst_n tapa_rst_n tapb_rst_n ring_rst_n}]
# The synchronizer takes the release, so no hold relation exists at its first stage.
set_false_path -hold -from [get_ports {core_rst_n tapa_rst_n tapb_rst_n ring_rst_n}]

# CROSSINGS
# Every path between two clocks ends at the first stage of a two-flop synchronizer, or at a register
# that takes a word only once a synchronized flag has qualified it. The bound keeps each Gray code and
# qualified word within a fraction of the faster period, whatever the clock trees do.

# Lane A FIFO, tap to core: Gray write pointer, event counters, reset handshake, qualified entries
set_max_delay 400 -ignore_clock_latency -from [get_clocks tapa_fclk] \
  -to [get_cells {u_tapa_fifo/u_wr_gray_sync/stage1* u_tapa_fifo/u_event_sync/stage1* u_tapa_fifo/u_tap_state_sync/stage1* u_tapa_fifo/rd_data*}]
# The clocks are unrelated, so no hold relation exists.
set_false_path -hold -from [get_clocks tapa_fclk] \
  -to [get_cells {u_tapa_fifo/u_wr_gray_sync/stage1* u_tapa_fifo/u_event_sync/stage1* u_tapa_fifo/u_tap_state_sync/stage1* u_tapa_fifo/rd_data*}]

# Lane A FIFO, core to tap: Gray read pointer, clear request
set_max_delay 400 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_cells {u_tapa_fifo/u_rd_gray_sync/stage1* u_tapa_fifo/u_clear_sync/stage1*}]
# The clocks are unrelated, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] \
  -to [get_cells {u_tapa_fifo/u_rd_gray_sync/stage1* u_tapa_fifo/u_clear_sync/stage1*}]

# Lane B FIFO, tap to core
set_max_delay 400 -ignore_clock_latency -from [get_clocks tapb_fclk] \
  -to [get_cells {u_tapb_fifo/u_wr_gray_sync/stage1* u_tapb_fifo/u_event_sync/stage1* u_tapb_fifo/u_tap_state_sync/stage1* u_tapb_fifo/rd_data*}]
# The clocks are unrelated, so no hold relation exists.
set_false_path -hold -from [get_clocks tapb_fclk] \
  -to [get_cells {u_tapb_fifo/u_wr_gray_sync/stage1* u_tapb_fifo/u_event_sync/stage1* u_tapb_fifo/u_tap_state_sync/stage1* u_tapb_fifo/rd_data*}]

# Lane B FIFO, core to tap
set_max_delay 400 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_cells {u_tapb_fifo/u_rd_gray_sync/stage1* u_tapb_fifo/u_clear_sync/stage1*}]
# The clocks are unrelated, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] \
  -to [get_cells {u_tapb_fifo/u_rd_gray_sync/stage1* u_tapb_fifo/u_clear_sync/stage1*}]

# Ring to core: request level, ring reset state, qualified request payload
set_max_delay 400 -ignore_clock_latency -from [get_clocks ring_clk] \
  -to [get_cells {u_control_regs/u_ring_sync/stage1* u_control_regs/access_write* u_control_regs/access_address* u_control_regs/access_wdata*}]
# The clocks are unrelated, so no hold relation exists.
set_false_path -hold -from [get_clocks ring_clk] \
  -to [get_cells {u_control_regs/u_ring_sync/stage1* u_control_regs/access_write* u_control_regs/access_address* u_control_regs/access_wdata*}]

# Core to ring: acknowledge level, qualified read data
set_max_delay 400 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_cells {u_ring_node/u_ack_sync/stage1* u_ring_node/answer_data*}]
# The clocks are unrelated, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] \
  -to [get_cells {u_ring_node/u_ack_sync/stage1* u_ring_node/answer_data*}]
