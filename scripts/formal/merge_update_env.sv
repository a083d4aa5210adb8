// Merge and connection update, with the key table's outputs to both left free.
module merge_update_env
  import fs_pkg::*;
#(
  parameter int LIMIT = 13       // records the buffer may hold
) (
  input  logic       clk,
  output logic       first,      // first step of the run, in which the state is still free
  output logic       rst_n,
  output logic       hit_admitted, // a hit at K2 was admitted five cycles before
  output logic       init_alone, // an init comes only with C1 to C4 empty and no hit
  output logic       room,       // C4 allocates only while an entry is free
  output logic [5:0] books,      // bookkeeping of the buffer, proved on the connection update alone
  output logic [5:0] holds       // one bit for each property of this model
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
  logic [7:0]   now_eighths;
  logic [4:0]   queue_count;
  logic         cm_done;
  logic         merge_hold;
  logic         hit_valid;
  logic [8:0]   hit_id;
  logic         hit_endpoint;
  logic         hit_lane;
  logic [23:0]  hit_psn;
  logic [7:0]   hit_opcode;
  logic [47:0]  hit_timestamp;
  logic         init_valid;
  logic [8:0]   init_id;

  // UNITS
  logic         a_head_pop;
  logic         b_head_pop;
  logic [4:0]   wb_count;
  logic         m_valid;
  logic [191:0] m_desc;
  logic         m_lane;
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
    .now_eighths  (now_eighths),
    .queue_count  (queue_count),
    .wb_count     (wb_count),
    .cm_done      (cm_done),
    .merge_hold   (merge_hold),
    .m_valid      (m_valid),
    .m_desc       (m_desc),
    .m_lane       (m_lane)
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

  // INTERNAL STATE
  localparam int DEPTH = WB_DEPTH;

  logic [DEPTH-1:0] wb_valid;
  logic [DEPTH-1:0] buffer_write;
  logic [8:0]       admit_history;
  logic [3:0]       in_flight;
  logic [3:0]       c_valid;

  assign wb_valid = u_conn_update.wb_valid;
  assign buffer_write = u_conn_update.buffer_write;
  assign admit_history = u_merge.admit_history;
  assign in_flight = u_merge.in_flight;
  assign c_valid = {u_conn_update.c4_valid, u_conn_update.c3_valid, u_conn_update.c2_valid, u_conn_update.c1_valid};

  // KEY TABLE AND BOOKKEEPING
  assign hit_admitted = !hit_valid || admit_history[4];
  assign init_alone = !init_valid || (c_empty && !hit_valid);
  assign room = !(u_conn_update.allocating && (&wb_valid));

  write_buffer_books u_books (
    .wb_valid   (wb_valid),
    .wb_id      (u_conn_update.wb_id),
    .wb_older   (u_conn_update.wb_older),
    .wb_count   (wb_count),
    .oldest     ({u_conn_update.oldest_bank1, u_conn_update.oldest_bank0, u_conn_update.oldest_any}),
    .drain      (u_conn_update.drain),
    .drain_any  (u_conn_update.drain_any),
    .holds      (books),
    .tree_holds ()
  );

  // ADMISSIONS IN FLIGHT
  // A descriptor admitted n + 1 cycles ago is in stage n, C1 to C4 being stages 5 to 8. Each one can
  // still add one buffer entry.
  assign holds[0] = (in_flight == 4'($countones(admit_history)));
  assign holds[1] = (c_valid & ~admit_history[8:5]) == 4'd0;
  assign holds[2] = (5'(in_flight) + wb_count) <= 5'd16;

  // BOUND
  // With at most LIMIT records held, an entry above LIMIT is never allocated or written.
  assign holds[3] = wb_count <= 5'(LIMIT);
  assign holds[4] = (wb_valid >> (LIMIT + 1)) == '0;
  assign holds[5] = (buffer_write >> (LIMIT + 1)) == '0;

endmodule
