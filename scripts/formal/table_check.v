// Assumptions and assertions around the merge, key table and connection update.
module table_check (
  input clk
);

  wire first;
  wire rst_n;
  wire held;
  wire hit_admitted;
  wire init_alone;
  wire install_shut;
  wire [3:0] steps;
  wire init_seen;
  wire hit_seen;

  table_env env (
    .clk          (clk),
    .first        (first),
    .rst_n        (rst_n),
    .held         (held),
    .hit_admitted (hit_admitted),
    .init_alone   (init_alone),
    .install_shut (install_shut),
    .steps        (steps),
    .init_seen    (init_seen),
    .hit_seen     (hit_seen)
  );

  always @* begin
    if (first)
      assume (!rst_n);
    if (!first) begin
      assume (held);
      assert (hit_admitted);
      assert (init_alone);
      assert (install_shut);
      assert (steps[0]);  // a REQ or REP from M to K2 holds the merge
      assert (steps[1]);  // a ring install runs with its request up
      assert (steps[2]);  // a REP's install runs with the merge held for CM
      assert (steps[3]);  // no cm_done during an install
    end
  end

  // The cover run shows that the assumptions leave hits and inits to check.
  always @* begin
    if (!first) begin
      cover (hit_seen);
      cover (init_seen);
    end
  end

endmodule
