`timescale 1ns/1ps

module async_fifo_check #(
  parameter int      DEPTH = 8,
  parameter realtime WRITE_PERIOD = 1.6,
  parameter realtime READ_PERIOD = 0.941,
  parameter bit [31:0] SEED = 1
) (
  output bit done,
  output int errors
);
  localparam int WIDTH = 64;

  logic             wr_clk = 0;
  logic             rd_clk = 0;
  logic             wr_rst_n = 0;
  logic             rd_rst_n = 0;
  logic             wr_valid = 0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_seq_error = 0;
  logic             wr_open;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic             rd_pop = 0;
  logic             drop_event;
  logic             seq_error_event;

  async_fifo #(.DEPTH(DEPTH), .WIDTH(WIDTH)) dut (
    .test_enable     (1'b0),
    .wr_clk          (wr_clk),
    .wr_rst_n        (wr_rst_n),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_seq_error    (wr_seq_error),
    .wr_open         (wr_open),
    .rd_clk          (rd_clk),
    .rd_rst_n        (rd_rst_n),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_pop          (rd_pop),
    .drop_event      (drop_event),
    .seq_error_event (seq_error_event)
  );

  // A low phase of the tap clock is stretched by tap_stretch once, to set its phase to the core clock
  realtime tap_stretch = 0;
  realtime tap_rise = 0;
  realtime core_rise = 0;

  initial begin
    #(0.37 * SEED);
    forever begin
      wr_clk = 1;
      tap_rise = $realtime;
      #(WRITE_PERIOD / 2);
      wr_clk = 0;
      #(WRITE_PERIOD / 2 + tap_stretch);
      tap_stretch = 0;
    end
  end

  initial begin
    #(0.11 * SEED);
    forever begin
      rd_clk = 1;
      core_rise = $realtime;
      #(READ_PERIOD / 2);
      rd_clk = 0;
      #(READ_PERIOD / 2);
    end
  end

  // BOOKKEEPING

  bit [31:0]        state = SEED * 32'h9E37_79B9 + 1;
  logic [WIDTH-1:0] written[$];      // accepted or dropped, in write order
  bit               stale[$];        // written before the last reset, so it may vanish
  bit               discarded[$];    // cleared by a reset, so it must never be read
  int               writes = 0;
  int               reads = 0;
  int               drops = 0;
  int               seq_errors = 0;
  int               wr_steps = 0;
  int               rd_steps = 0;
  bit               in_reset = 1;    // pointer clears are expected around a reset
  int               pending_skips = 0;
  int               pop_percent = 80;
  int               write_percent = 70;

  function automatic int unsigned random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR depth %0d tap period %0.1f ns at %0.3f ns: %s", DEPTH, WRITE_PERIOD, $realtime, message);
  endfunction

  // WRITE SIDE

  task automatic write_burst(int count, bit seq_errors_too = 0);
    int sent;
    sent = 0;
    while (sent < count) begin
      @(negedge wr_clk);
      wr_valid <= 1'b0;
      wr_seq_error <= 1'b0;
      if (wr_open && (random() % 100) < write_percent) begin
        wr_valid <= 1'b1;
        wr_data <= {32'(DEPTH), 32'(writes)};
        sent++;
      end
      if (seq_errors_too && wr_open && (random() % 100) < 10)
        wr_seq_error <= 1'b1;
    end
    @(negedge wr_clk);
    wr_valid <= 1'b0;
    wr_seq_error <= 1'b0;
  endtask

  // Writes are counted where they are sampled
  always @(posedge wr_clk) begin
    if (wr_valid && wr_open) begin
      written.push_back(wr_data);
      stale.push_back(in_reset);
      discarded.push_back(0);
      writes++;
    end
    // the write pointer is cleared on this edge
    if (dut.clear_sync === 1'b1)
      discard_all();
    if (wr_seq_error && wr_open)
      seq_errors++;
  end

  // READ SIDE

  // a pop goes with a valid head only
  always @(negedge rd_clk)
    rd_pop <= rd_valid === 1'b1 && (random() % 100) < pop_percent;

  always @(posedge rd_clk) begin
    if (drop_event === 1'b1)
      drops++;
    if (rd_valid === 1'b1 && rd_pop) begin
      // entries may only be skipped when dropped at a full FIFO or lost in a reset
      int found;
      found = -1;
      foreach (written[i])
        if (found < 0 && written[i] === rd_data)
          found = i;
      if (found < 0)
        error($sformatf("read %h, which was never written, was read before or came out of order", rd_data));
      else begin
        if (discarded[found])
          error($sformatf("read %h, which a reset had discarded", rd_data));
        repeat (found) begin
          if (!stale[0])
            pending_skips++;
          void'(written.pop_front());
          void'(stale.pop_front());
          void'(discarded.pop_front());
        end
        void'(written.pop_front());
        void'(stale.pop_front());
        void'(discarded.pop_front());
      end
      reads++;
    end
  end

  // GRAY POINTERS

  localparam int POINTER_BITS = $clog2(2 * DEPTH);

  logic [POINTER_BITS-1:0] wr_gray_last;
  logic [POINTER_BITS-1:0] rd_gray_last;
  logic                    wr_cleared;
  logic                    rd_cleared;
  bit                      gray_started = 0;

  // Each pointer moves by one bit per step, in resets too, except on the edge that clears it
  always @(posedge wr_clk) begin
    if (gray_started && wr_cleared === 1'b0 && dut.wr_gray !== wr_gray_last) begin
      if ($countones(dut.wr_gray ^ wr_gray_last) != 1)
        error($sformatf("write pointer moved from %b to %b", wr_gray_last, dut.wr_gray));
      wr_steps++;
    end
    wr_gray_last = dut.wr_gray;
    wr_cleared = dut.clear_sync;
  end

  always @(posedge rd_clk) begin
    if (gray_started && rd_cleared === 1'b0 && dut.rd_gray !== rd_gray_last) begin
      if ($countones(dut.rd_gray ^ rd_gray_last) != 1)
        error($sformatf("read pointer moved from %b to %b", rd_gray_last, dut.rd_gray));
      rd_steps++;
    end
    rd_gray_last = dut.rd_gray;
    rd_cleared = dut.pointer_clear;
  end

  // RESETS

  task automatic wait_open(int limit = 200);
    int waited;
    waited = 0;
    while (wr_open !== 1'b1 && waited < limit) begin
      @(posedge wr_clk);
      waited++;
    end
    if (wr_open !== 1'b1)
      error("the write side did not open after a reset");
    // the read side leaves its clear a few cycles after the write side opens; drops are
    // counted from then on
    repeat (8)
      @(posedge rd_clk);
    in_reset = 0;
    drops = 0;
    pending_skips = 0;
  endtask

  task automatic mark_stale();
    foreach (stale[i])
      stale[i] = 1;
  endtask

  function automatic void discard_all();
    foreach (discarded[i]) begin
      stale[i] = 1;
      discarded[i] = 1;
    end
  endfunction

  task automatic tap_reset(int cycles);
    @(negedge wr_clk);
    #(WRITE_PERIOD * 0.2);
    in_reset = 1;
    wr_rst_n = 0;
    mark_stale();
    repeat (cycles)
      @(posedge wr_clk);
    #(WRITE_PERIOD * 0.3);
    wr_rst_n = 1;
    wait_open();
  endtask

  task automatic core_reset(int cycles);
    @(negedge rd_clk);
    #(READ_PERIOD * 0.2);
    in_reset = 1;
    rd_rst_n = 0;
    discard_all();
    repeat (cycles)
      @(posedge rd_clk);
    #(READ_PERIOD * 0.3);
    rd_rst_n = 1;
    wait_open();
  endtask

  task automatic drain(int limit = 400);
    int saved;
    saved = pop_percent;
    pop_percent = 100;
    repeat (limit)
      @(posedge rd_clk);
    pop_percent = saved;
  endtask

  // Every write that was not read must have been dropped at a full FIFO or lost in a reset
  task automatic check_counts(string what);
    int unread;
    unread = 0;
    foreach (written[i])
      if (!stale[i])
        unread++;
    if (pending_skips + unread != drops)
      error($sformatf("%s: %0d writes were skipped by the reads and %0d never read, the FIFO reported %0d drops",
                      what, pending_skips, unread, drops));
    drops = 0;
    pending_skips = 0;
    written.delete();
    stale.delete();
    discarded.delete();
  endtask

  // RESETS IN QUICK SUCCESSION

  bit streaming = 0;

  // One word every other tap cycle while the lane is open, as a lane at full rate. A slow tap
  // clock writes every cycle, so that the one open cycle of a round taken on an old acknowledge
  // always holds a write.
  localparam bit EVERY_CYCLE = WRITE_PERIOD > 2 * READ_PERIOD;

  task automatic stream_words();
    bit beat;
    beat = 0;
    while (streaming) begin
      @(negedge wr_clk);
      wr_valid <= 1'b0;
      if (wr_open === 1'b1) begin
        beat = !beat || EVERY_CYCLE;
        if (beat) begin
          wr_valid <= 1'b1;
          wr_data <= {32'(DEPTH), 32'(writes)};
        end
      end
    end
    @(negedge wr_clk);
    wr_valid <= 1'b0;
  endtask

  // Places the next tap edge at the given time after a core edge
  task automatic set_tap_phase(realtime phase);
    realtime next_rise;
    realtime late;
    @(posedge wr_clk);
    next_rise = tap_rise + WRITE_PERIOD;
    late = phase - (next_rise - core_rise);
    while (late < 0)
      late += READ_PERIOD;
    while (late >= READ_PERIOD)
      late -= READ_PERIOD;
    tap_stretch = late;
    @(posedge wr_clk);
  endtask

  // A reset of the minimum length, then a core reset that starts the given time after it ends
  task automatic reset_pair(bit tap_first, realtime phase, realtime start);
    set_tap_phase(phase);
    @(negedge rd_clk);
    #(READ_PERIOD * 0.2);
    in_reset = 1;
    if (tap_first) begin
      wr_rst_n = 0;
      mark_stale();
      #(4 * WRITE_PERIOD + 0.05);
      wr_rst_n = 1;
    end else begin
      rd_rst_n = 0;
      discard_all();
      #(4 * READ_PERIOD + 0.05);
      rd_rst_n = 1;
    end
    #(start);
    rd_rst_n = 0;
    discard_all();
    #(4 * READ_PERIOD + 0.05);
    rd_rst_n = 1;
    wait_open();
    repeat (4 * DEPTH)
      @(posedge rd_clk);
  endtask

  task automatic reset_sweep(bit tap_first, string what);
    streaming = 1;
    pop_percent = 100;
    fork
      stream_words();
      begin
        for (int step = 0; step <= 80; step++)
          for (int phase = 0; phase < 8; phase++)
            reset_pair(tap_first, (0.03 + 0.125 * phase) * READ_PERIOD, 0.25 * step);
        streaming = 0;
      end
    join
    drain(4 * DEPTH + 20);
    check_counts(what);
  endtask

  // SEQUENCE

  initial begin
    done = 0;
    errors = 0;
    // a long first reset: the handshake flags have no reset of their own and leave the unknown
    // state only through a core reset of some length
    repeat (40)
      @(posedge rd_clk);
    rd_rst_n = 1;
    #(WRITE_PERIOD * 0.7);
    wr_rst_n = 1;
    wait_open();
    gray_started = 1;

    // traffic through several wraps of both pointers
    write_burst(12 * DEPTH);
    drain();
    check_counts("traffic");

    // full: DEPTH entries are kept, the writes after them are dropped
    pop_percent = 0;
    write_percent = 100;
    drops = 0;
    pending_skips = 0;
    write_burst(DEPTH + 3);
    repeat (20)
      @(posedge rd_clk);
    if (drops != 3)
      error($sformatf("%0d drops after %0d writes into an empty FIFO of %0d", drops, DEPTH + 3, DEPTH));
    begin
      int reads_before;
      reads_before = reads;
      drain();
      if (reads - reads_before != DEPTH)
        error($sformatf("%0d entries read from a full FIFO of %0d", reads - reads_before, DEPTH));
      if (rd_valid !== 1'b0)
        error("rd_valid is 1 after the FIFO was read empty");
    end
    drops = 0;
    pending_skips = 0;
    written.delete();
    stale.delete();
    discarded.delete();

    // slow reads keep the FIFO near full while the pointers wrap
    pop_percent = 25;
    write_percent = 90;
    write_burst(8 * DEPTH);
    drain();
    check_counts("slow reads");

    // resets of each side in mid-traffic, one cycle and long, slow enough that nothing is dropped
    pop_percent = 100;
    write_percent = 40;
    fork
      write_burst(6 * DEPTH);
      begin
        repeat (3 * DEPTH)
          @(posedge wr_clk);
        tap_reset(1);
      end
    join
    drain();
    check_counts("tap reset of one cycle");
    fork
      write_burst(6 * DEPTH);
      begin
        repeat (2 * DEPTH)
          @(posedge rd_clk);
        core_reset(1);
      end
    join
    drain();
    check_counts("core reset of one cycle");
    fork
      write_burst(6 * DEPTH);
      begin
        repeat (2 * DEPTH)
          @(posedge wr_clk);
        tap_reset(40);
      end
    join
    drain();
    check_counts("long tap reset");
    fork
      write_burst(6 * DEPTH);
      begin
        repeat (2 * DEPTH)
          @(posedge rd_clk);
        core_reset(60);
      end
    join
    drain();
    check_counts("long core reset");

    // reset with the FIFO empty and its pointers away from zero: nothing may be read after it
    write_burst(3);
    drain();
    check_counts("before an idle reset");
    begin
      int reads_before;
      reads_before = reads;
      tap_reset(1);
      repeat (60)
        @(posedge rd_clk);
      if (reads != reads_before)
        error("a tap reset of an empty FIFO gave a read");
      write_burst(5);
      drain();
      check_counts("after an idle reset");
    end

    // a second core reset 0 to 20 ns after a core reset or a tap reset, with the lane sending
    reset_sweep(0, "core reset after a core reset");
    reset_sweep(1, "core reset after a tap reset");

    if (wr_steps < 2 * DEPTH + 2 || rd_steps < 2 * DEPTH + 2)
      error($sformatf("pointers stepped %0d and %0d times, less than one wrap", wr_steps, rd_steps));
    $display("depth %0d tap period %0.1f ns: %0d writes, %0d reads, %0d write and %0d read pointer steps, %0d errors",
             DEPTH, WRITE_PERIOD, writes, reads, wr_steps, rd_steps, errors);
    done = 1;
  end

endmodule

module async_fifo_tb;
  localparam int CHECKS = 6;

  bit done[CHECKS];
  int errors[CHECKS];

  async_fifo_check #(.DEPTH(4), .SEED(1)) u_depth4 (.done(done[0]), .errors(errors[0]));
  async_fifo_check #(.DEPTH(8), .SEED(2)) u_depth8 (.done(done[1]), .errors(errors[1]));
  async_fifo_check #(.DEPTH(10), .SEED(3), .READ_PERIOD(1.9)) u_depth10 (.done(done[2]), .errors(errors[2]));

  // A tap clock slower than half the core clock. At the nominal clocks the old acknowledge always
  // falls inside a core reset of four cycles, because both synchronizers have two flops. At this
  // ratio, as with a synchronizer that resolves one cycle late, it can outlast the reset.
  async_fifo_check #(.DEPTH(4), .SEED(4), .WRITE_PERIOD(2.6)) u_depth4_slow_tap (.done(done[3]), .errors(errors[3]));
  async_fifo_check #(.DEPTH(8), .SEED(5), .WRITE_PERIOD(2.6)) u_depth8_slow_tap (.done(done[4]), .errors(errors[4]));
  async_fifo_check #(.DEPTH(10), .SEED(6), .WRITE_PERIOD(2.6)) u_depth10_slow_tap (.done(done[5]), .errors(errors[5]));

  initial begin
    int total;
    bit all_done;
    fork
      wait (done.and() == 1);
      #400000;
    join_any
    total = errors.sum();
    all_done = done.and();
    if (!all_done)
      $error("FIFO unit test timed out");
    if (total == 0 && all_done) begin
      $display("FIFO PASS");
    end else begin
      $error("FIFO unit test failed with %0d errors", total);
      $display("FIFO FAIL");
    end
    $finish;
  end
endmodule
