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

  initial begin
    #(0.37 * SEED);
    forever #(WRITE_PERIOD / 2) wr_clk = ~wr_clk;
  end

  initial begin
    #(0.11 * SEED);
    forever #(READ_PERIOD / 2) rd_clk = ~rd_clk;
  end

  // BOOKKEEPING

  bit [31:0]        state = SEED * 32'h9E37_79B9 + 1;
  logic [WIDTH-1:0] written[$];      // accepted or dropped, in write order
  bit               stale[$];        // written before the last reset, so it may vanish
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
      $display("ERROR depth %0d at %0.3f ns: %s", DEPTH, $realtime, message);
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
      writes++;
    end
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
      int skipped;
      skipped = 0;
      while (written.size() > 0 && written[0] !== rd_data) begin
        if (!stale[0])
          skipped++;
        void'(written.pop_front());
        void'(stale.pop_front());
      end
      if (written.size() == 0)
        error($sformatf("read %h, which was never written or came out of order", rd_data));
      else begin
        void'(written.pop_front());
        void'(stale.pop_front());
      end
      pending_skips += skipped;
      reads++;
    end
  end

  // GRAY POINTERS

  localparam int POINTER_BITS = $clog2(2 * DEPTH);

  logic [POINTER_BITS-1:0] wr_gray_last;
  logic [POINTER_BITS-1:0] rd_gray_last;
  bit                      gray_started = 0;

  always @(posedge wr_clk) begin
    if (gray_started && !in_reset && dut.wr_gray !== wr_gray_last) begin
      if ($countones(dut.wr_gray ^ wr_gray_last) != 1)
        error($sformatf("write pointer moved from %b to %b", wr_gray_last, dut.wr_gray));
      wr_steps++;
    end
    wr_gray_last = dut.wr_gray;
  end

  always @(posedge rd_clk) begin
    if (gray_started && !in_reset && dut.rd_gray !== rd_gray_last) begin
      if ($countones(dut.rd_gray ^ rd_gray_last) != 1)
        error($sformatf("read pointer moved from %b to %b", rd_gray_last, dut.rd_gray));
      rd_steps++;
    end
    rd_gray_last = dut.rd_gray;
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
    mark_stale();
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

    if (wr_steps < 2 * DEPTH + 2 || rd_steps < 2 * DEPTH + 2)
      error($sformatf("pointers stepped %0d and %0d times, less than one wrap", wr_steps, rd_steps));
    $display("depth %0d: %0d writes, %0d reads, %0d write and %0d read pointer steps, %0d errors",
             DEPTH, writes, reads, wr_steps, rd_steps, errors);
    done = 1;
  end

endmodule

module async_fifo_tb;
  bit done[3];
  int errors[3];

  async_fifo_check #(.DEPTH(4), .SEED(1)) u_depth4 (.done(done[0]), .errors(errors[0]));
  async_fifo_check #(.DEPTH(8), .SEED(2)) u_depth8 (.done(done[1]), .errors(errors[1]));
  async_fifo_check #(.DEPTH(10), .SEED(3), .READ_PERIOD(1.9)) u_depth10 (.done(done[2]), .errors(errors[2]));

  initial begin
    fork
      wait (done[0] && done[1] && done[2]);
      #100000;
    join_any
    if (!(done[0] && done[1] && done[2]))
      $error("FIFO unit test timed out");
    if (errors[0] + errors[1] + errors[2] == 0 && done[0] && done[1] && done[2]) begin
      $display("FIFO PASS");
    end else begin
      $error("FIFO unit test failed with %0d errors", errors[0] + errors[1] + errors[2]);
      $display("FIFO FAIL");
    end
    $finish;
  end
endmodule
