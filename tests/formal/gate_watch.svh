  // MUTANT ENTRY 2
  // Entry 2 as the mutant keeps it, behind a gate whose CLK pin sees the inverted lane clock, and
  // the word that the read side would load from it. WATCH_SLOT and WATCH_TEST_ENABLE give the bad
  // cases, a gate that opens for another slot and a gate that never closes.
`ifndef WATCH_SLOT
  `define WATCH_SLOT 2
`endif
`ifndef WATCH_TEST_ENABLE
  `define WATCH_TEST_ENABLE test_enable
`endif

  logic             mutant_clk;
  logic [WIDTH-1:0] mutant_entry;
  logic [WIDTH-1:0] mutant_rd_data;

  clock_gate u_mutant_gate (
    .clk         (!wr_clk),
    .enable      (write && (wr_index == INDEX_W'(`WATCH_SLOT))),
    .test_enable (`WATCH_TEST_ENABLE),
    .gated_clk   (mutant_clk)
  );

  always_ff @(posedge mutant_clk) begin
    mutant_entry <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    if (head_load) begin
      mutant_rd_data <= (rd_index == INDEX_W'(2)) ? mutant_entry : rd_entry;
    end
  end

  // Every word delivered is the one the mutant delivers.
  always_comb begin
    if (rd_valid) begin
      assert (rd_data == mutant_rd_data);
    end
  end

