// Assumptions and assertions around the connection update alone.
module update_check #(
  parameter PROPERTY = 0  // books bit asserted, 6 for the oldest entries, 7 for the cover run
) (
  input clk
);

  wire        first;
  wire        rst_n;
  wire        init_alone;
  wire        room;
  wire [5:0]  books;
  wire [44:0] tree_holds;
  wire [2:0]  seen;

  update_env env (
    .clk        (clk),
    .first      (first),
    .rst_n      (rst_n),
    .init_alone (init_alone),
    .room       (room),
    .books      (books),
    .tree_holds (tree_holds),
    .seen       (seen)
  );

  // INDUCTION ON THE STEP
  // Each of the first four properties is proved in a step from all six and room in the step before.
  // The bound proves room from the properties in its own step, and the oldest entries' task proves
  // the last two from order and transitivity in theirs, so no part takes a property in the step in
  // which that property is proved from it. The step after reset takes nothing.
  reg [6:0] before;

  always @(posedge clk) begin
    before <= first ? 7'h7f : {room, books};
  end

  generate
    if (PROPERTY < 4) begin : g_step
      always @* begin
        if (first)
          assume (!rst_n);
        else
          assume (init_alone && (&before));
        if (!first)
          assert (books[PROPERTY]);
      end
    end else if (PROPERTY == 7) begin : g_cover
      always @* begin
        if (first)
          assume (!rst_n);
        else
          assume (init_alone && (&before));
        if (!first) begin
          cover (seen[0]);
          cover (seen[1]);
          cover (seen[2]);
        end
      end
    end else begin : g_oldest
      // Order and transitivity name the oldest entry of every set in the same step.
      always @* begin
        if (first)
          assume (!rst_n);
        else
          assume (books[2] && books[3]);
        if (!first) begin
          assert (books[4]);
          assert (books[5]);
          assert (&tree_holds);
        end
      end
    end
  endgenerate

endmodule
