`timescale 1ns/1fs
`include "stitch_model.sv"
`include "lane_driver.sv"
`include "ring_master.sv"

module flow_stitcher_tb;
  import stitch_model_pkg::*;

  // CLOCKS

  realtime core_period = 0.94118;
  realtime tapa_period = 1.59984;     // 625 MHz + 100 ppm
  realtime tapb_period = 1.60016;     // 625 MHz - 100 ppm
  realtime ring_period = 10.0;

  logic core_clk = 0;
  logic tapa_fclk = 0;
  logic tapb_fclk = 0;
  logic ring_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #0.25;
    forever #(tapa_period / 2) tapa_fclk = ~tapa_fclk;
  end

  // In the flush run lane B's clock starts just ahead of lane A's, so that lanes at full rate can run half
  // a descriptor apart (tc_walk_half_rate). The other runs keep the usual phase.
  initial begin
    if ($test$plusargs("test=flush"))
      #0.2;
    else
      #1.1;
    forever #(tapb_period / 2) tapb_fclk = ~tapb_fclk;
  end

  initial begin
    #3.3;
    forever #(ring_period / 2) ring_clk = ~ring_clk;
  end

  // DESIGN

  logic         core_rst_n = 0;
  logic         tapa_rst_n = 0;
  logic         tapb_rst_n = 0;
  logic         ring_rst_n = 0;
  logic [95:0]  tapa_lane_data;
  logic         tapa_lane_valid;
  logic         tapa_lane_first;
  logic [95:0]  tapb_lane_data;
  logic         tapb_lane_valid;
  logic         tapb_lane_first;
  logic [511:0] pt_in_data = '0;
  logic [39:0]  pt_in_ctrl = '0;
  logic [511:0] pt_out_data;
  logic [39:0]  pt_out_ctrl;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [127:0] rec_data;
  logic         rec_valid;
  logic         rec_ready = 0;
  logic         scan_en = 0;
  logic [12:0]  scan_in = '0;
  logic [12:0]  scan_out;

  flow_stitcher dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tapa_fclk       (tapa_fclk),
    .tapa_rst_n      (tapa_rst_n),
    .tapa_lane_data  (tapa_lane_data),
    .tapa_lane_valid (tapa_lane_valid),
    .tapa_lane_first (tapa_lane_first),
    .tapb_fclk       (tapb_fclk),
    .tapb_rst_n      (tapb_rst_n),
    .tapb_lane_data  (tapb_lane_data),
    .tapb_lane_valid (tapb_lane_valid),
    .tapb_lane_first (tapb_lane_first),
    .pt_in_data      (pt_in_data),
    .pt_in_ctrl      (pt_in_ctrl),
    .pt_out_data     (pt_out_data),
    .pt_out_ctrl     (pt_out_ctrl),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .rec_data        (rec_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH STATE

  // Fewest core cycles from the lane edge that takes a descriptor's second beat to the cycle in which
  // the merge output register holds it. The latency probe (make latency-probe) measures it and fails
  // when it differs.
  localparam int LANE_TO_MERGE_CYCLES = 6;

  longint        core_cycle = 0;
  string         test_name;
  int            errors = 0;
  stitch_model   model;
  stitch_checker scoreboard;
  traffic_source source;
  lane_queue     lane_a_queue;
  lane_queue     lane_b_queue;
  rng            chooser;
  realtime       watchdog_ns = 200000.0;
  realtime       watchdog_more = 0.0;  // time of a further test in the same run
  bit            carry_after = $test$plusargs("carry");
  bit            started = 0;
  bit            ts_base_set = 0;

  lane_driver #(.LANE(0)) u_lane_a (
    .fclk       (tapa_fclk),
    .core_cycle (core_cycle),
    .lane_data  (tapa_lane_data),
    .lane_valid (tapa_lane_valid),
    .lane_first (tapa_lane_first)
  );

  lane_driver #(.LANE(1)) u_lane_b (
    .fclk       (tapb_fclk),
    .core_cycle (core_cycle),
    .lane_data  (tapb_lane_data),
    .lane_valid (tapb_lane_valid),
    .lane_first (tapb_lane_first)
  );

  ring_master u_ring (
    .ring_clk   (ring_clk),
    .core_cycle (core_cycle),
    .in_data    (ring_in_data),
    .in_valid   (ring_in_valid),
    .out_data   (ring_out_data),
    .out_valid  (ring_out_valid)
  );

  // REPORTING

  task automatic finish_bench();
    if (u_ring.broken > 0 && test_name != "reset_ring")
      fail($sformatf("%0d frames on ring_out were cut short", u_ring.broken));
    $display("test %s: %0d records checked, %0d descriptors sent on lane A and %0d on lane B", test_name,
             scoreboard.records_total, u_lane_a.completed, u_lane_b.completed);
    $display("test %s: %0d records with status GAP and %0d with status BEHIND taken", test_name,
             scoreboard.gaps_total, scoreboard.behind_total);
    $display("test %s: bit 48 compared in every record, %0d of them first after a core reset; %0d changes of rec_data[48] judged in %0d cycles",
             test_name, scoreboard.first_records, sequence_changes, sequence_cycles);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors + scoreboard.errors == 0) begin
      $display("test %s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors + scoreboard.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns cycle %0d test %s: %s", $realtime, core_cycle, test_name, message);
  endfunction

  // The run stops after a few errors, so that the first ones stay readable
  always @(posedge core_clk)
    if (errors + scoreboard.errors >= 6)
      finish_bench();

  initial begin
    wait (started);
    #(watchdog_ns + watchdog_more);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns + watchdog_more));
    finish_bench();
  end

  // RESET VIEW

  // Two-flop release, so the logic behind a reset leaves it on the second rising edge after the input rises
  bit [1:0] core_sync = 0;
  bit [1:0] ring_sync = 0;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_sync <= 0;
    else
      core_sync <= {core_sync[0], 1'b1};

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_sync <= 0;
    else
      ring_sync <= {ring_sync[0], 1'b1};

  always @(posedge ring_clk)
    u_ring.in_reset <= !ring_sync[1] || !ring_rst_n;

  // CORE-SIDE STIMULUS

  typedef enum int { READY_HIGH, READY_LOW, READY_RANDOM, READY_TOGGLE } ready_mode_e;
  ready_mode_e ready_mode = READY_HIGH;
  int          ready_percent = 70;
  rng          core_noise;

  always @(negedge core_clk) begin
    case (ready_mode)
      READY_HIGH:   rec_ready <= 1'b1;
      READY_LOW:    rec_ready <= 1'b0;
      READY_RANDOM: rec_ready <= core_noise.chance(ready_percent);
      default:      rec_ready <= !rec_ready;
    endcase
    if (core_noise.chance(70)) begin
      for (int i = 0; i < 16; i++)
        pt_in_data[i*32 +: 32] <= core_noise.next();
      pt_in_ctrl <= {core_noise.next(), core_noise.next()};
    end
  end

  // PASS-THROUGH CHECK

  logic [511:0] pt_data_seen[2];
  logic [39:0]  pt_ctrl_seen[2];
  bit           pt_reset_seen[2];
  int           pt_edges = 0;

  always @(posedge core_clk) begin
    bit [39:0] expected_ctrl;
    if (pt_edges >= 2) begin
      if (pt_out_data !== pt_data_seen[1])
        fail($sformatf("pt_out_data is not pt_in_data of two cycles before (bits 31:0 %h, expected %h)",
                       pt_out_data[31:0], pt_data_seen[1][31:0]));
      expected_ctrl = (pt_reset_seen[0] || pt_reset_seen[1]) ? '0 : pt_ctrl_seen[1];
      if (started && pt_out_ctrl !== expected_ctrl)
        fail($sformatf("pt_out_ctrl %h, expected %h (reset at the last two edges %0d %0d)",
                       pt_out_ctrl, expected_ctrl, pt_reset_seen[0], pt_reset_seen[1]));
    end
    pt_data_seen[1] = pt_data_seen[0];
    pt_ctrl_seen[1] = pt_ctrl_seen[0];
    pt_reset_seen[1] = pt_reset_seen[0];
    pt_data_seen[0] = pt_in_data;
    pt_ctrl_seen[0] = pt_in_ctrl;
    pt_reset_seen[0] = !core_sync[1];
    if (started || pt_edges < 2)
      pt_edges++;
  end

  // CHECKER

  always @(negedge core_clk) begin
    while (lane_a_queue.sent.size() > 0)
      scoreboard.admit(lane_a_queue.sent.pop_front());
    while (lane_b_queue.sent.size() > 0)
      scoreboard.admit(lane_b_queue.sent.pop_front());
  end

  // RECORD MONITOR

  flow_record_t held_record;
  bit           held_valid = 0;
  bit           live_last = 0;
  longint       valid_since = 0;
  longint       live_from = 0;       // core cycle count when the core last left reset

  // The sequence bit may change only at a take outside core reset, or at an edge in core reset at
  // which rec_valid is 0. A take at an edge in core reset is not counted.
  typedef enum int { EDGE_RESET_TAKE, EDGE_RESET_WAIT, EDGE_WAIT, EDGE_IDLE } sequence_edge_e;

  bit             sequence_last;
  bit             sequence_hold = 0;   // the edge before left rec_data[48] as it was
  sequence_edge_e sequence_edge;
  longint         sequence_changes = 0;
  longint         sequence_cycles = 0;

  function automatic string edge_name(sequence_edge_e kind);
    case (kind)
      EDGE_RESET_TAKE: return "an edge in core reset at which a record was taken";
      EDGE_RESET_WAIT: return "an edge in core reset at which rec_valid was 1";
      EDGE_WAIT:       return "an edge at which its record waited with rec_ready 0";
      default:         return "an edge with rec_valid 0 outside core reset";
    endcase
  endfunction

  always @(posedge core_clk) begin
    bit live_now;
    live_now = core_sync[1];
    if (live_now && !live_last)
      live_from = core_cycle;
    scoreboard.now_cycle = core_cycle;
    if (started) begin
      // sequence bit
      if (sequence_hold && rec_data[48] !== sequence_last)
        fail($sformatf("rec_data[48] changed from %b to %b after %s", sequence_last, rec_data[48], edge_name(sequence_edge)));
      if (live_now && !live_last && rec_data[48] !== 1'b0)
        fail($sformatf("rec_data[48] is %b in the first cycle out of core reset, expected 0", rec_data[48]));
      if (rec_data[48] !== sequence_last)
        sequence_changes++;
      sequence_cycles++;
      sequence_last = rec_data[48];
      if (!live_now) begin
        sequence_hold = rec_valid === 1'b1;
        sequence_edge = (rec_ready === 1'b1) ? EDGE_RESET_TAKE : EDGE_RESET_WAIT;
      end else begin
        sequence_hold = !(rec_valid === 1'b1 && rec_ready === 1'b1);
        sequence_edge = (rec_valid === 1'b1) ? EDGE_WAIT : EDGE_IDLE;
      end

      if (!live_last) begin
        if (rec_valid !== 1'b0)
          fail($sformatf("rec_valid is %b after an edge in core reset", rec_valid));
      end else begin
        if (rec_valid !== 1'b0 && rec_valid !== 1'b1)
          fail("rec_valid is unknown");
        if (held_valid && live_now) begin
          if (rec_valid !== 1'b1)
            fail("rec_valid fell while rec_ready was 0 and the record had not been taken");
          else if (rec_data !== held_record)
            fail($sformatf("rec_data changed while rec_ready was 0: %s became %s",
                           describe_record(held_record), describe_record(rec_data)));
        end
      end
      if (live_now && live_last && rec_valid === 1'b1) begin
        if (!held_valid)
          valid_since = core_cycle;
        if (rec_ready === 1'b1) begin
          scoreboard.on_record(rec_data, core_cycle, valid_since - 1, valid_since == core_cycle);
          held_valid = 0;
        end else begin
          held_valid = 1;
          held_record = rec_data;
        end
      end else begin
        held_valid = 0;
      end
      if (rec_ready !== 1'b1 || !live_now)
        scoreboard.last_ready_low = core_cycle;
    end
    live_last = live_now;
    core_cycle++;
  end

  // RESETS

  // Core reset in mid-traffic; align_to_now asserts it at once instead of after a falling edge
  task automatic pulse_core_reset(int cycles_low, bit align_to_now = 0);
    realtime t_assert;
    int      w;
    if (!align_to_now) begin
      @(negedge core_clk);
      #(core_period * 0.2);
    end
    core_rst_n = 0;
    t_assert = $realtime;
    scoreboard.core_reset(t_assert, 40 * core_period);
    w = scoreboard.add_window(2'b11, t_assert - 40 * core_period, CAUSE_RESET);
    repeat (cycles_low)
      @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1;
    scoreboard.windows[w].until_time = $realtime + 26 * tapa_period;
    scoreboard.slack_up[REG_SEQERR_A - REG_DESC_A]++;
    scoreboard.slack_up[REG_SEQERR_B - REG_DESC_A]++;
  endtask

  // Tap reset; descriptors still in the capture logic or the FIFO may be lost
  task automatic pulse_tap_reset(bit lane, int cycles_low);
    realtime t_assert;
    realtime period;
    int      w;
    period = lane ? tapb_period : tapa_period;
    if (lane) begin
      @(negedge tapb_fclk);
      #(period * 0.15);
      tapb_rst_n = 0;
    end else begin
      @(negedge tapa_fclk);
      #(period * 0.15);
      tapa_rst_n = 0;
    end
    t_assert = $realtime;
    w = scoreboard.add_window(lane ? 2'b10 : 2'b01, t_assert - 24 * core_period, CAUSE_RESET);
    repeat (cycles_low) begin
      if (lane)
        @(posedge tapb_fclk);
      else
        @(posedge tapa_fclk);
    end
    #(period * 0.3);
    if (lane)
      tapb_rst_n = 1;
    else
      tapa_rst_n = 1;
    scoreboard.windows[w].until_time = $realtime + 26 * period;
    scoreboard.slack_up[(lane ? REG_SEQERR_B : REG_SEQERR_A) - REG_DESC_A]++;
  endtask

  task automatic pulse_ring_reset(int cycles_low);
    @(negedge ring_clk);
    #(ring_period * 0.1);
    ring_rst_n = 0;
    repeat (cycles_low)
      @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1;
  endtask

  // Waits until the ring logic has left reset: it takes a byte at the third rising edge after release
  task automatic wait_ring_live();
    while (ring_sync[1] !== 1'b1) begin
      @(posedge ring_clk);
      #0.1;
    end
  endtask

  // REGISTER ACCESS

  typedef struct {
    bit        write;
    bit [5:0]  address;
    bit [31:0] data;
  } ring_request_t;

  ring_request_t ring_requests[$];
  int            ring_asked = 0;
  int            ring_answered = 0;
  bit [31:0]     ring_value;
  longint        ring_handover_cycle;  // core cycle count when the last access was handed over
  longint        ring_answer_cycle;    // the same when its answer was launched

  // One process makes every register access, so that its code stands once
  initial begin
    forever begin
      ring_request_t r;
      ring_frame_t   f;
      bit [31:0]     value;
      wait (ring_requests.size() > 0);
      r = ring_requests.pop_front();
      u_ring.send_frame(1'b0, 7'd0, r.write, 1'b0, r.address, r.data);
      // the node hands the request over one ring cycle after its sixth byte
      @(posedge ring_clk);
      ring_handover_cycle = core_cycle;
      u_ring.receive(f, 4000);
      ring_answer_cycle = f.core_cycle;
      value = 0;
      if (f.cycle < 0) begin
        fail($sformatf("no ring answer to %s of address %h", r.write ? "write" : "read", r.address));
      end else begin
        value = {f.bytes[2], f.bytes[3], f.bytes[4], f.bytes[5]};
        if (f.bytes[0] !== 8'h80 || f.bytes[1] !== {r.write, 1'b0, r.address})
          fail($sformatf("ring answer header %h %h, expected 80 %h", f.bytes[0], f.bytes[1], {r.write, 1'b0, r.address}));
        if (r.write && value !== r.data)
          fail($sformatf("ring answer to a write of %h carries %h, expected %h", r.address, value, r.data));
      end
      ring_value = value;
      ring_answered++;
    end
  end

  task automatic ring_access(bit write, bit [5:0] address, bit [31:0] data, output bit [31:0] value);
    int ticket;
    ring_requests.push_back('{write: write, address: address, data: data});
    ring_asked++;
    ticket = ring_asked;
    wait (ring_answered >= ticket);
    value = ring_value;
  endtask

  task automatic reg_write(bit [5:0] address, bit [31:0] data);
    bit [31:0] value;
    ring_access(1'b1, address, data, value);
    model.write_register(address, data);
  endtask

  task automatic reg_read(bit [5:0] address, output bit [31:0] value);
    ring_access(1'b0, address, 32'h5A5A_5A5A, value);
  endtask

  // Reads a register and compares the bits that the specification defines
  task automatic reg_check(bit [5:0] address, string what = "");
    bit [31:0] value;
    string     message;
    reg_read(address, value);
    message = scoreboard.check_register(address, value, what);
    if (message != "")
      fail(message);
  endtask

  task automatic check_counters(string what = "");
    for (int a = REG_DESC_A; a <= REG_BEHIND; a++)
      reg_check(6'(a), what);
    $display("counters %s: GAPS and BEHIND read against %0d and %0d", what, scoreboard.gaps_taken, scoreboard.behind_taken);
  endtask

  task automatic set_idle_timeout(bit [7:0] steps);
    reg_write(REG_IDLE_TIMEOUT, {24'd0, steps});
  endtask

  // Flush in traffic: its place in merge order is found from the records
  task automatic flush_in_traffic(output realtime answered);
    bit [31:0] value;
    scoreboard.flush_started_by.push_back(1.0e15);
    ring_access(1'b1, REG_COMMAND, 32'h1, value);
    answered = $realtime;
    // a flush already placed by the scoreboard has left the list
    if (scoreboard.flush_started_by.size() > 0)
      scoreboard.flush_started_by[scoreboard.flush_started_by.size() - 1] = answered;
  endtask

  task automatic flush_quiet();
    bit [31:0] value;
    settle();
    ring_access(1'b1, REG_COMMAND, 32'h1, value);
    model.flush();
  endtask

  task automatic command_install(bit [31:0] x, bit [23:0] qx, bit [31:0] y, bit [23:0] qy,
                                 output install_result_t result, input bit with_flush = 0);
    bit [31:0] value;
    settle();
    reg_write(REG_INSTALL_IP0, x);
    reg_write(REG_INSTALL_QP0, {8'd0, qx});
    reg_write(REG_INSTALL_IP1, y);
    reg_write(REG_INSTALL_QP1, {8'd0, qy});
    ring_access(1'b1, REG_COMMAND, with_flush ? 32'h3 : 32'h2, value);
    if (with_flush)
      model.flush();
    result = model.command_install(core_cycle);
  endtask

  // CONNECTIONS AND TRAFFIC

  task automatic send(bit lane, desc_t d, int idle_before, int idle_between, output int tag);
    tag = source.send(lane, d, idle_before, idle_between);
  endtask

  task automatic send_ts(bit lane, desc_t d, bit [47:0] ts, output int tag);
    tag = source.send_ts(lane, d, ts);
  endtask

  function automatic int stamped_tag(bit lane);
    return source.lanes[lane].last_stamped_tag;
  endfunction

  function automatic int queued(bit lane);
    return source.lanes[lane].items.size();
  endfunction

  function automatic bit [47:0] last_ts(bit lane);
    return source.lanes[lane].last_stamped_ts;
  endfunction

  // Timestamps count nanoseconds, so the wait goes on for one more to keep the next one later
  task automatic wait_stamped(bit lane, int tag);
    while (stamped_tag(lane) < tag)
      @(posedge core_clk);
    #1.0;
  endtask

  task automatic wait_cycles(int n);
    repeat (n)
      @(posedge core_clk);
  endtask

  task automatic wait_lanes_idle();
    while (!u_lane_a.idle() || !u_lane_b.idle())
      @(posedge core_clk);
    wait_cycles(2);
  endtask

  // Waits until both lanes are quiet and every record has had time to leave, then resolves the rest
  task automatic settle();
    longint quiet;
    wait_lanes_idle();
    quiet = longint'(model.idle_timeout) * 8 + 320;
    while (core_cycle - scoreboard.last_record_cycle <= quiet || core_cycle - scoreboard.last_sent_cycle <= quiet)
      @(posedge core_clk);
    scoreboard.finalize();
  endtask

  // CM exchange with REQ and REP one after the other in merge order
  task automatic cm_exchange(int ci);
    int tag;
    tag = source.send_req(ci, source.conns[ci].qx);
    wait_stamped(source.conns[ci].x_lane, tag);
    tag = source.send(!source.conns[ci].x_lane,
                      source.cm_desc(source.conns[ci].y, source.conns[ci].x, source.conns[ci].qy, CM_REP_ATTR), 1, 0);
    wait_stamped(!source.conns[ci].x_lane, tag);
  endtask

  // Installs connections by CM exchanges in a chain, each message sent once the one before has its
  // timestamp, so they take consecutive connection IDs
  task automatic install_by_cm(int first, int last, int fence_conn = -1);
    for (int ci = first; ci <= last; ci++)
      cm_exchange(ci);
    fence(fence_conn < 0 ? last : fence_conn);
  endtask

  // Data packets on both lanes of an installed connection, sent after everything before; their
  // records show that the table has handled every CM message ahead of them
  task automatic fence(int ci);
    int tag_a;
    int tag_b;
    tag_a = source.send(1'b0, source.data_desc(ci, source.endpoint_on(ci, 1'b0), OP_CNP, 24'd0), 0, 0);
    wait_stamped(1'b0, tag_a);
    tag_b = source.send(1'b1, source.data_desc(ci, source.endpoint_on(ci, 1'b1), OP_CNP, 24'd0), 1, 0);
    repeat (30000) begin
      if (scoreboard.pins_of.exists(tag_a) && scoreboard.pins_of.exists(tag_b))
        break;
      @(posedge core_clk);
    end
    if (!scoreboard.pins_of.exists(tag_a) || !scoreboard.pins_of.exists(tag_b))
      fail($sformatf("no records for data packets %0d and %0d behind a chain of CM messages (connection %0d, %0d descriptors waiting, last record at cycle %0d)",
                     tag_a, tag_b, ci, scoreboard.order.size(), scoreboard.last_record_cycle));
  endtask

  // Full-rate traffic, one process per lane, so that its code stands once for each lane
  longint traffic_until[2] = '{0, 0};
  int     traffic_first[2];
  int     traffic_last[2];
  bit     traffic_busy[2] = '{0, 0};

  initial begin
    forever begin
      wait (traffic_until[0] > core_cycle);
      traffic_busy[0] = 1;
      while (core_cycle < traffic_until[0]) begin
        while (queued(0) >= 3)
          @(posedge core_clk);
        source.step(1'b0, traffic_first[0], traffic_last[0]);
      end
      traffic_busy[0] = 0;
    end
  end

  initial begin
    forever begin
      wait (traffic_until[1] > core_cycle);
      traffic_busy[1] = 1;
      while (core_cycle < traffic_until[1]) begin
        while (queued(1) >= 3)
          @(posedge core_clk);
        source.step(1'b1, traffic_first[1], traffic_last[1]);
      end
      traffic_busy[1] = 0;
    end
  end

  // Starts one lane's traffic and returns at once
  function automatic void traffic_start(bit lane, longint cycles, int conn_first, int conn_last);
    traffic_first[lane] = conn_first;
    traffic_last[lane] = conn_last;
    traffic_until[lane] = core_cycle + cycles;
  endfunction

  task automatic traffic_wait();
    while (core_cycle < traffic_until[0] || core_cycle < traffic_until[1] || traffic_busy[0] || traffic_busy[1])
      @(posedge core_clk);
  endtask

  task automatic traffic_both(longint cycles, int conn_first, int conn_last);
    traffic_start(1'b0, cycles, conn_first, conn_last);
    traffic_start(1'b1, cycles, conn_first, conn_last);
    traffic_wait();
  endtask

  // START-UP

  // Outputs are judged from the end of the first reset on, because the flops start unknown
  task automatic start_up();
    core_rst_n = 0;
    tapa_rst_n = 0;
    tapb_rst_n = 0;
    ring_rst_n = 0;
    // timestamps start anywhere in their range unless the run has placed them
    if (!ts_base_set) begin
      source.lanes[0].ts_base = {chooser.next(), chooser.next()};
      source.lanes[1].ts_base = source.lanes[0].ts_base;
    end
    repeat (6)
      @(posedge ring_clk);
    started = 1;
    #1.3 ring_rst_n = 1;
    #0.7 tapa_rst_n = 1;
    #0.4 tapb_rst_n = 1;
    #0.2 core_rst_n = 1;
    // the table is cleared for 256 cycles after the core reset
    wait_cycles(300);
    wait_ring_live();
  endtask

  `include "stitch_tests.sv"

  // Each run is a process of its own, which keeps the compiled code of each one small
  string test_names[19] = '{"basic", "workload", "forwarding", "cm", "psn", "skew", "flush", "reset_tap",
                            "reset_core", "reset_ring", "backpressure", "lanes_and_ring", "retry_carry", "carry",
                            "stall", "stop_drops", "slow_lanes", "stop_drops_equal", "stall_drops"};
  int    selected = -2;

  initial begin
    wait (selected == 0);
    test_basic();
    finish_bench();
  end

  initial begin
    wait (selected == 1);
    test_workload();
    finish_bench();
  end

  initial begin
    wait (selected == 2);
    test_forwarding();
    finish_bench();
  end

  initial begin
    wait (selected == 3);
    test_cm();
    finish_bench();
  end

  initial begin
    wait (selected == 4);
    test_psn();
    finish_bench();
  end

  initial begin
    wait (selected == 5);
    test_skew();
    finish_bench();
  end

  initial begin
    wait (selected == 6);
    test_flush();
    finish_bench();
  end

  initial begin
    wait (selected == 7);
    test_reset_tap();
    finish_bench();
  end

  initial begin
    wait (selected == 8);
    test_reset_core();
    finish_bench();
  end

  initial begin
    wait (selected == 9);
    test_reset_ring();
    finish_bench();
  end

  initial begin
    wait (selected == 10);
    // The sign-off bench has twelve runs at most, so its backpressure run goes on with the carry
    if (carry_after)
      watchdog_more = 400000;
    test_backpressure();
    if (carry_after)
      test_carry();
    finish_bench();
  end

  initial begin
    wait (selected == 11);
    test_lanes_and_ring();
    finish_bench();
  end

  initial begin
    wait (selected == 12);
    test_retry_carry();
    finish_bench();
  end

  initial begin
    wait (selected == 13);
    test_carry();
    finish_bench();
  end

  initial begin
    wait (selected == 14);
    test_stall();
    finish_bench();
  end

  initial begin
    wait (selected == 15);
    test_stop_drops();
    finish_bench();
  end

  initial begin
    wait (selected == 16);
    test_slow_lanes();
    finish_bench();
  end

  initial begin
    wait (selected == 17);
    test_stop_drops_equal();
    finish_bench();
  end

  initial begin
    wait (selected == 18);
    test_stall_drops();
    finish_bench();
  end

  // MAIN

  initial begin
    model = new();
    scoreboard = new(model);
    lane_a_queue = new();
    lane_b_queue = new();
    chooser = new(64'h5EED_0001);
    source = new(chooser, lane_a_queue, lane_b_queue);
    u_lane_a.q = lane_a_queue;
    u_lane_b.q = lane_b_queue;
    core_noise = new(64'h5EED_0002);
    model.verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    $display("test %s: core period %0.5f ns", test_name, core_period);
    selected = -1;
    foreach (test_names[i])
      if (test_names[i] == test_name)
        selected = i;
    if (selected < 0) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

endmodule
