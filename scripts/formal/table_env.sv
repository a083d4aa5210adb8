// Merge, key table and connection update as wired in the core, with every other input free.
module table_env
  import fs_pkg::*;
(
  input  logic       clk,
  output logic       first,      // first step of the run, in which the state is still free
  output logic       rst_n,
  output logic       held,       // the register block holds each command until the table takes it
  output logic       hit_admitted, // a hit at K2 was admitted five cycles before
  output logic       init_alone, // an init comes only with C1 to C4 empty and no hit
  output logic       install_shut, // the merge admits nothing while an install runs
  output logic [3:0] steps,      // the steps of the argument for install_shut
  output logic       init_seen,  // an init, for the cover run
  output logic       hit_seen    // a hit, for the cover run
);

  // FREE INPUTS
  // These nets have no driver, and the proof takes each of them as free in every step.
  logic         a_head_valid;
  logic [191:0] a_head_desc;
  logic         a_full;
  logic         a_waiting;
  logic         b_head_valid;
  logic [191:0] b_head_desc;
  logic         b_full;
  logic         b_waiting;
  logic [7:0]   idle_timeout;
  logic [31:0]  cycle_count;
  logic [4:0]   queue_count;
  logic [31:0]  hash_seed;
  logic [7:0]   req_timeout;
  logic [4:0]   req_shift;
  logic         flush_request;
  logic         install_request;
  logic [31:0]  install_ip0;
  logic [23:0]  install_qp0;
  logic [31:0]  install_ip1;
  logic [23:0]  install_qp1;

  // UNITS
  logic         flush_started;
  logic         install_started;
  logic         a_head_pop;
  logic         b_head_pop;
  logic [4:0]   wb_count;
  logic         cm_done;
  logic         merge_hold;
  logic         m_valid;
  logic [191:0] m_desc;
  logic         m_lane;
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
  logic         record_valid;
  logic [127:0] record_data;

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
    .now_eighths  (cycle_count[10:3]),
    .queue_count  (queue_count),
    .wb_count     (wb_count),
    .cm_done      (cm_done),
    .merge_hold   (merge_hold),
    .m_valid      (m_valid),
    .m_desc       (m_desc),
    .m_lane       (m_lane)
  );

  key_table u_key_table (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .walk_pending     (),
    .install_refused  (),
    .install_kept     (),
    .install_id       (),
    .id_count         (),
    .ev_miss          (),
    .ev_cm_req        (),
    .ev_cm_retry      (),
    .ev_install       (),
    .ev_refused       (),
    .ev_rep_unmatched (),
    .ev_cm_other      (),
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

  conn_update u_conn_update (
    .clk           (clk),
    .rst_n         (rst_n),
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

  // START
  initial first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // COMMANDS
  // A flush or install request stays up from its rise until the table reports its start or end.
  logic flush_up;
  logic install_up;

  always_ff @(posedge clk) begin
    flush_up <= rst_n && flush_request && !flush_started;
    install_up <= rst_n && install_request && !install_started;
  end

  assign held = (!flush_up || flush_request) && (!install_up || install_request);

  // KEY TABLE
  assign hit_admitted = !hit_valid || u_merge.admit_history[4];
  assign init_alone = !init_valid || (c_empty && !hit_valid);
  assign init_seen = init_valid;
  assign hit_seen = hit_valid;
  assign install_shut = u_key_table.install_idle || u_merge.cm_inflight || merge_hold;

  // A REQ or REP from M to K2 holds the merge, and so does a REP's install until its cm_done. A ring
  // install runs only while its request is up, which holds the merge, and no cm_done comes during an
  // install.
  logic cm_in_pipe;

  assign cm_in_pipe = (m_valid && ((u_key_table.m_kind == 3'd1) || (u_key_table.m_kind == 3'd2))) ||
                      (u_key_table.h1_valid && ((u_key_table.h1_kind == 3'd1) || (u_key_table.h1_kind == 3'd2))) ||
                      (u_key_table.h2_valid && ((u_key_table.h2_kind == 3'd1) || (u_key_table.h2_kind == 3'd2))) ||
                      (u_key_table.k1_valid && ((u_key_table.k1_kind == 3'd1) || (u_key_table.k1_kind == 3'd2))) ||
                      (u_key_table.k2_valid && ((u_key_table.k2_kind == 3'd1) || (u_key_table.k2_kind == 3'd2)));
  assign steps[0] = !cm_in_pipe || u_merge.cm_inflight;
  assign steps[1] = u_key_table.install_idle || u_key_table.install_from_rep || install_up;
  assign steps[2] = u_key_table.install_idle || !u_key_table.install_from_rep || u_merge.cm_inflight;
  assign steps[3] = !cm_done || u_key_table.install_idle;

endmodule
