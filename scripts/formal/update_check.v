// Assumptions and assertions around the connection update alone.
module update_check (
  input clk
);

  wire       first;
  wire       rst_n;
  wire       init_alone;
  wire       room;
  wire [3:0] books;

  update_env env (
    .clk        (clk),
    .first      (first),
    .rst_n      (rst_n),
    .init_alone (init_alone),
    .room       (room),
    .books      (books)
  );

  // The bound proves room from this part's properties in the same step, so this part takes room only
  // from the step before, which is all that the next step's registers depend on.
  reg room_before;

  initial room_before = 1'b1;

  always @(posedge clk) begin
    room_before <= room;
  end

  always @* begin
    if (first)
      assume (!rst_n);
    else
      assume (init_alone && room_before);
  end

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_property
      always @* begin
        if (!first)
          assert (books[p]);
      end
    end
  endgenerate

endmodule
