// Connection update alone, with its inputs from the key table free.
module update_env
  import fs_pkg::*;
(
  input  logic       clk,
  output logic       first,      // first step of the run, in which the state is still free
  output logic       rst_n,
  output logic       init_alone, // an init comes only with C1 to C4 empty and no hit
  output logic       room,       // C4 allocates only while an entry is free
  output logic [5:0] books,      // bookkeeping of the buffer, one bit for each property
  output logic [2:0][WB_DEPTH-2:0] tree_holds, // each node of the trees that name the oldest entries
  output logic [2:0] seen        // events for the cover run
);

  // FREE INPUTS
  // These nets have no driver, and the proof takes each of them as free in every step.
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
  logic [4:0]   wb_count;
  logic         record_valid;
  logic [127:0] record_data;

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

  initial first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign init_alone = !init_valid || (c_empty && !hit_valid);
  assign room = !(u_conn_update.allocating && (&u_conn_update.wb_valid));

  // COVER
  // A drain in the same step as an allocation, an init that clears an entry, and a drain from bank 1
  // with the oldest entry in bank 0.
  assign seen[0] = u_conn_update.allocating && u_conn_update.drain_removes;
  assign seen[1] = u_conn_update.init_removes;
  assign seen[2] = u_conn_update.drain_bank1 && !u_conn_update.any_drain_bank1;

  write_buffer_books u_books (
    .wb_valid   (u_conn_update.wb_valid),
    .wb_id      (u_conn_update.wb_id),
    .wb_older   (u_conn_update.wb_older),
    .wb_count   (wb_count),
    .oldest     ({u_conn_update.oldest_bank1, u_conn_update.oldest_bank0, u_conn_update.oldest_any}),
    .drain      (u_conn_update.drain),
    .drain_any  (u_conn_update.drain_any),
    .holds      (books),
    .tree_holds (tree_holds)
  );

endmodule
