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
  output logic [127:0] rec_data,
  input  logic         rec_ready,
  output logic         record_taken   // one cycle after each transfer
);

  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;

  logic [STORE_DEPTH-1:0][127:0] store;
  logic [3:0]                    read_index;
  logic [3:0]                    write_index;
  logic [3:0]                    store_count;
  logic                          taken;
  logic                          load_output;
  logic                          store_empty;
  logic                          store_read;
  logic                          store_write;

  assign taken = rec_valid && rec_ready;
  assign load_output = !rec_valid || taken;
  assign store_empty = (store_count == 4'd0);
  assign store_read = load_output && !store_empty;
  assign store_write = record_valid && !(load_output && store_empty);

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (load_output) begin
      rec_valid <= !store_empty || record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      rec_data <= store[read_index];
    end else if (load_output && record_valid) begin
      rec_data <= record_data;
    end
  end

  // STORE
  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_index] <= record_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      store_count <= '0;
      queue_count <= '0;
      record_taken <= 1'b0;
    end else begin
      if (store_read) begin
        read_index <= (read_index == 4'(STORE_DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
      end
      if (store_write) begin
        write_index <= (write_index == 4'(STORE_DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
      end
      store_count <= store_count + {3'd0, store_write} - {3'd0, store_read};
      queue_count <= queue_count + {4'd0, record_valid} - {4'd0, taken};
      record_taken <= taken;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 5'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !(store_write && !store_read && (store_count == 4'(STORE_DEPTH))));
  assert property (@(posedge clk) disable iff (!rst_n) queue_count == {1'b0, store_count} + {4'd0, rec_valid});

endmodule
