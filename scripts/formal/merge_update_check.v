// Assumptions and assertions around the merge and connection update.
module merge_update_check (
  input clk
);

  wire       first;
  wire       rst_n;
  wire       hit_admitted;
  wire       init_alone;
  wire       room;
  wire [5:0] books;
  wire [5:0] holds;

  merge_update_env env (
    .clk          (clk),
    .first        (first),
    .rst_n        (rst_n),
    .hit_admitted (hit_admitted),
    .init_alone   (init_alone),
    .room         (room),
    .books        (books),
    .holds        (holds)
  );

  // The key table's part is proved on the merge, key table and connection update, the bookkeeping
  // on the connection update alone.
  always @* begin
    if (first)
      assume (!rst_n);
    if (!first) begin
      assume (hit_admitted);
      assume (init_alone);
      assume (&books);
      assert (room);
    end
  end

  // The first three are the steps of the argument, the last three the bound itself.
  always @* begin
    if (!first) begin
      assert (holds[0]);  // in_flight counts the admissions of the last nine cycles
      assert (holds[1]);  // C1 to C4 hold admissions of six to nine cycles before
      assert (holds[2]);  // in_flight + wb_count <= 16
      assert (holds[3]);  // wb_count <= LIMIT
      assert (holds[4]);  // no entry above LIMIT is valid
      assert (holds[5]);  // no entry above LIMIT is written
    end
  end

endmodule
