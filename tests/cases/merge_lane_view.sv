// The merge with m_lane seen only while m_valid is high, as the key table reads it.
module merge_lane_view
  import fs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         a_head_valid,
  input  logic [191:0] a_head_desc,
  input  logic         a_full,
  input  logic         a_waiting,
  output logic         a_head_pop,
  input  logic         b_head_valid,
  input  logic [191:0] b_head_desc,
  input  logic         b_full,
  input  logic         b_waiting,
  output logic         b_head_pop,
  input  logic [7:0]   idle_timeout,
  input  logic [7:0]   now_eighths,
  input  logic [4:0]   queue_count,
  input  logic [4:0]   wb_count,
  input  logic         cm_done,
  input  logic         merge_hold,
  output logic         m_valid,
  output logic [191:0] m_desc,
  output logic         m_lane_seen
);

  logic m_lane;

  ts_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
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
    .now_eighths  (now_eighths),
    .queue_count  (queue_count),
    .wb_count     (wb_count),
    .cm_done      (cm_done),
    .merge_hold   (merge_hold),
    .m_valid      (m_valid),
    .m_desc       (m_desc),
    .m_lane       (m_lane)
  );

  assign m_lane_seen = m_valid && m_lane;

endmodule
