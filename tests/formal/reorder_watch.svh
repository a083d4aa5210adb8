  // WATCHED ENTRY
  // One entry of the SRAMs, at an address that the solver picks, kept as the macro keeps it and as a
  // macro that also writes at every read keeps it. A read returns the word before a write in the
  // same cycle. EVERY_WRITE_FIRST instead returns the word being written.
`ifndef EVERY_WRITE_FIRST
  `define EVERY_WRITE_FIRST 0
`endif

  (* anyconst *) logic [7:0] watched;
  logic [191:0] word;
  logic [191:0] word_every;
  logic         fresh = 1'b0;      // written since its last read
  logic         armed = 1'b0;      // past the reset cycle
  logic         hit;
  logic [8:0]   unread;
  logic         live;

  assign hit = ram_ce && (ram_address == watched);
  assign unread = stored - {8'd0, read_pending};
  assign live = {1'b0, 8'(watched - read_address)} < unread;

  always_ff @(posedge clk) begin
    armed <= 1'b1;
    if (hit) begin
      if (write) begin
        word <= {ram_high_wdata, ram_low_wdata};
      end
      word_every <= {ram_high_wdata, ram_low_wdata};
      fresh <= write;
    end
  end

  // Every read finds the entry written since its last read, and both macros return the same word.
  always_comb begin
    if (armed && hit && !write) begin
      assert (fresh);
      assert (word == (`EVERY_WRITE_FIRST ? {ram_high_wdata, ram_low_wdata} : word_every));
    end
  end

  // A read of the watched entry, so the checks above are not vacuous
  always_comb begin
    cover (armed && hit && !write);
  end

  // Invariants of the pointers, which make the proof inductive
  always_comb begin
    if (armed) begin
      assert (stored <= 9'd256);
      assert (!read_pending || stored != 9'd0);
      assert (write_address == read_address + unread[7:0]);
      assert (!live || fresh);
      assert (!fresh || word == word_every);
    end
  end
