// RoCE flow stitcher that turns two tapped lanes into flow records.
module flow_stitcher #(
  parameter int FIFO_DEPTH = 6
) (
  // core
  input  logic         core_clk,
  input  logic         core_rst_n,

  // tap lane A
  input  logic         tapa_fclk,
  input  logic         tapa_rst_n,
  input  logic [95:0]  tapa_lane_data,
  input  logic         tapa_lane_valid,
  input  logic         tapa_lane_first,

  // tap lane B
  input  logic         tapb_fclk,
  input  logic         tapb_rst_n,
  input  logic [95:0]  tapb_lane_data,
  input  logic         tapb_lane_valid,
  input  logic         tapb_lane_first,

  // pass-through
  input  logic [511:0] pt_in_data,
  input  logic [39:0]  pt_in_ctrl,
  output logic [511:0] pt_out_data,
  output logic [39:0]  pt_out_ctrl,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // flow records
  output logic [127:0] rec_data,
  output logic         rec_valid,
  input  logic         rec_ready,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  // The reserved byte of a descriptor does not cross the FIFO, because the core
  // writes the arrival time there.
  localparam int FIFO_WIDTH = 184;

  // RESETS
  logic core_reset_n;
  logic tapa_reset_n;
  logic tapb_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n_sync  (core_reset_n)
  );

  reset_sync u_tapa_reset_sync (
    .clk         (tapa_fclk),
    .async_rst_n (tapa_rst_n),
    .rst_n_sync  (tapa_reset_n)
  );

  reset_sync u_tapb_reset_sync (
    .clk         (tapb_fclk),
    .async_rst_n (tapb_rst_n),
    .rst_n_sync  (tapb_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .rst_n_sync  (ring_reset_n)
  );

  logic [31:0] cycle_count;   // core cycles since reset, from the register block

  // LANE A
  logic         tapa_open;
  logic         tapa_desc_valid;
  logic [191:0] tapa_desc;
  logic         tapa_seq_error;
  logic         fifoa_valid;
  logic [191:8] fifoa_desc;
  logic         fifoa_pop;
  logic         drop_a;
  logic         seqerr_a;
  logic         a_head_valid;
  logic [191:0] a_head_desc;
  logic         a_full;
  logic         a_waiting;
  logic         a_head_pop;

  tap_capture u_tapa_capture (
    .clk        (tapa_fclk),
    .lane_data  (tapa_lane_data),
    .lane_valid (tapa_lane_valid),
    .lane_first (tapa_lane_first),
    .open       (tapa_open),
    .desc_valid (tapa_desc_valid),
    .desc       (tapa_desc),
    .seq_error  (tapa_seq_error)
  );

  async_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (FIFO_WIDTH)
  ) u_tapa_fifo (
    .test_enable     (scan_en),
    .wr_clk          (tapa_fclk),
    .wr_rst_n        (tapa_reset_n),
    .wr_valid        (tapa_desc_valid),
    .wr_data         (tapa_desc[191:8]),
    .wr_seq_error    (tapa_seq_error),
    .wr_open         (tapa_open),
    .rd_clk          (core_clk),
    .rd_rst_n        (core_reset_n),
    .rd_valid        (fifoa_valid),
    .rd_data         (fifoa_desc),
    .rd_pop          (fifoa_pop),
    .drop_event      (drop_a),
    .seq_error_event (seqerr_a)
  );

  reorder_buffer u_reorder_a (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .now_eighths (cycle_count[10:3]),
    .fifo_valid  (fifoa_valid),
    .fifo_desc   (fifoa_desc),
    .fifo_pop    (fifoa_pop),
    .head_valid  (a_head_valid),
    .head_desc   (a_head_desc),
    .full        (a_full),
    .waiting     (a_waiting),
    .head_pop    (a_head_pop)
  );

  // LANE B
  logic         tapb_open;
  logic         tapb_desc_valid;
  logic [191:0] tapb_desc;
  logic         tapb_seq_error;
  logic         fifob_valid;
  logic [191:8] fifob_desc;
  logic         fifob_pop;
  logic         drop_b;
  logic         seqerr_b;
  logic         b_head_valid;
  logic [191:0] b_head_desc;
  logic         b_full;
  logic         b_waiting;
  logic         b_head_pop;

  tap_capture u_tapb_capture (
    .clk        (tapb_fclk),
    .lane_data  (tapb_lane_data),
    .lane_valid (tapb_lane_valid),
    .lane_first (tapb_lane_first),
    .open       (tapb_open),
    .desc_valid (tapb_desc_valid),
    .desc       (tapb_desc),
    .seq_error  (tapb_seq_error)
  );

  async_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (FIFO_WIDTH)
  ) u_tapb_fifo (
    .test_enable     (scan_en),
    .wr_clk          (tapb_fclk),
    .wr_rst_n        (tapb_reset_n),
    .wr_valid        (tapb_desc_valid),
    .wr_data         (tapb_desc[191:8]),
    .wr_seq_error    (tapb_seq_error),
    .wr_open         (tapb_open),
    .rd_clk          (core_clk),
    .rd_rst_n        (core_reset_n),
    .rd_valid        (fifob_valid),
    .rd_data         (fifob_desc),
    .rd_pop          (fifob_pop),
    .drop_event      (drop_b),
    .seq_error_event (seqerr_b)
  );

  reorder_buffer u_reorder_b (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .now_eighths (cycle_count[10:3]),
    .fifo_valid  (fifob_valid),
    .fifo_desc   (fifob_desc),
    .fifo_pop    (fifob_pop),
    .head_valid  (b_head_valid),
    .head_desc   (b_head_desc),
    .full        (b_full),
    .waiting     (b_waiting),
    .head_pop    (b_head_pop)
  );

  // MERGE
  logic [7:0]   idle_timeout;
  logic [4:0]   queue_count;
  logic [4:0]   wb_count;
  logic         cm_done;
  logic         merge_hold;
  logic         m_valid;
  logic [191:0] m_desc;
  logic         m_lane;

  ts_merge u_merge (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .a_head_valid (a_head_valid),
    .a_head_desc  (a_head_desc),
    .a_full       (a_full),
    .a_waiting    (a_waiting),
    .a_head_pop   (a_head_pop),
    .b_head_valid (b_head_valid),
    .b_head_desc  (b_head_desc),
    .b_full       (b_full),
    .b_waiting    (b_waiting),
    .b_head_pop   (b_head_pop),
    .idle_timeout (idle_timeout),
    .now_eighths  (cycle_count[10:3]),
    .queue_count  (queue_count),
    .wb_count     (wb_count),
    .cm_done      (cm_done),
    .merge_hold   (merge_hold),
    .m_valid      (m_valid),
    .m_desc       (m_desc),
    .m_lane       (m_lane)
  );

  // KEY TABLE
  logic [31:0]  hash_seed;
  logic [7:0]   req_timeout;
  logic [4:0]   req_shift;
  logic         flush_request;
  logic         flush_started;
  logic         install_request;
  logic [31:0]  install_ip0;
  logic [23:0]  install_qp0;
  logic [31:0]  install_ip1;
  logic [23:0]  install_qp1;
  logic         install_started;
  logic         walk_pending;
  logic         install_refused;
  logic         install_kept;
  logic [8:0]   install_id;
  logic [9:0]   id_count;
  logic         ev_miss;
  logic         ev_cm_req;
  logic         ev_cm_retry;
  logic         ev_install;
  logic         ev_refused;
  logic         ev_rep_unmatched;
  logic         ev_cm_other;
  logic         hit_valid;
  logic [8:0]   hit_id;
  logic         hit_endpoint;
  logic         hit_lane;
  logic [23:0]  hit_psn;
  logic [7:0]   hit_opcode;
  logic [47:0]  hit_timestamp;
  logic         init_valid;
  logic [8:0]   init_id;
  logic         c_empty;

  key_table u_key_table (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .m_valid          (m_valid),
    .m_desc           (m_desc[191:24]),
    .m_lane           (m_lane),
    .merge_hold       (merge_hold),
    .cm_done          (cm_done),
    .hash_seed        (hash_seed),
    .req_timeout      (req_timeout),
    .req_shift        (req_shift),
    .cycle_count      (cycle_count[30:0]),
    .flush_request    (flush_request),
    .flush_started    (flush_started),
    .install_request  (install_request),
    .install_ip0      (install_ip0),
    .install_qp0      (install_qp0),
    .install_ip1      (install_ip1),
    .install_qp1      (install_qp1),
    .install_started  (install_started),
    .walk_pending     (walk_pending),
    .install_refused  (install_refused),
    .install_kept     (install_kept),
    .install_id       (install_id),
    .id_count         (id_count),
    .ev_miss          (ev_miss),
    .ev_cm_req        (ev_cm_req),
    .ev_cm_retry      (ev_cm_retry),
    .ev_install       (ev_install),
    .ev_refused       (ev_refused),
    .ev_rep_unmatched (ev_rep_unmatched),
    .ev_cm_other      (ev_cm_other),
    .hit_valid        (hit_valid),
    .hit_id           (hit_id),
    .hit_endpoint     (hit_endpoint),
    .hit_lane         (hit_lane),
    .hit_psn          (hit_psn),
    .hit_opcode       (hit_opcode),
    .hit_timestamp    (hit_timestamp),
    .init_valid       (init_valid),
    .init_id          (init_id),
    .c_empty          (c_empty)
  );

  // CONNECTION UPDATE AND RECORDS
  logic         record_valid;
  logic [127:0] record_data;
  logic         record_taken;
  logic         gap_taken;
  logic         behind_taken;

  conn_update u_conn_update (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .hit_valid     (hit_valid),
    .hit_id        (hit_id),
    .hit_endpoint  (hit_endpoint),
    .hit_lane      (hit_lane),
    .hit_psn       (hit_psn),
    .hit_opcode    (hit_opcode),
    .hit_timestamp (hit_timestamp),
    .init_valid    (init_valid),
    .init_id       (init_id),
    .c_empty       (c_empty),
    .wb_count      (wb_count),
    .record_valid  (record_valid),
    .record_data   (record_data)
  );

  record_out u_record_out (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .record_valid (record_valid),
    .record_data  (record_data),
    .queue_count  (queue_count),
    .rec_valid    (rec_valid),
    .rec_word     (rec_data),
    .rec_ready    (rec_ready),
    .record_taken (record_taken),
    .gap_taken    (gap_taken),
    .behind_taken (behind_taken)
  );

  // RING AND REGISTERS
  logic        ring_req;
  logic        ring_write;
  logic [5:0]  ring_address;
  logic [31:0] ring_wdata;
  logic        ring_ack;
  logic [31:0] ring_rdata;

  ring_node u_ring_node (
    .clk         (ring_clk),
    .rst_n       (ring_reset_n),
    .in_data     (ring_in_data),
    .in_valid    (ring_in_valid),
    .out_data    (ring_out_data),
    .out_valid   (ring_out_valid),
    .req         (ring_req),
    .req_write   (ring_write),
    .req_address (ring_address),
    .req_wdata   (ring_wdata),
    .ack         (ring_ack),
    .rdata       (ring_rdata),
    .core_rst_n  (core_reset_n)
  );

  control_regs u_control_regs (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .ring_rst_n       (ring_reset_n),
    .ring_req         (ring_req),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_wdata       (ring_wdata),
    .ring_ack         (ring_ack),
    .ring_rdata       (ring_rdata),
    .hash_seed        (hash_seed),
    .idle_timeout     (idle_timeout),
    .req_timeout      (req_timeout),
    .req_shift        (req_shift),
    .install_ip0      (install_ip0),
    .install_qp0      (install_qp0),
    .install_ip1      (install_ip1),
    .install_qp1      (install_qp1),
    .cycle_count      (cycle_count),
    .flush_request    (flush_request),
    .flush_started    (flush_started),
    .install_request  (install_request),
    .install_started  (install_started),
    .walk_pending     (walk_pending),
    .install_refused  (install_refused),
    .install_kept     (install_kept),
    .install_id       (install_id),
    .id_count         (id_count),
    .ev_desc_a        (fifoa_pop),
    .ev_desc_b        (fifob_pop),
    .ev_drop_a        (drop_a),
    .ev_drop_b        (drop_b),
    .ev_seqerr_a      (seqerr_a),
    .ev_seqerr_b      (seqerr_b),
    .ev_record        (record_taken),
    .ev_miss          (ev_miss),
    .ev_cm_req        (ev_cm_req),
    .ev_cm_retry      (ev_cm_retry),
    .ev_install       (ev_install),
    .ev_refused       (ev_refused),
    .ev_rep_unmatched (ev_rep_unmatched),
    .ev_cm_other      (ev_cm_other),
    .ev_gap           (gap_taken),
    .ev_behind        (behind_taken)
  );

  // PASS-THROUGH
  pass_through u_pass_through (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .in_data  (pt_in_data),
    .in_ctrl  (pt_in_ctrl),
    .out_data (pt_out_data),
    .out_ctrl (pt_out_ctrl)
  );

  // SCAN
  assign scan_out = '0;

endmodule
