// Fill probe of the write buffer and the record queue, bound into the merge.
module fill_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] in_flight,
  input logic [4:0] queue_count,
  input logic [4:0] wb_count
);

  int queue_most;
  int queue_credit_most;
  int buffer_most;
  int buffer_credit_most;
  int queue_full_cycles;
  int cycles;

  initial begin
    queue_most = 0;
    queue_credit_most = 0;
    buffer_most = 0;
    buffer_credit_most = 0;
    queue_full_cycles = 0;
    cycles = 0;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      if (int'(queue_count) > queue_most) queue_most <= int'(queue_count);
      if (int'(in_flight) + int'(queue_count) > queue_credit_most) queue_credit_most <= int'(in_flight) + int'(queue_count);
      if (int'(wb_count) > buffer_most) buffer_most <= int'(wb_count);
      if (int'(in_flight) + int'(wb_count) > buffer_credit_most) buffer_credit_most <= int'(in_flight) + int'(wb_count);
      if (queue_count == 5'd16) queue_full_cycles <= queue_full_cycles + 1;
    end
  end

  final begin
    $display("FILL PROBE cycles %0d queue %0d in_flight+queue %0d queue_at_16 %0d buffer %0d in_flight+buffer %0d",
             cycles, queue_most, queue_credit_most, queue_full_cycles, buffer_most, buffer_credit_most);
  end

endmodule

bind ts_merge fill_probe u_fill_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .in_flight   (in_flight),
  .queue_count (queue_count),
  .wb_count    (wb_count)
);
