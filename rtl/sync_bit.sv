// Two-flop synchronizer for a level or a Gray-coded word.
module sync_bit #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1;   // read by nothing but the second stage

  always_ff @(posedge clk) begin
    stage1 <= data_in;
    data_out <= stage1;
  end

endmodule
