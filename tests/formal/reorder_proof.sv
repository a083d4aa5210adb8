// The reorder buffer from its reset on, with free inputs around it.
module reorder_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   now_eighths,
  input  logic         fifo_valid,
  input  logic [191:8] fifo_desc,
  input  logic         head_pop
);

  logic         fifo_pop;
  logic         head_valid;
  logic [191:0] head_desc;
  logic         full;
  logic         waiting;
  logic         started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // One reset cycle, which the macro models leave unchecked. A later reset puts the control in the
  // same state. The merge pops only a valid head.
  always_comb begin
    assume (rst_n == started);
    assume (!head_pop || head_valid);
  end

  reorder_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .now_eighths (now_eighths),
    .fifo_valid  (fifo_valid),
    .fifo_desc   (fifo_desc),
    .fifo_pop    (fifo_pop),
    .head_valid  (head_valid),
    .head_desc   (head_desc),
    .full        (full),
    .waiting     (waiting),
    .head_pop    (head_pop)
  );

endmodule
