// Seeded bucket hash of a lookup key, round 1 registered.
module flow_hash
  import fs_pkg::*;
(
  input  logic        clk,
  input  logic [23:0] qp,
  input  logic [31:0] src,
  input  logic [31:0] dst,
  input  logic [31:0] seed,
  output logic [7:0]  bucket        // round 2 of the registered round 1
);

  logic [31:0] mixed;

  always_ff @(posedge clk) begin
    mixed <= fs_hash_x(qp, src, dst, seed);
  end

  assign bucket = fs_hash_bucket(mixed);

endmodule
