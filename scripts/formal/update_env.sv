// Connection update alone, with its inputs from the key table free.
module update_env (
  input  logic       clk,
  output logic       first,      // first step of the run, in which the state is still free
  output logic       rst_n,
  output logic       init_alone, // an init comes only with C1 to C4 empty and no hit
  output logic       room,       // C4 allocates only while an entry is free
  output logic [3:0] books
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

  write_buffer_books u_books (
    .clk          (clk),
    .rst_n        (rst_n),
    .wb_valid     (u_conn_update.wb_valid),
    .wb_id        (u_conn_update.wb_id),
    .wb_older     (u_conn_update.wb_older),
    .wb_count     (wb_count),
    .buffer_write (u_conn_update.buffer_write),
    .drain        (u_conn_update.drain),
    .init_match   (u_conn_update.init_match),
    .holds        (books)
  );

endmodule
