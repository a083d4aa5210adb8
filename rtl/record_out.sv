// Flow record queue in front of the east record port.
module record_out
  import fs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         record_valid,
  input  logic [127:0] record_data,
  output logic [4:0]   queue_count,   // records held, output register included
  output logic         rec_valid,
  output logic [127:0] rec_word,      // rec_data with the sequence bit
  input  logic         rec_ready,
  output logic         record_taken,  // one cycle after each transfer
  output logic         gap_taken,     // the same, for a record with PSN status GAP
  output logic         behind_taken   // the same, for a record with PSN status BEHIND
);

  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;

  logic [127:0]                  rec_data;
  logic [STORE_DEPTH-1:0][127:0] store;
  logic [3:0]                    read_index;
  logic [3:0]                    write_index;
  logic [3:0]                    store_count;

  // STORE WRITE
  // Every record is written at the write index, also one that goes straight to the output register.
  // That slot is free or read in the same cycle, and only a counted write moves the index, so the
  // store enables stay off rec_ready.
  always_ff @(posedge clk) begin
    if (record_valid) begin
      store[write_index] <= record_data;
    end
  end

  // NEXT STATE, ONE SET PER VALUE OF REC_READY
  // The head advances when it is taken or empty. Both outcomes are prepared from registers, so
  // rec_ready only selects between them in front of each register.
  logic         store_empty;
  logic         have_next;
  logic [127:0] next_data;
  logic [3:0]   read_next;
  logic [3:0]   write_next;

  // The prepared values stay as nets, so that rec_ready remains the last select in front of every
  // register. Without the keep, synthesis merges them into a deeper select behind rec_ready.
  (* keep *) logic         advance_valid;
  (* keep *) logic [127:0] advance_data;
  (* keep *) logic [3:0]   advance_read_index;
  (* keep *) logic [3:0]   advance_write_index;
  (* keep *) logic [3:0]   advance_store_count;

  (* keep *) logic         stall_valid;
  (* keep *) logic [127:0] stall_data;
  (* keep *) logic [3:0]   stall_read_index;
  (* keep *) logic [3:0]   stall_write_index;
  (* keep *) logic [3:0]   stall_store_count;

  (* keep *) logic [4:0]   ready_queue_count;
  (* keep *) logic [4:0]   stall_queue_count;

  assign store_empty = (store_count == 4'd0);
  assign have_next = !store_empty || record_valid;
  assign next_data = store_empty ? record_data : store[read_index];
  assign read_next = (read_index == 4'(STORE_DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
  assign write_next = (write_index == 4'(STORE_DEPTH - 1)) ? 4'd0 : write_index + 4'd1;

  // head taken or empty
  assign advance_valid = have_next;
  assign advance_data = have_next ? next_data : rec_data;
  assign advance_read_index = store_empty ? read_index : read_next;
  assign advance_write_index = (record_valid && !store_empty) ? write_next : write_index;
  assign advance_store_count = store_empty ? 4'd0 : store_count - 4'd1 + {3'd0, record_valid};

  // rec_ready low: a valid head holds, an empty head still loads
  assign stall_valid = rec_valid || advance_valid;
  assign stall_data = rec_valid ? rec_data : advance_data;
  assign stall_read_index = rec_valid ? read_index : advance_read_index;
  assign stall_write_index = rec_valid ? (record_valid ? write_next : write_index) : advance_write_index;
  assign stall_store_count = rec_valid ? store_count + {3'd0, record_valid} : advance_store_count;

  assign ready_queue_count = queue_count + {4'd0, record_valid} - {4'd0, rec_valid};
  assign stall_queue_count = queue_count + {4'd0, record_valid};

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= rec_ready ? advance_valid : stall_valid;
    end
  end

  always_ff @(posedge clk) begin
    rec_data <= rec_ready ? advance_data : stall_data;
  end

  // SEQUENCE BIT
  // Bit 48 of the record counts the records taken since the last core reset, modulo 2. Its flop has
  // no reset pin, so the clear is synchronous, and it waits for rec_valid to fall: the reset reaches
  // this flop and rec_valid by different wires, and a record still offered must keep its bit.
  logic rec_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!rec_valid) begin
        rec_sequence <= 1'b0;
      end
    end else if (rec_valid && rec_ready) begin
      rec_sequence <= !rec_sequence;
    end
  end

  assign rec_word = {rec_data[127:49], rec_sequence, rec_data[47:0]};

  // QUEUE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      store_count <= '0;
      queue_count <= '0;
      record_taken <= 1'b0;
      gap_taken <= 1'b0;
      behind_taken <= 1'b0;
    end else begin
      read_index <= rec_ready ? advance_read_index : stall_read_index;
      write_index <= rec_ready ? advance_write_index : stall_write_index;
      store_count <= rec_ready ? advance_store_count : stall_store_count;
      queue_count <= rec_ready ? ready_queue_count : stall_queue_count;
      record_taken <= rec_valid && rec_ready;
      gap_taken <= rec_valid && rec_ready && (rec_data[FLOW_STATUS_LSB +: 2] == STATUS_GAP);
      behind_taken <= rec_valid && rec_ready && (rec_data[FLOW_STATUS_LSB +: 2] == STATUS_BEHIND);
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) (rec_sequence != $past(rec_sequence)) |-> $past(!rec_valid || rec_ready));
  assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 5'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !(record_valid && rec_valid && !rec_ready && (store_count == 4'(STORE_DEPTH))));
  assert property (@(posedge clk) disable iff (!rst_n) queue_count == {1'b0, store_count} + {4'd0, rec_valid});

endmodule
