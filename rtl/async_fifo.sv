// Descriptor FIFO from a tap clock into the core clock, with its reset handshake.
module async_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 192
) (
  input  logic             test_enable,

  // write side, tap clock
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_seq_error,
  output logic             wr_open,

  // read side, core clock
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop,
  output logic             drop_event,
  output logic             seq_error_event
);

  localparam int COUNT = 2 * DEPTH;
  localparam int PTR_W = $clog2(COUNT);
  localparam int INDEX_W = $clog2(DEPTH);

  // Counts run through the middle of the reflected Gray cycle of 2^PTR_W codes.
  // The first and last code used then differ in the top bit alone, so the wrap
  // is a one-bit step for any depth.
  localparam int OFFSET = ((1 << PTR_W) - COUNT) / 2;

  // CODES
  function automatic logic [PTR_W-1:0] pointer_gray(input logic [PTR_W-1:0] count);
    logic [PTR_W-1:0] code;
    code = count + PTR_W'(OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] pointer_count(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] code;
    code[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      code[i] = code[i+1] ^ gray[i];
    end
    return code - PTR_W'(OFFSET);
  endfunction

  function automatic logic [PTR_W-1:0] pointer_next(input logic [PTR_W-1:0] count);
    return (count == PTR_W'(COUNT - 1)) ? '0 : count + 1'b1;
  endfunction

  function automatic logic [INDEX_W-1:0] pointer_index(input logic [PTR_W-1:0] count);
    return (count >= PTR_W'(DEPTH)) ? INDEX_W'(count - PTR_W'(DEPTH)) : INDEX_W'(count);
  endfunction

  function automatic logic [7:0] event_next(input logic [7:0] gray);
    logic [7:0] code;
    code[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      code[i] = code[i+1] ^ gray[i];
    end
    code = code + 8'd1;
    return code ^ (code >> 1);
  endfunction

  // BETWEEN THE SIDES
  logic             tap_in_reset;
  logic             tap_ack;
  logic [PTR_W-1:0] wr_gray;
  logic [7:0]       drop_gray;
  logic [7:0]       seq_error_gray;
  logic             core_clear;
  logic [PTR_W-1:0] rd_gray;

  // WRITE SIDE
  logic             clear_sync;
  logic [PTR_W-1:0] rd_gray_sync;
  logic [PTR_W-1:0] rd_count_seen;
  logic [PTR_W-1:0] wr_count;
  logic [INDEX_W-1:0] wr_index;
  logic             full;
  logic             write;
  logic             drop;
  logic             sequence_error;

  sync_bit #(.WIDTH(1)) u_clear_sync (
    .clk      (wr_clk),
    .data_in  (core_clear),
    .data_out (clear_sync)
  );

  sync_bit #(.WIDTH(PTR_W)) u_rd_gray_sync (
    .clk      (wr_clk),
    .data_in  (rd_gray),
    .data_out (rd_gray_sync)
  );

  assign wr_open = wr_rst_n && !tap_in_reset && !tap_ack && !clear_sync;
  assign rd_count_seen = pointer_count(rd_gray_sync);
  assign wr_index = pointer_index(wr_count);
  assign full = ({1'b0, wr_count} == {1'b0, rd_count_seen} + (PTR_W+1)'(DEPTH)) ||
                ({1'b0, rd_count_seen} == {1'b0, wr_count} + (PTR_W+1)'(DEPTH));
  assign write = wr_open && wr_valid && !full;
  assign drop = wr_open && wr_valid && full;
  assign sequence_error = wr_open && wr_seq_error;

  // handshake
  // A clear request still seen from the round before can end the flag only when the
  // whole tap reset fell inside that round, while both pointers were clear. The read
  // side then sees the flag fall no later than the acknowledge, and starts no round.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      tap_in_reset <= 1'b1;
    end else if (clear_sync) begin
      tap_in_reset <= 1'b0;
    end
  end

  always_ff @(posedge wr_clk) begin
    tap_ack <= clear_sync;
  end

  // pointer and event counters, cleared while the read side is clearing
  always_ff @(posedge wr_clk) begin
    if (clear_sync) begin
      wr_count <= '0;
      wr_gray <= pointer_gray('0);
    end else if (write) begin
      wr_count <= pointer_next(wr_count);
      wr_gray <= pointer_gray(pointer_next(wr_count));
    end
  end

  always_ff @(posedge wr_clk) begin
    if (clear_sync) begin
      drop_gray <= '0;
      seq_error_gray <= '0;
    end else begin
      if (drop) begin
        drop_gray <= event_next(drop_gray);
      end
      if (sequence_error) begin
        seq_error_gray <= event_next(seq_error_gray);
      end
    end
  end

  // ENTRIES
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (write && (wr_index == INDEX_W'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= wr_data;
    end

    assign entries[i] = entry;
  end

  // READ SIDE
  logic             tap_in_reset_sync;
  logic             tap_ack_sync;
  logic [PTR_W-1:0] wr_gray_sync;
  logic [7:0]       drop_gray_sync;
  logic [7:0]       seq_error_gray_sync;
  logic [PTR_W-1:0] rd_count;
  logic [PTR_W-1:0] wr_count_seen;
  logic             clear_wanted;     // core reset still waiting for its round
  logic             clear_request;
  logic             reset_long;
  logic             read_enable;
  logic             pointer_clear;
  logic             head_valid;
  logic             head_load;
  logic [7:0]       drops_seen;
  logic [7:0]       seq_errors_seen;
  logic             drop_step;
  logic             seq_error_step;

  sync_bit #(.WIDTH(2)) u_tap_state_sync (
    .clk      (rd_clk),
    .data_in  ({tap_in_reset, tap_ack}),
    .data_out ({tap_in_reset_sync, tap_ack_sync})
  );

  sync_bit #(.WIDTH(PTR_W)) u_wr_gray_sync (
    .clk      (rd_clk),
    .data_in  (wr_gray),
    .data_out (wr_gray_sync)
  );

  sync_bit #(.WIDTH(16)) u_event_sync (
    .clk      (rd_clk),
    .data_in  ({drop_gray, seq_error_gray}),
    .data_out ({drop_gray_sync, seq_error_gray_sync})
  );

  assign clear_request = !rd_rst_n || tap_in_reset_sync || clear_wanted;
  assign read_enable = !core_clear && !tap_ack_sync && !clear_request;
  assign pointer_clear = core_clear && tap_ack_sync;
  assign wr_count_seen = pointer_count(wr_gray_sync);
  assign head_load = read_enable && !head_valid && (rd_count != wr_count_seen);
  assign rd_valid = head_valid && read_enable;

  // handshake
  // A round starts only once the acknowledge of the one before has fallen, so that it
  // never takes an old acknowledge. A core reset that comes while it waits is kept.
  always_ff @(posedge rd_clk) begin
    if (reset_long || (clear_request && !tap_ack_sync)) begin
      core_clear <= 1'b1;
    end else if (tap_ack_sync && rd_rst_n && !tap_in_reset_sync) begin
      core_clear <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (core_clear) begin
      clear_wanted <= 1'b0;
    end else if (!rd_rst_n) begin
      clear_wanted <= 1'b1;
    end
  end

  // A core reset of 16 cycles starts a round whatever the acknowledge shows. The
  // acknowledge of an earlier round falls within 11 core cycles, so this changes nothing
  // in operation and only gives flops that start unknown in simulation a known round.
  localparam int LONG_RESET = 16;

  logic [LONG_RESET-1:0] reset_cycles;

  always_ff @(posedge rd_clk) begin
    if (rd_rst_n) begin
      reset_cycles <= '0;
    end else begin
      reset_cycles <= {reset_cycles[LONG_RESET-2:0], 1'b1};
    end
  end

  assign reset_long = reset_cycles[LONG_RESET-1];

  // head copy of the entry at the read pointer; the pointer moves on its pop
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || core_clear) begin
      head_valid <= 1'b0;
    end else if (rd_pop) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end
  end

  // an AND-OR select, so that no index past the last entry reads anything
  logic [INDEX_W-1:0] rd_index;
  logic [WIDTH-1:0]   rd_entry;

  assign rd_index = pointer_index(rd_count);

  always_comb begin
    rd_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rd_entry = rd_entry | (entries[i] & {WIDTH{rd_index == INDEX_W'(i)}});
    end
  end

  always_ff @(posedge rd_clk) begin
    if (head_load) begin
      rd_data <= rd_entry;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pointer_clear) begin
      rd_count <= '0;
      rd_gray <= pointer_gray('0);
    end else if (rd_pop && rd_valid) begin
      rd_count <= pointer_next(rd_count);
      rd_gray <= pointer_gray(pointer_next(rd_count));
    end
  end

  // event counters: one step of the seen copy per pulse, so no step is lost
  assign drop_step = read_enable && (drop_gray_sync != (drops_seen ^ (drops_seen >> 1)));
  assign seq_error_step = read_enable && (seq_error_gray_sync != (seq_errors_seen ^ (seq_errors_seen >> 1)));

  always_ff @(posedge rd_clk) begin
    if (pointer_clear) begin
      drops_seen <= '0;
      seq_errors_seen <= '0;
    end else begin
      if (drop_step) begin
        drops_seen <= drops_seen + 8'd1;
      end
      if (seq_error_step) begin
        seq_errors_seen <= seq_errors_seen + 8'd1;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      drop_event <= 1'b0;
      seq_error_event <= 1'b0;
    end else begin
      drop_event <= drop_step;
      seq_error_event <= seq_error_step;
    end
  end

  // ASSERTIONS
  // Every code that crosses moves by one bit, except when the handshake clears it.
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n) (!$past(clear_sync) && (wr_gray != $past(wr_gray))) |-> $onehot(wr_gray ^ $past(wr_gray)));
  assert property (@(posedge rd_clk) disable iff (!rd_rst_n) (!$past(pointer_clear) && (rd_gray != $past(rd_gray))) |-> $onehot(rd_gray ^ $past(rd_gray)));
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n) (!$past(clear_sync) && (drop_gray != $past(drop_gray))) |-> $onehot(drop_gray ^ $past(drop_gray)));
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n) (!$past(clear_sync) && (seq_error_gray != $past(seq_error_gray))) |-> $onehot(seq_error_gray ^ $past(seq_error_gray)));

endmodule
