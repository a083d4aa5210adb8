// The key table with free way words, for the proof of what its way writes and its blocking walk do.
module key_table_writes
  import fs_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          m_valid,
  input  logic [191:24] m_desc,
  input  logic          m_lane,
  input  logic [31:0]   hash_seed,
  input  logic [7:0]    req_timeout,
  input  logic [4:0]    req_shift,
  input  logic [30:0]   cycle_count,
  input  logic          flush_request,
  input  logic          install_request,
  input  logic [31:0]   install_ip0,
  input  logic [23:0]   install_qp0,
  input  logic [31:0]   install_ip1,
  input  logic [23:0]   install_qp1,
  input  logic          c_empty,
  input  entry_t [3:0]  word
);

  key_table u_table (
    .clk, .rst_n, .m_valid, .m_desc, .m_lane, .hash_seed, .req_timeout, .req_shift, .cycle_count,
    .flush_request, .flush_started(), .install_request, .install_ip0, .install_qp0, .install_ip1,
    .install_qp1, .install_started(), .merge_hold(), .cm_done(), .walk_pending(), .install_refused(),
    .install_kept(), .install_id(), .id_count(), .ev_miss(), .ev_cm_req(), .ev_cm_retry(), .ev_install(),
    .ev_refused(), .ev_rep_unmatched(), .ev_cm_other(), .hit_valid(), .hit_id(), .hit_endpoint(), .hit_lane(),
    .hit_psn(), .hit_opcode(), .hit_timestamp(), .init_valid(), .init_id(), .c_empty
  );

  // WAY WORDS AND PORTS
  assign u_table.u_way0.word = word[0];
  assign u_table.u_way1.word = word[1];
  assign u_table.u_way2.word = word[2];
  assign u_table.u_way3.word = word[3];

  logic   [3:0]      we;
  logic   [3:0]      ce;
  logic   [3:0][7:0] addr;
  entry_t [3:0]      wdata;

  assign ce = {u_table.u_way3.ce, u_table.u_way2.ce, u_table.u_way1.ce, u_table.u_way0.ce};
  assign we = {u_table.u_way3.we, u_table.u_way2.we, u_table.u_way1.we, u_table.u_way0.we};
  assign addr = {u_table.u_way3.addr, u_table.u_way2.addr, u_table.u_way1.addr, u_table.u_way0.addr};
  assign wdata = {u_table.u_way3.wdata, u_table.u_way2.wdata, u_table.u_way1.wdata, u_table.u_way0.wdata};

  // OBSERVERS
  logic       first = 1'b1;
  logic       admit_allowed;   // the merge may admit: no reset and no hold in the last cycle
  logic       was_reset;
  logic       was_walk;
  logic [7:0] was_bucket;
  logic       was_h2_read;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    admit_allowed <= rst_n && !u_table.merge_hold;
    was_reset <= !rst_n;
    was_walk <= u_table.reset_walk;
    was_bucket <= u_table.walk_bucket;
    was_h2_read <= rst_n && u_table.h2_read;
  end

  // ENVIRONMENT
  // The merge loads m_valid from an admission, which the hold and a reset forbid (ts_merge). It admits
  // nothing behind a CM message until cm_done, so no lookup reaches H2 while a REQ writes at K2, as the
  // key table's own assertion states; that rule of the merge is not modelled, so the assertion stands
  // here as an assumption.
  always_comb begin
    assume (first || admit_allowed || !m_valid);
    assume (!(u_table.req_write && u_table.h2_read));
    if (first)
      assume (!u_table.reset_walk || !m_valid);
  end

  // BLOCKING WALK
  // It runs alone, writes all four ways at its bucket, starts at bucket 0 after a reset, steps by one
  // bucket a cycle and ends after bucket 255.
  always_comb begin
    if (first)
      assume (!u_table.reset_walk || (!u_table.h1_valid && !u_table.h2_valid && !u_table.k1_valid && !u_table.k2_valid &&
                                    u_table.install_idle && !u_table.walk_reading && !u_table.walk_held && u_table.merge_hold));
    assert (!u_table.reset_walk || (!u_table.h1_valid && !u_table.h2_valid && !u_table.k1_valid && !u_table.k2_valid &&
                                  u_table.install_idle && !u_table.walk_reading && !u_table.walk_held && u_table.merge_hold));
    assert (!u_table.reset_walk || ((ce == 4'hF) && (we == 4'hF) && (addr == {4{u_table.walk_bucket}})));
    if (!first && was_reset)
      assert (u_table.reset_walk && (u_table.walk_bucket == 8'd0));
    if (!first && !was_reset && was_walk)
      assert (u_table.reset_walk ? (u_table.walk_bucket == was_bucket + 8'd1) : (was_bucket == 8'hFF));
  end

  // LOOKUP AND WALK READS
  // A descriptor or search at K1 other than a CM message of another kind was read at H2 outside a
  // reset and the blocking walk, with all four ways enabled. The walk reads outside the blocking walk.
  always_comb begin
    assert (!(u_table.walk_read && u_table.reset_walk));
    assert (!u_table.h2_read || (u_table.reset_walk == 1'b0 && ce == 4'hF && we == 4'h0));
    if (!first)
      assert (!u_table.k1_valid || (u_table.k1_kind == 3'd3) || was_h2_read);
  end

  // WRITES
  // No write makes state 11.
  always_comb begin
    for (int w = 0; w < 4; w++)
      assert (!(ce[w] && we[w]) || (wdata[w].state != STATE_UNUSED));
  end

  // STATES HELD BY THE WAYS
  // The state field of every word is kept as the macros keep it, and a read outside a reset and the
  // blocking walk returns the state held before that edge's write. No word holds state 11 except one
  // that the blocking walk has still to clear, so no lookup at K1 compares a word in state 11.
  logic [3:0][255:0][1:0] held_state;
  logic [3:0][1:0]        read_state;
  logic [3:0]             read_valid;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      read_state[w] <= held_state[w][addr[w]];
      read_valid[w] <= ce[w] && rst_n && !u_table.reset_walk;
      if (ce[w] && we[w])
        held_state[w][addr[w]] <= wdata[w].state;
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (read_valid[w])
        assume (word[w].state == read_state[w]);
      if (first)
        assume (!read_valid[w] || (read_state[w] != STATE_UNUSED));
      assert (!read_valid[w] || (read_state[w] != STATE_UNUSED));
      if (u_table.k1_valid && (u_table.k1_kind != 3'd3))
        assert (word[w].state != STATE_UNUSED);
    end
    if (first)
      assume (!u_table.k1_valid || (u_table.k1_kind == 3'd3) || (read_valid == 4'hF));
    assert (!u_table.k1_valid || (u_table.k1_kind == 3'd3) || (read_valid == 4'hF));
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    for (genvar b = 0; b < 256; b++) begin : g_bucket
      always_comb begin
        if (first)
          assume ((held_state[w][b] != STATE_UNUSED) || (u_table.reset_walk && (b >= u_table.walk_bucket)));
        assert ((held_state[w][b] != STATE_UNUSED) || (u_table.reset_walk && (b >= u_table.walk_bucket)));
      end
    end
  end

endmodule
