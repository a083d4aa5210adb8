// Way macro of the key table in its proofs, whose read word the proof's top chooses in every cycle.
module sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] word;

  assign rdata = word;

endmodule
