  // COMMON STEPS OF THE RUNS

  task automatic send_request(int ci, bit endpoint, bit [7:0] opcode, output int tag, input int psn_step = 0);
    tag = source.send_request(ci, endpoint, opcode, psn_step);
  endtask

  task automatic send_ack(int ci, bit endpoint, output int tag);
    tag = source.send_ack(ci, endpoint);
  endtask

  task automatic send_req(int ci, bit [23:0] qx, output int tag);
    tag = source.send_req(ci, qx);
  endtask

  task automatic send_rep(int ci, bit [23:0] qy, output int tag);
    tag = source.send_rep(ci, qy);
  endtask

  // NAMED CASES

  string case_name;
  int    case_errors;

  function automatic void case_begin(string name);
    case_name = name;
    case_errors = errors + scoreboard.errors;
  endfunction

  function automatic void case_end();
    if (errors + scoreboard.errors == case_errors)
      $display("CASE %s PASS", case_name);
    else
      fail($sformatf("CASE %s FAIL", case_name));
  endfunction

  // Data descriptor whose key is installed nowhere
  function automatic desc_t stray_desc();
    desc_t d;
    d = '0;
    d.src = source.host();
    d.dst = source.host();
    d.qp = source.new_qpn();
    d.psn = 24'(chooser.next());
    d.opcode = OP_SEND_ONLY;
    d.length = 16'd64;
    return d;
  endfunction

  function automatic bit kept_record(int tag, output flow_record_t record);
    foreach (scoreboard.kept[i]) begin
      if (scoreboard.kept[i].tag == tag) begin
        record = scoreboard.kept[i].record;
        return 1;
      end
    end
    return 0;
  endfunction

  // Records of two data packets that belong to endpoints 0 and 1 of one connection; gives its ID
  function automatic int expect_pair(int tag0, int tag1, string what);
    flow_record_t r0;
    flow_record_t r1;
    if (!kept_record(tag0, r0) || !kept_record(tag1, r1)) begin
      fail($sformatf("%s: no record for a packet of an installed key", what));
      return -1;
    end
    if (r0.endpoint !== 1'b0 || r1.endpoint !== 1'b1 || r0.id !== r1.id)
      fail($sformatf("%s: records of ID %0d endpoint %0d and ID %0d endpoint %0d, expected endpoints 0 and 1 of one ID",
                     what, r0.id, r0.endpoint, r1.id, r1.endpoint));
    return r0.id;
  endfunction

  function automatic void expect_miss(int tag, string what);
    if (scoreboard.pins_of.exists(tag))
      fail($sformatf("%s: a record for a packet whose key is not installed", what));
  endfunction

  // Reads STATUS until bit 0 is 0; gives the cycle of that read, or -1 after limit cycles
  task automatic wait_walk_pass(longint limit, output longint cleared);
    bit [31:0] status;
    longint    from;
    from = core_cycle;
    cleared = -1;
    while (cleared < 0 && core_cycle < from + limit) begin
      reg_read(REG_STATUS, status);
      if (!status[0])
        cleared = core_cycle;
    end
  endtask

  function automatic void expect_kept(int tag, bit [1:0] status, int latency_valid, longint latency, int gap, string what);
    string message;
    message = scoreboard.expect_record(tag, status, latency_valid, latency, gap);
    if (message != "")
      fail($sformatf("%s: %s", what, message));
  endfunction

  task automatic wait_records(longint count, int limit = 20000);
    int waited;
    waited = 0;
    while (scoreboard.records_total < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (scoreboard.records_total < count)
      fail($sformatf("waited %0d cycles for record %0d, got %0d", limit, count, scoreboard.records_total));
  endtask

  task automatic wait_pins(int tag, int limit);
    int waited;
    waited = 0;
    while (!scoreboard.pins_of.exists(tag) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // A probe that finds the other lane's head already waiting leaves at once, while that head then
  // waits for the idle timeout; gives the probe's lane-to-record latency
  task automatic check_idle_timeout(bit lane, int ci, output longint direct);
    int        tag_blocker;
    int        tag_probe;
    bit [47:0] ts;
    longint    lone;
    longint    steps;
    steps = model.idle_timeout;
    direct = -1;
    send(!lane, source.data_desc(ci, source.endpoint_on(ci, !lane), OP_CNP, 24'(chooser.next())), 0, 0, tag_blocker);
    wait_stamped(!lane, tag_blocker);
    wait_cycles(24);
    ts = last_ts(!lane);
    send_ts(lane, source.data_desc(ci, source.endpoint_on(ci, lane), OP_CNP, 24'(chooser.next())), ts - 48'd1, tag_probe);
    wait_pins(tag_blocker, int'(steps) * 8 + 600);
    wait_pins(tag_probe, 100);
    if (!scoreboard.pins_of.exists(tag_probe) || !scoreboard.pins_of.exists(tag_blocker)) begin
      fail("no record for an idle-timeout probe");
      return;
    end
    direct = scoreboard.pins_of[tag_probe] - scoreboard.sent_of[tag_probe];
    lone = scoreboard.pins_of[tag_blocker] - scoreboard.sent_of[tag_blocker];
    $display("idle timeout %0d: lane %s lone descriptor %0d cycles, probe %0d cycles",
             steps, lane ? "B" : "A", lone, direct);
    // The lone one waits from its arrival in the core, the probe only until its head is ready, so
    // the difference is at most the timeout, give or take a cycle of the lanes' phases
    if (lone - direct < steps * 8 - 16 || lone - direct > steps * 8 + 2)
      fail($sformatf("a lone descriptor waited %0d cycles more than one that found the other lane waiting, expected %0d - 16 to %0d + 2",
                     lone - direct, steps * 8, steps * 8));
    // The age of a lone head reaches the timeout in the cycle in which bits 10:3 of the cycle count
    // step, and the head leaves in that cycle. The count starts from 0 at the core's release, so
    // the record reaches the pins at 1 modulo 8 from live_from. A timeout of one step can end
    // before the head is loaded.
    if (steps >= 2 && (scoreboard.pins_of[tag_blocker] - live_from) % 8 != 1)
      fail($sformatf("a lone descriptor's record reached the pins at %0d modulo 8 from the core's release, expected 1, so it did not leave in the step that aged it",
                     (scoreboard.pins_of[tag_blocker] - live_from) % 8));
  endtask

  // Four descriptors back to back on one lane, with the other lane empty. The first leaves in the
  // step that ages it. The four arrive within about 11 cycles, so in at most three steps, and two of
  // them share one. The later of such a pair is old enough as soon as it reaches the head and leaves
  // in the next cycle, whether or not the count steps there.
  task automatic check_lone_burst(bit lane, int ci);
    int     tags[4];
    longint steps;
    longint first_pins;
    int     next_cycle;
    steps = model.idle_timeout;
    foreach (tags[k])
      send(lane, source.data_desc(ci, source.endpoint_on(ci, lane), OP_CNP, 24'(chooser.next())), 0, 0, tags[k]);
    wait_pins(tags[3], int'(steps) * 8 + 600);
    foreach (tags[k]) begin
      if (!scoreboard.pins_of.exists(tags[k])) begin
        fail($sformatf("no record for descriptor %0d of a lone burst on lane %s", k, lane ? "B" : "A"));
        return;
      end
    end
    first_pins = scoreboard.pins_of[tags[0]];
    next_cycle = 0;
    for (int k = 1; k < 4; k++)
      if (scoreboard.pins_of[tags[k]] == scoreboard.pins_of[tags[k - 1]] + 1)
        next_cycle++;
    $display("lone burst on lane %s at idle timeout %0d: records at %0d, %0d, %0d and %0d cycles after the first",
             lane ? "B" : "A", steps, 0, scoreboard.pins_of[tags[1]] - first_pins,
             scoreboard.pins_of[tags[2]] - first_pins, scoreboard.pins_of[tags[3]] - first_pins);
    if ((first_pins - live_from) % 8 != 1)
      fail($sformatf("the first record of a lone burst reached the pins at %0d modulo 8 from the core's release, expected 1, so it did not leave in the step that aged it",
                     (first_pins - live_from) % 8));
    if (next_cycle == 0)
      fail("no descriptor of a lone burst left in the cycle after the one before it, so none with the same arrival step went at once");
  endtask

  // Waits until the core's cycle count, from its last reset, is eighths * 8 modulo 2048
  task automatic wait_eighths(int eighths);
    while ((core_cycle - live_from) % 2048 != eighths * 8)
      @(posedge core_clk);
  endtask

  // PSN STATUS COUNTERS

  int moving_reads[64];   // per address, in-flight reads whose count changed between hand-over and answer

  task automatic read_in_flight(bit [5:0] address, string what);
    bit [31:0] value;
    bit        moved;
    string     message;
    reg_read(address, value);
    message = scoreboard.check_in_flight(address, value, ring_handover_cycle, ring_answer_cycle, what, moved);
    if (message != "")
      fail(message);
    if (moved)
      moving_reads[address]++;
  endtask

  // Reads GAPS, BEHIND and RECORDS in turn while traffic runs, with a write to GAPS or BEHIND now and
  // then, and returns at cycle end_cycle. Every read must give a count that existed while it was made.
  // With need_moves the traffic must step GAPS and BEHIND during some of these reads.
  task automatic counters_in_traffic(longint end_cycle, string what, bit need_moves = 0);
    bit [5:0]  addresses[5] = '{REG_GAPS, REG_BEHIND, REG_RECORDS, REG_GAPS, REG_BEHIND};
    bit [31:0] patterns[4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h8001_0000};
    int        reads;
    int        writes;
    int        k;
    int        moved_before[64];
    reads = 0;
    writes = 0;
    k = 0;
    moved_before = moving_reads;
    while (core_cycle + 400 < end_cycle) begin
      if (k % 7 == 6) begin
        reg_write(writes % 2 ? REG_BEHIND : REG_GAPS, patterns[(writes / 2) % 4]);
        writes++;
      end else begin
        read_in_flight(addresses[k % 5], what);
        reads++;
      end
      k++;
    end
    while (core_cycle < end_cycle)
      @(posedge core_clk);
    $display("counter reads %s: %0d reads and %0d writes, the count moved during %0d reads of GAPS, %0d of BEHIND and %0d of RECORDS",
             what, reads, writes, moving_reads[REG_GAPS] - moved_before[REG_GAPS], moving_reads[REG_BEHIND] - moved_before[REG_BEHIND],
             moving_reads[REG_RECORDS] - moved_before[REG_RECORDS]);
    if (need_moves && (moving_reads[REG_GAPS] == moved_before[REG_GAPS] || moving_reads[REG_BEHIND] == moved_before[REG_BEHIND]))
      fail($sformatf("bench: no read of GAPS or of BEHIND %s met a record of its status in flight", what));
  endtask

  // Reads ID, then waits until cycles have passed since the call
  task automatic check_id_within(int cycles, string what);
    longint from;
    from = core_cycle;
    reg_check(REG_ID, what);
    while (core_cycle < from + cycles)
      @(posedge core_clk);
  endtask

  // A run that counts on GAP and BEHIND records stops when it has taken none
  function automatic void expect_status_records(string what);
    if (scoreboard.gaps_taken == 0 || scoreboard.behind_taken == 0)
      fail($sformatf("bench: %0d GAP and %0d BEHIND records taken %s, both must be above 0",
                     scoreboard.gaps_taken, scoreboard.behind_taken, what));
  endfunction

  // BASIC

  bit [5:0] id_neighbours[4] = '{REG_IDLE_TIMEOUT, REG_HASH_SEED, REG_STATUS, REG_RECORDS};

  task automatic test_basic();
    longint direct;
    int     tag;
    int     rounds;
    watchdog_ns = 80000;
    start_up();

    // reset values and the unused addresses below the counters
    for (int a = 0; a < 32; a++)
      reg_check(6'(a), "after reset");

    // ID between reads of other registers, back to back on the ring
    foreach (id_neighbours[i]) begin
      reg_check(id_neighbours[i], "read next to other reads");
      reg_check(REG_ID, "read next to other reads");
    end

    // timestamps cross the 48-bit wrap during the traffic
    source.lanes[0].ts_base = 48'(-(longint'($realtime) + 6000));
    source.lanes[1].ts_base = source.lanes[0].ts_base;

    for (int i = 0; i < 6; i++)
      void'(source.new_conn(i % 2));
    install_by_cm(0, 5);
    settle();

    // lone descriptors at the reset value and at a small idle timeout
    check_idle_timeout(1'b0, 0, direct);
    check_idle_timeout(1'b1, 1, direct);
    set_idle_timeout(12);
    check_idle_timeout(1'b0, 2, direct);
    check_idle_timeout(1'b1, 3, direct);
    set_idle_timeout(16);

    // lone descriptors that arrive about 8 steps before the time count wraps, so that their timeout
    // ends while the young window wraps past 0
    for (int lane = 0; lane < 2; lane++) begin
      wait_eighths(244);
      check_idle_timeout(!lane[0], lane, direct);
    end

    traffic_both(2500, 0, 5);

    // equal timestamps put lane A first
    wait_lanes_idle();
    for (int k = 0; k < 8; k++) begin
      bit [47:0] ts;
      int        ci;
      ci = k % 6;
      ts = u_lane_a.stamp_now(0);
      send_ts(1'b0, source.data_desc(ci, source.endpoint_on(ci, 0), OP_SEND_ONLY, source.conns[ci].next_psn[source.endpoint_on(ci, 0)]), ts, tag);
      source.conns[ci].next_psn[source.endpoint_on(ci, 0)]++;
      send_ts(1'b1, source.data_desc(ci, source.endpoint_on(ci, 1), OP_SEND_ONLY, source.conns[ci].next_psn[source.endpoint_on(ci, 1)]), ts, tag);
      source.conns[ci].next_psn[source.endpoint_on(ci, 1)]++;
      wait_cycles(12);
    end

    // run on until the timestamps have wrapped
    rounds = 0;
    while (last_ts(0) > 48'h8000_0000_0000 && rounds < 20) begin
      traffic_both(500, 0, 5);
      rounds++;
    end
    traffic_both(800, 0, 5);
    if (last_ts(0) > 48'h8000_0000_0000)
      fail("bench: the traffic did not cross the timestamp wrap");
    settle();

    // lone bursts whose timeout ends while the young window wraps past 0
    for (int lane = 0; lane < 2; lane++) begin
      wait_eighths(244);
      check_lone_burst(lane[0], lane);
      settle();
    end
    check_counters("after traffic");
    reg_check(REG_STATUS, "after traffic");
  endtask

  // WORKLOAD

  task automatic test_workload();
    longint samples[$];
    longint direct;
    longint lowest;
    longint highest;
    longint release_cycle;
    longint drain_end;
    longint records_at_release;
    longint drained_records;
    longint drain_rate;
    bit [31:0] drop_a;
    bit [31:0] drop_b;
    watchdog_ns = 150000;
    start_up();

    for (int i = 0; i < 72; i++)
      void'(source.new_conn(i % 2));
    set_idle_timeout(4);
    install_by_cm(0, 71);

    // lane-to-record latency on an otherwise idle design
    set_idle_timeout(8);
    settle();
    for (int k = 0; k < 8; k++) begin
      check_idle_timeout(k[0], k, direct);
      if (direct >= 0)
        samples.push_back(direct);
      wait_cycles(chooser.range(3, 11));
    end
    lowest = 1000000;
    highest = -1;
    foreach (samples[i]) begin
      if (samples[i] < lowest)
        lowest = samples[i];
      if (samples[i] > highest)
        highest = samples[i];
    end
    $display("lane-to-record latency on an idle design: %0d to %0d core cycles over %0d samples",
             lowest, highest, samples.size());
    $display("FIGURE lane_to_record_cycles %0d", highest);
    if (samples.size() < 8)
      fail("lane-to-record latency could not be measured");
    // The merge cycle is bounded from the lane side alone, so a stage after the merge raises the
    // figure. The bench numbers a record's pins cycle one before the first cycle that shows it, and
    // numbers the bound the same way.
    scoreboard.lane_to_merge = LANE_TO_MERGE_CYCLES - 1;

    // full-rate traffic on both lanes at the reset idle timeout
    set_idle_timeout(IDLE_RESET);
    scoreboard.latency_tracking = 1;
    traffic_start(1'b0, 9000, 0, 71);
    traffic_start(1'b1, 9000, 0, 71);
    counters_in_traffic(core_cycle + 2500, "in the workload");

    // backlog in both reorder buffers
    scoreboard.latency_tracking = 0;
    ready_mode = READY_LOW;
    wait_cycles(700);
    ready_mode = READY_HIGH;
    release_cycle = core_cycle;
    records_at_release = scoreboard.records_total;

    // drain until one lane has no backlog left
    forever begin
      int backlog[2];
      @(posedge core_clk);
      backlog[0] = scoreboard.backlog(1'b0, core_cycle - 80);
      backlog[1] = scoreboard.backlog(1'b1, core_cycle - 80);
      if (backlog[0] <= 8 || backlog[1] <= 8 || core_cycle - release_cycle > 8000)
        break;
    end
    drain_end = core_cycle;
    drained_records = scoreboard.records_total - records_at_release;
    wait_cycles(300);
    scoreboard.latency_tracking = 1;
    traffic_wait();
    scoreboard.latency_tracking = 0;
    settle();

    reg_read(REG_DROP_A, drop_a);
    reg_read(REG_DROP_B, drop_b);
    check_counters("after the workload");
    expect_status_records("in the workload");

    drain_rate = drained_records * 1000 / (drain_end - release_cycle);
    $display("drain: %0d records in %0d cycles after rec_ready rose", drained_records, drain_end - release_cycle);
    $display("latency bound over %0d records without backpressure:", scoreboard.latency_counted);
    for (int i = 0; i < 16; i++)
      if (scoreboard.latency_histogram[i] > 0)
        $display("  %0d%s cycles: %0d records", i, i == 15 ? " or more" : "", scoreboard.latency_histogram[i]);
    if (scoreboard.latency_counted == 0)
      fail("no record qualified for the latency figure");
    if (drain_end - release_cycle > 8000)
      fail("the backlog did not drain within 8000 cycles");
    $display("FIGURE drain_rate_milli %0d", drain_rate);
    $display("FIGURE dropped_descriptors %0d", scoreboard.missing_records + scoreboard.drops_seen[0] + scoreboard.drops_seen[1] + drop_a + drop_b);
    $display("FIGURE latency_cycles %0d", scoreboard.latency_worst);
  endtask

  // LONG STREAMS

  // Connection ID that the model holds for a connection, or -1 when it is not installed
  function automatic int model_id(int ci);
    int       way;
    bit [7:0] bucket;
    way = model.find_installed(source.conns[ci].qy, source.conns[ci].x, source.conns[ci].y);
    if (way < 0)
      return -1;
    bucket = bucket_of(source.conns[ci].qy, source.conns[ci].x, source.conns[ci].y, model.seed);
    return model.ways[bucket][way].id;
  endfunction

  // Queues per_lane descriptors on each lane while rec_ready is low, each lane taking its connections
  // in turn, then lets the backlog leave and measures the rate at which its records reach the pins.
  // A lane with no connections stays empty. The first record is excluded because it waited at the
  // pins. One more descriptor on each lane, stamped after the stream, keeps the last ones of the
  // stream from waiting for the idle timeout when the other lane has run dry.
  task automatic stream_rate(int lane_a_conns[$], int lane_b_conns[$], int per_lane, int cycles_per_record,
                             string what, bit with_acks = 1);
    int     tags[$];
    longint pins[$];
    int     tag;
    longint records;
    longint cycles;
    ready_mode = READY_LOW;
    for (int k = 0; k < per_lane; k++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int ci;
        bit endpoint;
        if ((lane ? lane_b_conns.size() : lane_a_conns.size()) == 0)
          continue;
        ci = lane ? lane_b_conns[k % lane_b_conns.size()] : lane_a_conns[k % lane_a_conns.size()];
        endpoint = source.endpoint_on(ci, lane[0]);
        if (with_acks && k % 5 == 4)
          send_ack(ci, endpoint, tag);
        else
          send_request(ci, endpoint, k[0] ? OP_WRITE_ONLY : OP_SEND_ONLY, tag);
        tags.push_back(tag);
      end
    end
    wait_lanes_idle();
    if (lane_a_conns.size() > 0 && lane_b_conns.size() > 0) begin
      send_request(lane_a_conns[0], source.endpoint_on(lane_a_conns[0], 1'b0), OP_SEND_ONLY, tag);
      send_request(lane_b_conns[0], source.endpoint_on(lane_b_conns[0], 1'b1), OP_SEND_ONLY, tag);
      wait_lanes_idle();
    end
    wait_cycles(40);
    ready_mode = READY_HIGH;
    settle();

    foreach (tags[i])
      if (scoreboard.pins_of.exists(tags[i]))
        pins.push_back(scoreboard.pins_of[tags[i]]);
    if (pins.size() != tags.size()) begin
      fail($sformatf("%s: %0d records for %0d descriptors", what, pins.size(), tags.size()));
      return;
    end
    pins.sort();
    records = pins.size() - 2;
    cycles = pins[pins.size() - 1] - pins[1];
    $display("%s: %0d records in %0d cycles after the first", what, records, cycles);
    if (cycles > records * cycles_per_record)
      fail($sformatf("%s: %0d records in %0d cycles, slower than one per %0d cycles", what, records, cycles,
                     cycles_per_record));
  endtask

  // FORWARDING

  task automatic send_mixed(bit lane, int ci);
    int  tag;
    bit  endpoint;
    endpoint = source.endpoint_on(ci, lane);
    if (chooser.chance(30))
      send_ack(ci, endpoint, tag);
    else if (chooser.chance(10))
      send_request(ci, endpoint, OP_WRITE_ONLY, tag, chooser.range(1, 2));
    else if (chooser.chance(5))
      send(lane, source.data_desc(ci, endpoint, OP_WRITE_ONLY, source.conns[ci].next_psn[endpoint] - 24'd2), 0, 0, tag);
    else
      send_request(ci, endpoint, chooser.chance(50) ? OP_WRITE_ONLY : OP_SEND_ONLY, tag);
  endtask

  // Sends a pattern on one lane while rec_ready is low, then lets it leave the merge back to back
  task automatic burst_from_lane(bit lane, int pattern[$]);
    int tag;
    ready_mode = READY_LOW;
    repeat (18)
      send_mixed(lane, 7);
    foreach (pattern[i])
      send_mixed(lane, pattern[i]);
    while (queued(lane) > 0)
      @(posedge core_clk);
    wait_cycles(4);
    send_request(5, source.endpoint_on(5, !lane), OP_SEND_ONLY, tag);
    wait_stamped(!lane, tag);
    wait_cycles(60);
    ready_mode = READY_HIGH;
    settle();
  endtask

  task automatic test_forwarding();
    int tag;
    int pattern[$];
    int same_bank[3] = '{2, 4, 6};
    int other_bank[4] = '{1, 3, 5, 7};
    watchdog_ns = 100000;
    start_up();
    set_idle_timeout(4);
    for (int i = 0; i < 8; i++)
      void'(source.new_conn(i % 2));
    install_by_cm(0, 7);
    set_idle_timeout(16);

    // every endpoint starts with a whole request, so the responses have something to match
    for (int ci = 0; ci < 8; ci++) begin
      send_request(ci, 0, OP_WRITE_ONLY, tag);
      send_request(ci, 1, OP_WRITE_ONLY, tag);
    end
    settle();

    // one connection at distances 1 to 5, with the other bank and with the same bank between
    for (int d = 1; d <= 5; d++) begin
      pattern.push_back(0);
      for (int k = 0; k < d - 1; k++)
        pattern.push_back(other_bank[k % 4]);
      pattern.push_back(0);
      pattern.push_back(0);
      for (int k = 0; k < d - 1; k++)
        pattern.push_back(same_bank[k % 3]);
      pattern.push_back(0);
    end
    repeat (6)
      pattern.push_back(1);
    repeat (4) begin
      pattern.push_back(0);
      pattern.push_back(1);
    end
    repeat (4) begin
      pattern.push_back(4);
      pattern.push_back(6);
    end
    burst_from_lane(1'b0, pattern);
    burst_from_lane(1'b1, pattern);

    // random order on four connections, both lanes
    pattern.delete();
    repeat (120)
      pattern.push_back(chooser.range(0, 3));
    burst_from_lane(1'b0, pattern);
    for (int round = 0; round < 3; round++) begin
      traffic_start(1'b0, 900, 0, 3);
      traffic_start(1'b1, 900, 0, 3);
      ready_mode = READY_LOW;
      wait_cycles(450);
      ready_mode = READY_HIGH;
      traffic_wait();
    end
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    traffic_both(1500, 0, 3);
    ready_mode = READY_HIGH;
    settle();
    check_counters("after forwarding");

    // long streams need more connections of one bank than the write buffer has entries
    for (int i = 8; i < 72; i++)
      void'(source.new_conn(i % 2));
    set_idle_timeout(4);
    install_by_cm(8, 71);
    set_idle_timeout(16);
    settle();

    // different connections of one bank, 32 in turn, at one per two cycles
    begin
      int even[$];
      int lane_a_conns[$];
      int lane_b_conns[$];
      for (int ci = 0; ci < 72; ci++)
        if (model_id(ci) >= 0 && model_id(ci) % 2 == 0)
          even.push_back(ci);
      if (even.size() < 32)
        fail($sformatf("bench: only %0d connections with even IDs", even.size()));
      for (int i = 0; i < 16 && 16 + i < even.size(); i++) begin
        lane_a_conns.push_back(even[i]);
        lane_b_conns.push_back(even[16 + i]);
      end

      // Requests alone fill the write buffer first. Each one moves its connection's expected PSN, so
      // a result that never reached the buffer shows as a GAP at that connection's next request.
      stream_rate(lane_a_conns, lane_b_conns, 48, 2, "same-bank requests of 32 connections", 0);
      stream_rate(lane_a_conns, lane_b_conns, 200, 2, "same-bank stream of 32 connections");
    end

    // one connection from one lane at one per cycle
    begin
      int none[$];
      int one[$];
      one.push_back(6);
      stream_rate(one, none, 250, 1, "stream of one connection on lane A");
    end
    check_counters("after long streams");

    scoreboard.keep_records = 1;
    tc_wb_hit_distance_four();
    tc_wb_back_to_back_then_idle();
    tc_install_with_buffered_record();
    tc_wb_full();
    check_counters("after the write-buffer cases");
  endtask

  // WRITE BUFFER

  // Two requests of one endpoint with a number of packets of no connection between them, queued on lane A
  // and let go together by a later descriptor on lane B, so that they leave the merge in consecutive
  // cycles. A third request follows alone once their records are out. All three continue the PSN.
  task automatic requests_apart(int ci, int misses, string what);
    int           tags[3];
    int           tag;
    bit           endpoint;
    flow_record_t first;
    endpoint = source.endpoint_on(ci, 1'b0);
    send_request(ci, endpoint, OP_SEND_ONLY, tags[0]);
    repeat (misses)
      send(1'b0, stray_desc(), 0, 0, tag);
    send_request(ci, endpoint, OP_SEND_ONLY, tags[1]);
    wait_stamped(1'b0, tags[1]);
    wait_cycles(30);
    send(1'b1, stray_desc(), 0, 0, tag);
    wait_pins(tags[1], 400);
    wait_cycles(12);
    send_request(ci, endpoint, OP_SEND_ONLY, tags[2]);
    wait_pins(tags[2], 400);
    if (!kept_record(tags[0], first) || !scoreboard.pins_of.exists(tags[1]) || !scoreboard.pins_of.exists(tags[2])) begin
      fail($sformatf("%s: no record", what));
      return;
    end
    if (scoreboard.pins_of[tags[1]] - scoreboard.pins_of[tags[0]] != misses + 1)
      fail($sformatf("bench: %s: records %0d cycles apart, meant to be %0d", what,
                     scoreboard.pins_of[tags[1]] - scoreboard.pins_of[tags[0]], misses + 1));
    expect_kept(tags[1], ST_IN_ORDER, -1, -1, first.gap, what);
    expect_kept(tags[2], ST_IN_ORDER, -1, -1, first.gap, $sformatf("%s, then a request after an idle time", what));
  endtask

  // Installed connections whose IDs lie in bank 0 and in bank 1
  task automatic conns_by_bank(output int even[$], output int odd[$]);
    even.delete();
    odd.delete();
    foreach (source.conns[ci]) begin
      if (model_id(ci) >= 0) begin
        if (model_id(ci) % 2 == 0)
          even.push_back(ci);
        else
          odd.push_back(ci);
      end
    end
  endtask

  task automatic tc_wb_hit_distance_four();
    int even[$];
    int odd[$];
    case_begin("tc_wb_hit_distance_four");
    conns_by_bank(even, odd);
    for (int misses = 2; misses <= 8; misses++)
      requests_apart(misses % 2 ? odd[0] : even[0], misses, $sformatf("request %0d behind the last", misses + 1));
    settle();
    case_end();
  endtask

  task automatic tc_wb_back_to_back_then_idle();
    int even[$];
    int odd[$];
    case_begin("tc_wb_back_to_back_then_idle");
    conns_by_bank(even, odd);
    requests_apart(even[1], 0, "back to back in bank 0");
    requests_apart(odd[1], 0, "back to back in bank 1");
    settle();
    case_end();
  endtask

  // Connection C's REQ, then a stream of requests on 16 other connections of C's bank, which fills the
  // write buffer, then a request on C and C's REP, which reinstalls C with the same QPNs. C's result is
  // then the newest buffer entry while the install writes the fresh record, and the next request on C
  // must report FIRST. A REP right behind its REQ would leave the buffer idle long enough to drain.
  task automatic tc_install_with_buffered_record();
    int even[$];
    int odd[$];
    int tag;
    int tag_after;
    case_begin("tc_install_with_buffered_record");
    conns_by_bank(even, odd);
    if (even.size() < 34) begin
      fail($sformatf("bench: only %0d connections with even IDs", even.size()));
      return;
    end
    // the stream is queued before it leaves, so the timeout must cover it
    set_idle_timeout(32);
    for (int round = 0; round < 2; round++) begin
      int c;
      c = even[round * 17];
      if (source.conns[c].x_lane != 1'b0)
        fail("bench: the REQ of a connection of bank 0 goes on lane B");
      send_req(c, source.conns[c].qx, tag);
      for (int k = 0; k < 40; k++) begin
        int ci;
        ci = even[round * 17 + 1 + k % 16];
        send_request(ci, source.endpoint_on(ci, 1'b0), OP_SEND_ONLY, tag);
      end
      send_request(c, source.endpoint_on(c, 1'b0), OP_SEND_ONLY, tag);
      wait_stamped(1'b0, tag);
      wait_cycles(30);
      send_rep(c, source.conns[c].qy, tag);
      wait_stamped(1'b1, tag);
      send_request(c, source.endpoint_on(c, 1'b0), OP_SEND_ONLY, tag_after);
      send(1'b1, stray_desc(), 0, 0, tag);
      settle();
      expect_kept(tag_after, ST_FIRST, -1, -1, 0, "first request after a reinstall with the same QPNs");
    end
    set_idle_timeout(16);
    case_end();
  endtask

  // Bursts of one bank's connections leave the merge back to back, so that the other bank has nothing
  // to drain and the buffer holds as many records as the merge lets in. Each connection comes twice
  // in a row, which takes the read-modify-write loop, and then again once the buffer has filled. A
  // few connections of the other bank in the middle drain the buffer's oldest records of that bank.
  task automatic tc_wb_full();
    int even[$];
    int odd[$];
    int pattern[$];
    int tag;
    case_begin("tc_wb_full");
    conns_by_bank(even, odd);
    if (odd.size() < 24 || even.size() < 4) begin
      fail($sformatf("bench: %0d connections with odd IDs and %0d with even", odd.size(), even.size()));
      return;
    end
    set_idle_timeout(32);
    for (int lane = 0; lane < 2; lane++) begin
      pattern.delete();
      for (int round = 0; round < 3; round++) begin
        for (int k = 0; k < 24; k++) begin
          int ci;
          ci = odd[round == 1 ? 23 - k : k];
          pattern.push_back(ci);
          if (round < 2)
            pattern.push_back(ci);
        end
        if (round == 0)
          for (int k = 0; k < 4; k++)
            pattern.push_back(even[k]);
      end
      burst_from_lane(lane[0], pattern);
    end

    // Endpoint 0's requests on all 24 connections, then endpoint 1's ACKs of the PSN before each,
    // which must not end the tracking, then its ACKs of the requests. Queued on both lanes, the
    // tracked PSNs wait in the full buffer and in the bank for their ACKs.
    ready_mode = READY_LOW;
    for (int round = 0; round < 4; round++) begin
      bit [23:0] first[24];
      for (int k = 0; k < 24; k++) begin
        first[k] = source.conns[odd[k]].next_psn[0];
        send_request(odd[k], 1'b0, round[0] ? OP_WRITE_ONLY : OP_SEND_ONLY, tag);
      end
      for (int k = 0; k < 24; k++)
        send(source.lane_of(odd[k], 1'b1), source.data_desc(odd[k], 1'b1, OP_ACK, first[k] - 24'd1), 0, 0, tag);
      for (int k = 0; k < 24; k++)
        send_ack(odd[(k + 5 * round) % 24], 1'b1, tag);
    end
    wait_lanes_idle();
    wait_cycles(60);
    ready_mode = READY_HIGH;
    settle();
    set_idle_timeout(16);
    case_end();
  endtask

  // CM

  task automatic check_same_id(int ci, string what);
    int tag0;
    int tag1;
    send_request(ci, 0, OP_SEND_ONLY, tag0);
    send_request(ci, 1, OP_SEND_ONLY, tag1);
    wait_pins(tag0, 2000);
    wait_pins(tag1, 2000);
    if (!scoreboard.pins_of.exists(tag0) || !scoreboard.pins_of.exists(tag1))
      fail($sformatf("%s: no record for the installed connection", what));
    else if (scoreboard.kept_id(tag0) != scoreboard.kept_id(tag1))
      fail($sformatf("%s: endpoints of one connection report IDs %0d and %0d", what,
                     scoreboard.kept_id(tag0), scoreboard.kept_id(tag1)));
  endtask

  // Chain of REQ, REP and a data packet from Y for each of count installs with key reuse
  task automatic exhaust_ids(int ci, int count);
    bit [23:0] qy[2];
    int        tag;
    longint    base;
    qy[0] = source.new_qpn();
    qy[1] = source.new_qpn();
    base = scoreboard.records_total;
    for (int k = 0; k < count; k++) begin
      if (k >= 12)
        wait_records(base + k - 12);
      send(source.conns[ci].x_lane, source.cm_desc(source.conns[ci].x, source.conns[ci].y, source.conns[ci].qx, CM_REQ_ATTR), 0, 0, tag);
      wait_stamped(source.conns[ci].x_lane, tag);
      send(!source.conns[ci].x_lane, source.cm_desc(source.conns[ci].y, source.conns[ci].x, qy[k % 2], CM_REP_ATTR), 0, 0, tag);
      send(!source.conns[ci].x_lane, source.data_desc(ci, 1, OP_SEND_ONLY, 24'(k)), 0, 0, tag);
      wait_stamped(!source.conns[ci].x_lane, tag);
    end
    source.conns[ci].qy = qy[(count - 1) % 2];
  endtask

  // PENDING ENTRIES WITH NO REP TO COME

  function automatic bit bucket_empty(bit [7:0] bucket);
    for (int w = 0; w < 4; w++)
      if (model.ways[bucket][w].state != WAY_FREE)
        return 0;
    return 1;
  endfunction

  // Connection of X and Y with QPNs qx and qy, on an address pair whose REQ bucket and whose key
  // buckets for X's QPNs 10 and 11 and Y's QPNs 20 and 21 hold nothing yet
  function automatic int fresh_pair(bit [23:0] qx, bit [23:0] qy);
    int ci;
    bit clear;
    ci = source.new_conn(1'b0);
    source.conns[ci].qx = qx;
    source.conns[ci].qy = qy;
    do begin
      source.conns[ci].x = source.host();
      source.conns[ci].y = source.host();
      clear = bucket_empty(bucket_of(24'd1, source.conns[ci].x, source.conns[ci].y, model.seed));
      for (int q = 0; q < 2; q++) begin
        clear &= bucket_empty(bucket_of(24'd10 + 24'(q), source.conns[ci].y, source.conns[ci].x, model.seed));
        clear &= bucket_empty(bucket_of(24'd20 + 24'(q), source.conns[ci].x, source.conns[ci].y, model.seed));
      end
    end while (!clear);
    return ci;
  endfunction

  // Another pair of QPNs on the address pair of a connection
  function automatic int same_pair(int like, bit [23:0] qx, bit [23:0] qy);
    int ci;
    ci = source.new_conn_on_pair(like);
    source.conns[ci].qx = qx;
    source.conns[ci].qy = qy;
    return ci;
  endfunction

  task automatic tc_cm_orphan_abandoned_req();
    int        a;
    int        b;
    int        tag;
    int        t[5];
    int        first_id;
    int        second_id;
    bit [31:0] installs[2];
    case_begin("tc_cm_orphan_abandoned_req");
    // Ticks of 64 cycles and expiry after 16. The lanes carry no backlog, so the model's estimate of
    // each table access lies within 300 cycles.
    flush_quiet();
    reg_write(REG_REQ_TIMEOUT, 32'h0006_0010);
    model.time_error = 300;
    a = fresh_pair(24'd10, 24'd20);
    b = same_pair(a, 24'd11, 24'd20);
    reg_read(REG_INSTALLS, installs[0]);

    // REQ 10 is abandoned, REQ 11 is answered by REP 20, which takes the older entry of 10
    send_req(a, 24'd10, tag);
    wait_stamped(source.conns[a].x_lane, tag);
    send_req(b, 24'd11, tag);
    wait_stamped(source.conns[a].x_lane, tag);
    send_rep(b, 24'd20, tag);
    wait_stamped(!source.conns[a].x_lane, tag);
    send_request(a, 0, OP_SEND_ONLY, t[0]);
    send_request(a, 1, OP_SEND_ONLY, t[1]);
    send_request(b, 1, OP_SEND_ONLY, t[2]);
    settle();
    first_id = expect_pair(t[0], t[1], "REP 20 after REQ 10 and REQ 11");
    expect_miss(t[2], "(11, Y, X) after REP 20");
    reg_read(REG_INSTALLS, installs[1]);
    if (installs[1] - installs[0] != 1)
      fail($sformatf("%0d installs for REQ 10, REQ 11 and REP 20", installs[1] - installs[0]));

    // once REQ 11 has expired, a new REQ 11 and REP 20 install 11 to 20 under a new ID
    wait_cycles(1500);
    send_req(b, 24'd11, tag);
    wait_stamped(source.conns[a].x_lane, tag);
    send_rep(b, 24'd20, tag);
    wait_stamped(!source.conns[a].x_lane, tag);
    send_request(b, 0, OP_SEND_ONLY, t[2]);
    send_request(b, 1, OP_SEND_ONLY, t[3]);
    send_request(a, 1, OP_SEND_ONLY, t[4]);
    settle();
    second_id = expect_pair(t[2], t[3], "REQ 11 and REP 20 after the timeout");
    if (second_id == first_id)
      fail($sformatf("REQ 11 and REP 20 after the timeout kept ID %0d", first_id));
    if (scoreboard.kept_id(t[4]) != first_id)
      fail($sformatf("(10, Y, X) moved from ID %0d to %0d", first_id, scoreboard.kept_id(t[4])));
    model.time_error = 1200;
    reg_write(REG_REQ_TIMEOUT, REQ_TIMEOUT_RESET);
    case_end();
  endtask

  task automatic tc_cm_orphan_lost_rep();
    int a;
    int m;
    int tag;
    int t[3];
    case_begin("tc_cm_orphan_lost_rep");
    a = fresh_pair(24'd10, 24'd21);
    m = same_pair(a, 24'd11, 24'd20);
    // REP 20 answers REQ 10 but does not reach the stitcher
    send_req(a, 24'd10, tag);
    wait_stamped(source.conns[a].x_lane, tag);
    send_req(m, 24'd11, tag);
    wait_stamped(source.conns[a].x_lane, tag);
    send_rep(a, 24'd21, tag);
    wait_stamped(!source.conns[a].x_lane, tag);
    send_request(a, 0, OP_SEND_ONLY, t[0]);
    send_request(a, 1, OP_SEND_ONLY, t[1]);
    send_request(m, 1, OP_SEND_ONLY, t[2]);
    settle();
    void'(expect_pair(t[0], t[1], "REP 21 after REQ 10, REQ 11 and a lost REP 20"));
    expect_miss(t[2], "(11, Y, X) after REP 21");
    case_end();
  endtask

  task automatic tc_cm_orphan_refused_rep();
    int        a;
    int        b;
    int        filler;
    int        tag;
    int        t[4];
    bit [7:0]  bucket;
    bit [23:0] qx_first;
    bit [23:0] qy_first;
    bit [31:0] refused[2];
    case_begin("tc_cm_orphan_refused_rep");
    // X's first QPN, REQ bucket and the first REP's key share one bucket, and a third connection's key
    // takes one more way of it, so the first REP finds one free way for its two keys
    a = fresh_pair(24'd0, 24'd0);
    bucket = bucket_of(24'd1, source.conns[a].x, source.conns[a].y, model.seed);
    do
      qx_first = source.new_qpn();
    while (bucket_of(qx_first, source.conns[a].y, source.conns[a].x, model.seed) != bucket);
    do
      qy_first = source.new_qpn();
    while (bucket_of(qy_first, source.conns[a].x, source.conns[a].y, model.seed) != bucket);
    source.conns[a].qx = qx_first;
    do
      source.conns[a].qy = source.new_qpn();
    while (bucket_of(source.conns[a].qy, source.conns[a].x, source.conns[a].y, model.seed) == bucket ||
           !bucket_empty(bucket_of(source.conns[a].qy, source.conns[a].x, source.conns[a].y, model.seed)));
    b = same_pair(a, source.new_qpn(), qy_first);
    filler = source.new_conn(1'b1);
    source.place_keys(filler, bucket, bucket + 8'd77, model.seed);
    install_by_cm(filler, filler);
    reg_read(REG_REFUSED, refused[0]);

    // REQ qx_first, REQ of b, REP qy_first refused, REP of a takes the entry of qx_first
    send_req(a, source.conns[a].qx, tag);
    wait_stamped(source.conns[a].x_lane, tag);
    send_req(b, source.conns[b].qx, tag);
    wait_stamped(source.conns[a].x_lane, tag);
    send_rep(b, qy_first, tag);
    wait_stamped(!source.conns[a].x_lane, tag);
    send_rep(a, source.conns[a].qy, tag);
    wait_stamped(!source.conns[a].x_lane, tag);
    send_request(a, 0, OP_SEND_ONLY, t[0]);
    send_request(a, 1, OP_SEND_ONLY, t[1]);
    send_request(b, 0, OP_SEND_ONLY, t[2]);
    send_request(b, 1, OP_SEND_ONLY, t[3]);
    settle();
    void'(expect_pair(t[0], t[1], "second REP after a refused one"));
    expect_miss(t[2], "key of the refused REP");
    expect_miss(t[3], "(qx, Y, X) of the REQ that is still pending");
    reg_read(REG_REFUSED, refused[1]);
    if (refused[1] - refused[0] != 1)
      fail($sformatf("%0d refusals for a REP with one free way for its two keys", refused[1] - refused[0]));
    case_end();
  endtask

  task automatic tc_cm_orphan_late_req();
    int        a;
    int        b;
    int        m;
    int        tag;
    int        t[6];
    int        first_id;
    int        second_id;
    bit [31:0] retries[2];
    case_begin("tc_cm_orphan_late_req");
    a = fresh_pair(24'd10, 24'd20);
    b = same_pair(a, 24'd10, 24'd21);
    m = same_pair(a, 24'd11, 24'd21);
    cm_exchange(a);
    send_request(a, 0, OP_SEND_ONLY, t[0]);
    send_request(a, 1, OP_SEND_ONLY, t[1]);
    settle();
    first_id = expect_pair(t[0], t[1], "REQ 10 and REP 20");
    reg_read(REG_CM_RETRY, retries[0]);

    // REQ 10 repeated after its REP, then REQ 11 and REP 21
    send_req(a, 24'd10, tag);
    wait_stamped(source.conns[a].x_lane, tag);
    send_req(m, 24'd11, tag);
    wait_stamped(source.conns[a].x_lane, tag);
    send_rep(b, 24'd21, tag);
    wait_stamped(!source.conns[a].x_lane, tag);
    send_request(b, 0, OP_SEND_ONLY, t[2]);
    send_request(b, 1, OP_SEND_ONLY, t[3]);
    send_request(a, 0, OP_SEND_ONLY, t[4]);
    send_request(m, 1, OP_SEND_ONLY, t[5]);
    settle();
    second_id = expect_pair(t[2], t[3], "REP 21 after a repeated REQ 10 and REQ 11");
    if (second_id == first_id)
      fail($sformatf("REP 21 kept ID %0d of the earlier connection", first_id));
    if (scoreboard.kept_id(t[4]) != first_id)
      fail($sformatf("(20, X, Y) of the earlier connection reports ID %0d, expected %0d", scoreboard.kept_id(t[4]),
                     first_id));
    expect_miss(t[5], "(11, Y, X) after REP 21");
    reg_read(REG_CM_RETRY, retries[1]);
    if (retries[1] != retries[0])
      fail("a REQ repeated after its REP was taken as a retransmission");
    case_end();
  endtask

  // Three REQs on one address pair, with the oldest pending entry in a higher way than a younger one:
  // REQ(a) and REQ(b) take ways 0 and 1, REP(a) frees way 0 and REQ(c) takes it. REP(b) must then
  // take b, the oldest, and REP(c) takes c.
  task automatic tc_rep_takes_oldest();
    int ci[3];
    int tag;
    case_begin("tc_rep_takes_oldest");
    ci[0] = source.new_conn(0);
    ci[1] = source.new_conn_on_pair(ci[0]);
    ci[2] = source.new_conn_on_pair(ci[0]);
    send_req(ci[0], source.conns[ci[0]].qx, tag);
    wait_stamped(source.conns[ci[0]].x_lane, tag);
    send_req(ci[1], source.conns[ci[1]].qx, tag);
    wait_stamped(source.conns[ci[1]].x_lane, tag);
    send_rep(ci[0], source.conns[ci[0]].qy, tag);
    wait_stamped(!source.conns[ci[0]].x_lane, tag);
    send_req(ci[2], source.conns[ci[2]].qx, tag);
    wait_stamped(source.conns[ci[2]].x_lane, tag);
    for (int i = 1; i < 3; i++) begin
      send_rep(ci[i], source.conns[ci[i]].qy, tag);
      wait_stamped(!source.conns[ci[i]].x_lane, tag);
    end
    for (int i = 0; i < 3; i++)
      check_same_id(ci[i], "REP with the oldest REQ in a higher way");
    case_end();
  endtask

  // REQs and REPs on one address pair, in an order that puts the oldest pending entry in way v and the
  // next oldest in way w at some REP, for each of the twelve pairs of different ways. A REP whose
  // choice misses one pair's age comparison takes both entries. The keys of the connections stay out
  // of the REQ bucket, so that only pending entries take its ways. Each REP answers the oldest REQ.
  task automatic tc_rep_each_way_pair();
    string     order;
    int        first;
    int        pending[$];
    int        ci;
    int        tag;
    bit [7:0]  bucket;
    case_begin("tc_rep_each_way_pair");
    order = "QQQQPQPQPPPQQPQPQQPPQQPQPPQQPQPPPP";
    first = source.new_conn(1'b0);
    do begin
      source.conns[first].x = source.host();
      source.conns[first].y = source.host();
      bucket = bucket_of(24'd1, source.conns[first].x, source.conns[first].y, model.seed);
    end while (!bucket_empty(bucket));
    foreach (order[i]) begin
      if (order[i] == "Q") begin
        ci = (i == 0) ? first : source.new_conn_on_pair(first);
        while (bucket_of(source.conns[ci].qy, source.conns[ci].x, source.conns[ci].y, model.seed) == bucket ||
               bucket_of(source.conns[ci].qx, source.conns[ci].y, source.conns[ci].x, model.seed) == bucket) begin
          source.conns[ci].qx = source.new_qpn();
          source.conns[ci].qy = source.new_qpn();
        end
        send_req(ci, source.conns[ci].qx, tag);
        wait_stamped(source.conns[ci].x_lane, tag);
        pending.push_back(ci);
      end else begin
        send_rep(pending[0], source.conns[pending[0]].qy, tag);
        wait_stamped(!source.conns[first].x_lane, tag);
        void'(pending.pop_front());
      end
    end
    for (int k = first; k < source.conns.size(); k++)
      check_same_id(k, "REP with its REQ in each pair of ways");
    case_end();
  endtask

  // A REP that comes after its REQ has expired, but before the walk has cleared the entry, is
  // unmatched and installs nothing. Ticks of 16 cycles and a timeout of 2 ticks let the REQ expire
  // long before the walk comes round, for each of three address pairs. Each CM message has a packet
  // of no connection right behind it on the other lane, so neither waits for the idle timeout and
  // the model's estimate of each table access lies within 60 cycles.
  task automatic tc_rep_after_expiry();
    longint error_before;
    int     ci;
    int     tag;
    case_begin("tc_rep_after_expiry");
    error_before = model.time_error;
    model.time_error = 60;
    reg_write(REG_REQ_TIMEOUT, 32'h0004_0002);
    for (int k = 0; k < 3; k++) begin
      ci = source.new_conn(k[0]);
      send_req(ci, source.conns[ci].qx, tag);
      wait_stamped(source.conns[ci].x_lane, tag);
      send(!source.conns[ci].x_lane, stray_desc(), 0, 0, tag);
      wait_cycles(130);
      send_rep(ci, source.conns[ci].qy, tag);
      wait_stamped(!source.conns[ci].x_lane, tag);
      send(source.conns[ci].x_lane, stray_desc(), 0, 0, tag);
      wait_cycles(40);
      send_request(ci, 0, OP_SEND_ONLY, tag);
      send_request(ci, 1, OP_SEND_ONLY, tag);
      settle();
    end
    reg_write(REG_REQ_TIMEOUT, 32'h0008_0010);
    model.time_error = error_before;
    case_end();
  endtask

  // Four unanswered REQs of one address pair, one in each way of its bucket, expire after 200 ticks
  // of 4 cycles, and the walk clears them while the lanes are quiet, since an idle pass takes 512
  // cycles. A REP one tick wrap (512 ticks) after the REQs, when the tick difference alone would call
  // the entries live again, is unmatched.
  task automatic tc_rep_after_tick_wrap();
    longint error_before;
    longint sent;
    int     ci[4];
    int     tag;
    case_begin("tc_rep_after_tick_wrap");
    error_before = model.time_error;
    model.time_error = 60;
    reg_write(REG_REQ_TIMEOUT, 32'h0002_00C8);
    ci[0] = source.new_conn(1'b0);
    for (int w = 1; w < 4; w++)
      ci[w] = source.new_conn_on_pair(ci[0]);
    for (int w = 0; w < 4; w++) begin
      send_req(ci[w], source.conns[ci[w]].qx, tag);
      wait_stamped(1'b0, tag);
      if (w == 0)
        sent = core_cycle;
    end
    send(1'b1, stray_desc(), 0, 0, tag);
    settle();
    wait_cycles(201 * 4 + 60 + 100 + 1100 - (core_cycle - sent));
    model.walk_passed(core_cycle - 1100);
    wait_cycles(512 * 4 + 60 - (core_cycle - sent));
    send_rep(ci[0], source.conns[ci[0]].qy, tag);
    wait_stamped(1'b1, tag);
    send(1'b0, stray_desc(), 0, 0, tag);
    wait_cycles(40);
    for (int w = 0; w < 4; w++) begin
      send_request(ci[w], 0, OP_SEND_ONLY, tag);
      send_request(ci[w], 1, OP_SEND_ONLY, tag);
    end
    settle();
    reg_write(REG_REQ_TIMEOUT, 32'h0008_0010);
    model.time_error = error_before;
    case_end();
  endtask

  task automatic test_cm();
    install_result_t result;
    int  tag;
    int  c[32];
    bit [31:0] value;
    bit [7:0]  bucket;
    bit [7:0]  pending_bucket;
    watchdog_ns = 250000;
    start_up();
    set_idle_timeout(16);
    scoreboard.keep_records = 1;

    // ticks of 256 cycles, pending entries expire after 16 ticks
    reg_write(REG_REQ_TIMEOUT, 32'h0008_0010);
    reg_check(REG_REQ_TIMEOUT);

    // REQ and REP back to back in merge order
    c[0] = source.new_conn(0);
    begin
      bit [47:0] ts;
      ts = u_lane_a.stamp_now(0);
      send_ts(1'b0, source.cm_desc(source.conns[c[0]].x, source.conns[c[0]].y, source.conns[c[0]].qx, CM_REQ_ATTR), ts, tag);
      send_ts(1'b1, source.cm_desc(source.conns[c[0]].y, source.conns[c[0]].x, source.conns[c[0]].qy, CM_REP_ATTR), ts + 48'd1, tag);
      wait_stamped(1'b1, tag);
      wait_cycles(10);
    end
    check_same_id(c[0], "REQ and REP back to back");

    // ticks of 65536 cycles: a REP 3000 cycles after its REQ still finds it
    settle();
    reg_write(REG_REQ_TIMEOUT, 32'h0010_0002);
    c[21] = source.new_conn(1);
    send_req(c[21], source.conns[c[21]].qx, tag);
    wait_stamped(source.conns[c[21]].x_lane, tag);
    wait_cycles(3000);
    send_rep(c[21], source.conns[c[21]].qy, tag);
    wait_stamped(!source.conns[c[21]].x_lane, tag);
    check_same_id(c[21], "REP long after its REQ");
    settle();
    reg_write(REG_REQ_TIMEOUT, 32'h0008_0010);

    // retransmitted REQ, repeated REP
    c[1] = source.new_conn(1);
    send_req(c[1], source.conns[c[1]].qx, tag);
    wait_stamped(source.conns[c[1]].x_lane, tag);
    send_req(c[1], source.conns[c[1]].qx, tag);
    wait_stamped(source.conns[c[1]].x_lane, tag);
    send_rep(c[1], source.conns[c[1]].qy, tag);
    wait_stamped(!source.conns[c[1]].x_lane, tag);
    send_rep(c[1], source.conns[c[1]].qy, tag);
    wait_stamped(!source.conns[c[1]].x_lane, tag);
    check_same_id(c[1], "retransmitted REQ");

    // three exchanges on one address pair, in order
    c[2] = source.new_conn(0);
    c[3] = source.new_conn_on_pair(c[2]);
    c[4] = source.new_conn_on_pair(c[2]);
    for (int i = 2; i <= 4; i++) begin
      send_req(c[i], source.conns[c[i]].qx, tag);
      wait_stamped(source.conns[c[i]].x_lane, tag);
    end
    for (int i = 2; i <= 4; i++) begin
      send_rep(c[i], source.conns[c[i]].qy, tag);
      wait_stamped(!source.conns[c[i]].x_lane, tag);
    end
    for (int i = 2; i <= 4; i++)
      check_same_id(c[i], "three exchanges in order");

    // the same, with retransmitted REQs between
    c[5] = source.new_conn(1);
    c[6] = source.new_conn_on_pair(c[5]);
    c[7] = source.new_conn_on_pair(c[5]);
    begin
      int req_order[5] = '{5, 6, 5, 7, 6};
      foreach (req_order[i]) begin
        send_req(c[req_order[i]], source.conns[c[req_order[i]]].qx, tag);
        wait_stamped(source.conns[c[5]].x_lane, tag);
      end
    end
    for (int i = 5; i <= 7; i++) begin
      send_rep(c[i], source.conns[c[i]].qy, tag);
      wait_stamped(!source.conns[c[i]].x_lane, tag);
    end
    for (int i = 5; i <= 7; i++)
      check_same_id(c[i], "three exchanges with retransmissions");

    // REP with no REQ
    c[8] = source.new_conn(0);
    send_rep(c[8], source.conns[c[8]].qy, tag);
    wait_stamped(!source.conns[c[8]].x_lane, tag);
    send_request(c[8], 0, OP_SEND_ONLY, tag);
    send_request(c[8], 1, OP_SEND_ONLY, tag);
    settle();
    tc_rep_takes_oldest();
    tc_rep_after_expiry();
    tc_rep_after_tick_wrap();
    check_counters("after the first exchanges");

    // an unanswered REQ expires: REQ(qa), wait, REQ(qb), REP(qy) installs qb to qy
    c[9] = source.new_conn(1);
    begin
      bit [23:0] stale;
      stale = source.new_qpn();
      send_req(c[9], stale, tag);
      wait_stamped(source.conns[c[9]].x_lane, tag);
      wait_cycles(6200);
      send_req(c[9], source.conns[c[9]].qx, tag);
      wait_stamped(source.conns[c[9]].x_lane, tag);
      send_rep(c[9], source.conns[c[9]].qy, tag);
      wait_stamped(!source.conns[c[9]].x_lane, tag);
      check_same_id(c[9], "REQ after an expired one");
      // the expired QPN was not installed
      send(source.lane_of(c[9], 1), '{ts: 0, src: source.conns[c[9]].y, dst: source.conns[c[9]].x, qp: stale, psn: 24'd5,
                               opcode: OP_SEND_ONLY, length: 16'd64, reserved: 8'd0}, 0, 0, tag);
    end

    // a repeated exchange keeps its ID and restarts the record
    c[10] = source.new_conn(0);
    c[11] = source.new_conn(1);
    install_by_cm(c[10], c[10]);
    repeat (5)
      send_request(c[10], 0, OP_WRITE_ONLY, tag, 1);
    install_by_cm(c[11], c[11]);
    send_req(c[10], source.conns[c[10]].qx, tag);
    wait_stamped(source.conns[c[10]].x_lane, tag);
    wait_cycles(30);
    cm_exchange(c[10]);
    check_same_id(c[10], "repeated exchange");

    // other CM messages are counted only
    send(1'b0, source.cm_desc(source.conns[c[10]].x, source.conns[c[10]].y, source.conns[c[10]].qx, CM_DREQ_ATTR), 0, 0, tag);
    settle();
    check_counters("after expiry and repeated exchange");

    // full buckets: four connections on different address pairs whose endpoint-0 keys share one
    // bucket and whose endpoint-1 keys share another, then a fifth
    flush_quiet();
    bucket = 8'(chooser.next());
    for (int i = 12; i <= 16; i++) begin
      c[i] = source.new_conn(i % 2);
      source.place_keys(c[i], bucket, bucket + 8'd77, model.seed);
    end
    install_by_cm(c[12], c[15]);
    // repeated exchanges find their keys in every way and keep their IDs
    install_by_cm(c[12], c[15]);
    for (int i = 12; i <= 15; i++)
      check_same_id(c[i], "repeated exchange in a full bucket");
    cm_exchange(c[16]);
    send_request(c[16], 0, OP_SEND_ONLY, tag);
    send_request(c[15], 0, OP_SEND_ONLY, tag);
    settle();

    // install through the registers into the full bucket
    command_install(source.conns[c[16]].x, source.new_qpn(), source.conns[c[16]].y, source.conns[c[16]].qy, result);
    reg_check(REG_STATUS, "after a refused command install");
    if (!result.refused)
      fail("bench: the model did not refuse the install into a full bucket");

    // REQs of five address pairs whose pending entries share one bucket: the fifth is refused
    pending_bucket = 8'(chooser.next());
    for (int i = 0; i < 5; i++) begin
      c[17] = source.new_conn(i % 2);
      source.place_pending(c[17], pending_bucket, model.seed);
      send_req(c[17], source.conns[c[17]].qx, tag);
      wait_stamped(source.conns[c[17]].x_lane, tag);
    end
    settle();
    check_counters("after refusals");
    flush_quiet();

    // installs through the registers, kept ID, and flush with install
    flush_quiet();
    c[18] = source.new_conn(0);
    install_by_cm(c[18], c[18]);
    c[19] = source.new_conn(1);
    command_install(source.conns[c[19]].x, source.conns[c[19]].qx, source.conns[c[19]].y, source.conns[c[19]].qy, result);
    reg_check(REG_STATUS, "after a command install");
    check_same_id(c[19], "command install");
    command_install(source.conns[c[19]].x, source.conns[c[19]].qx, source.conns[c[19]].y, source.conns[c[19]].qy, result);
    reg_check(REG_STATUS, "after a repeated command install");
    if (!result.kept)
      fail("bench: the model did not keep the ID of a repeated install");
    check_same_id(c[19], "repeated command install");
    command_install(source.conns[c[18]].x, source.conns[c[18]].qx, source.conns[c[18]].y, source.conns[c[18]].qy, result, 1);
    reg_check(REG_STATUS, "after flush and install");
    check_same_id(c[18], "flush and install");
    send_request(c[19], 0, OP_SEND_ONLY, tag);
    settle();
    check_counters("after command installs");

    // 512 connection IDs, then the next install is refused
    flush_quiet();
    c[20] = source.new_conn(0);
    exhaust_ids(c[20], 513);
    // the refused REP left its pending entry: a repeated REP of the last connection keeps its ID
    wait_cycles(20);
    send_rep(c[20], source.conns[c[20]].qy, tag);
    wait_stamped(!source.conns[c[20]].x_lane, tag);
    wait_cycles(20);
    send_request(c[20], 1, OP_SEND_ONLY, tag);
    send_request(c[20], 0, OP_SEND_ONLY, tag);
    settle();
    reg_check(REG_STATUS, "after 513 installs");
    check_counters("after 513 installs");
    command_install(source.conns[c[20]].x, source.new_qpn(), source.conns[c[20]].y, source.new_qpn(), result);
    reg_check(REG_STATUS, "after an install with no ID left");
    check_counters("after 513 installs and a refused command");

    // Ticks of 2^20 cycles with a timeout of two, so a REP finds its REQ for at least 2^20 cycles.
    // Ticks longer than 2^16 cycles depend on the upper half of the cycle count, so the REQ goes
    // before cycle 65,536 after the reset and its REP after cycle 131,072.
    flush_quiet();
    reg_write(REG_REQ_TIMEOUT, 32'h0014_0002);
    c[22] = source.new_conn(0);
    send_req(c[22], source.conns[c[22]].qx, tag);
    wait_stamped(source.conns[c[22]].x_lane, tag);
    if (core_cycle > 64000)
      fail($sformatf("bench: the REQ went at cycle %0d, too late to span cycle 65,536", core_cycle));
    // the orphan cases and the way pairs use the wait, on address pairs of their own
    tc_cm_orphan_lost_rep();
    tc_cm_orphan_refused_rep();
    tc_cm_orphan_late_req();
    tc_rep_each_way_pair();
    while (core_cycle < 131500)
      @(posedge core_clk);
    send_rep(c[22], source.conns[c[22]].qy, tag);
    wait_stamped(!source.conns[c[22]].x_lane, tag);
    check_same_id(c[22], "REP past cycle 2^17 under ticks of 2^20 cycles");
    settle();
    check_counters("after the REP past cycle 2^17");

    tc_cm_orphan_abandoned_req();
    check_counters("at the end");
  endtask

  // PSN

  task automatic send_psn(int ci, bit endpoint, bit [7:0] opcode, bit [23:0] psn, output int tag);
    send(source.lane_of(ci, endpoint), source.data_desc(ci, endpoint, opcode, psn), 0, 0, tag);
  endtask

  // Both lanes send requests at full rate that are by turns GAP and BEHIND, while GAPS, BEHIND and
  // RECORDS are read
  task automatic tc_status_counters_in_flight();
    int        tag;
    int        conn_of[2] = '{0, 1};
    case_begin("tc_status_counters_in_flight");
    settle();
    for (int lane = 0; lane < 2; lane++) begin
      int        ci;
      bit        endpoint;
      bit [23:0] next;
      ci = conn_of[lane];
      endpoint = source.endpoint_on(ci, lane[0]);
      next = model.halves[model_id(ci)][endpoint].expected;
      for (int k = 0; k < 300; k++) begin
        send_psn(ci, endpoint, OP_WRITE_ONLY, next + 24'd1, tag);
        send_psn(ci, endpoint, OP_SEND_ONLY, next, tag);
        next += 24'd2;
      end
      source.conns[ci].next_psn[endpoint] = next;
    end
    counters_in_traffic(core_cycle + 1800, "in GAP and BEHIND streams", 1);
    settle();
    check_counters("after GAP and BEHIND streams");
    case_end();
  endtask

  task automatic test_psn();
    bit [31:0] patterns[4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0001, 32'h0001_0000};
    int        tag;
    int        tags[16];
    bit [23:0] p;
    bit [47:0] first_ts;
    bit [47:0] ack_ts;
    watchdog_ns = 120000;
    // low 20 timestamp bits wrap in the middle of the long round trips
    source.lanes[0].ts_base = 48'h0000_0FF0_0000 - 48'(longint'($realtime) + 3500);
    source.lanes[1].ts_base = source.lanes[0].ts_base;
    ts_base_set = 1;
    start_up();
    set_idle_timeout(16);
    scoreboard.keep_records = 1;
    for (int i = 0; i < 4; i++)
      void'(source.new_conn(i % 2));
    set_idle_timeout(4);
    install_by_cm(0, 3);
    set_idle_timeout(16);

    // requests every 10 ns, each answered 2 us later
    begin
      bit [23:0] psn_of[$];
      bit [47:0] ts_of[$];
      int        ack_tags[$];
      int        pending_tag;
      bit        request_lane;
      p = source.conns[2].next_psn[0];
      request_lane = source.lane_of(2, 0);
      pending_tag = -1;
      while (ack_tags.size() < 400) begin
        @(posedge core_clk);
        // one request at a time, so that the last timestamp on its lane is its own
        if (pending_tag >= 0 && stamped_tag(request_lane) >= pending_tag) begin
          ts_of.push_back(last_ts(request_lane));
          pending_tag = -1;
        end
        if (pending_tag < 0 && psn_of.size() < 400) begin
          bit [23:0] psn;
          psn = p + 24'(psn_of.size());
          send(request_lane, source.data_desc(2, 0, OP_WRITE_ONLY, psn), 4, 0, pending_tag);
          psn_of.push_back(psn);
        end
        // each ACK 2 us after its request
        if (ack_tags.size() < ts_of.size() &&
            48'(source.lanes[0].ts_base + 48'(longint'($realtime))) - ts_of[ack_tags.size()] >= 48'd2000) begin
          send(!request_lane, source.data_desc(2, 1, OP_ACK, psn_of[ack_tags.size()]), 0, 0, tag);
          ack_tags.push_back(tag);
        end
      end
      source.conns[2].next_psn[0] = p + 24'd400;
      settle();
      foreach (ack_tags[i]) begin
        foreach (scoreboard.kept[k]) begin
          if (scoreboard.kept[k].tag == ack_tags[i] && scoreboard.kept[k].record.latency_valid &&
              (scoreboard.kept[k].record.latency < 20'd2000 || scoreboard.kept[k].record.latency > 20'd2010))
            fail($sformatf("long round trip: ACK %0d reports latency %0d", i, scoreboard.kept[k].record.latency));
        end
      end
    end

    // first packet after install, in order, gap, behind, other class
    p = source.conns[0].next_psn[0];
    send_psn(0, 0, OP_WRITE_ONLY, p, tags[0]);
    send_psn(0, 0, OP_WRITE_ONLY, p + 24'd1, tags[1]);
    send_psn(0, 0, OP_WRITE_ONLY, p + 24'd3, tags[2]);
    send_psn(0, 0, OP_WRITE_ONLY, p + 24'd2, tags[3]);
    send_psn(0, 0, OP_CNP, p + 24'd77, tags[4]);
    send_psn(0, 0, OP_WRITE_ONLY, p + 24'd4, tags[5]);
    // a jump of 2^23 - 1 is a gap, 2^23 is behind
    send_psn(0, 0, OP_WRITE_ONLY, p + 24'd4 + 24'h7F_FFFF, tags[6]);
    send_psn(0, 0, OP_WRITE_ONLY, p + 24'd4 + 24'h7F_FFFF + 24'd1 + 24'h80_0000, tags[7]);
    settle();
    expect_kept(tags[0], ST_FIRST, 0, 0, 0, "first packet after install");
    expect_kept(tags[1], ST_IN_ORDER, 0, 0, 0, "in order");
    expect_kept(tags[2], ST_GAP, 0, 0, 1, "gap");
    expect_kept(tags[3], ST_BEHIND, 0, 0, 1, "behind");
    expect_kept(tags[4], ST_IN_ORDER, 0, 0, 1, "other class");
    expect_kept(tags[5], ST_IN_ORDER, 0, 0, 1, "in order after behind");
    expect_kept(tags[6], ST_GAP, 0, 0, 2, "gap of 2^23 - 1");
    expect_kept(tags[7], ST_BEHIND, 0, 0, 2, "2^23 behind");

    // middle and last in state 00, then a message through the wrap at 2^24
    send_psn(1, 1, OP_SEND_MIDDLE, 24'hFF_FFFC, tags[0]);
    send_psn(1, 1, OP_SEND_LAST, 24'hFF_FFFD, tags[1]);
    send_psn(1, 1, OP_WRITE_FIRST, 24'hFF_FFFE, tags[2]);
    send_psn(1, 1, OP_WRITE_MIDDLE, 24'hFF_FFFF, tags[3]);
    send_psn(1, 1, OP_WRITE_MIDDLE, 24'h00_0000, tags[4]);
    send_psn(1, 1, OP_WRITE_LAST, 24'h00_0001, tags[5]);
    send_psn(1, 1, OP_WRITE_ONLY, 24'hFF_FFFF, tags[6]);
    send_psn(1, 1, OP_WRITE_ONLY, 24'h00_0004, tags[7]);
    wait_stamped(source.lane_of(1, 1), tags[5]);
    send_psn(1, 0, OP_ACK, 24'h00_0001, tags[8]);
    settle();
    expect_kept(tags[0], ST_FIRST, 0, 0, 0, "middle in state 00");
    expect_kept(tags[1], ST_IN_ORDER, 0, 0, 0, "last in state 10");
    expect_kept(tags[3], ST_IN_ORDER, 0, 0, 0, "PSN FFFFFF");
    expect_kept(tags[4], ST_IN_ORDER, 0, 0, 0, "PSN 000000 after the wrap");
    expect_kept(tags[6], ST_BEHIND, 0, 0, 0, "behind across the wrap");
    expect_kept(tags[7], ST_GAP, 0, 0, 1, "gap after the wrap");
    expect_kept(tags[8], ST_IN_ORDER, 1, -1, 0, "ACK of a message through the wrap");

    // a response 512 or more PSNs after the tracked request is not matched, 511 is
    p = source.conns[3].next_psn[0];
    send_psn(3, 0, OP_WRITE_ONLY, p, tags[0]);
    wait_stamped(source.lane_of(3, 0), tags[0]);
    wait_cycles(20);
    send_psn(3, 1, OP_ACK, p + 24'd512, tags[1]);
    send_psn(3, 1, OP_ACK, p + 24'd1023, tags[2]);
    send_psn(3, 1, OP_ACK, p + 24'd511, tags[3]);
    settle();
    expect_kept(tags[1], ST_IN_ORDER, 0, 0, -1, "ACK 512 PSNs on");
    expect_kept(tags[2], ST_IN_ORDER, 0, 0, -1, "ACK 1023 PSNs on");
    expect_kept(tags[3], ST_IN_ORDER, 1, -1, -1, "ACK 511 PSNs on");
    source.conns[3].next_psn[0] = p + 24'd1;

    // 1024-packet write acked once, then a short write
    p = source.conns[3].next_psn[1];
    send_psn(3, 1, OP_WRITE_FIRST, p, tags[0]);
    wait_stamped(source.lane_of(3, 1), tags[0]);
    first_ts = last_ts(source.lane_of(3, 1));
    for (int i = 1; i < 1023; i++)
      send_psn(3, 1, OP_WRITE_MIDDLE, p + 24'(i), tag);
    send_psn(3, 1, OP_WRITE_LAST, p + 24'd1023, tags[1]);
    wait_stamped(source.lane_of(3, 1), tags[1]);
    wait_cycles(30);
    send_psn(3, 0, OP_ACK, p + 24'd1023, tags[2]);
    wait_stamped(source.lane_of(3, 0), tags[2]);
    ack_ts = last_ts(source.lane_of(3, 0));
    wait_cycles(30);
    send_psn(3, 1, OP_WRITE_ONLY, p + 24'd1024, tags[3]);
    wait_stamped(source.lane_of(3, 1), tags[3]);
    begin
      bit [47:0] short_ts;
      short_ts = last_ts(source.lane_of(3, 1));
      wait_cycles(30);
      send_psn(3, 0, OP_ACK, p + 24'd1024, tags[4]);
      wait_stamped(source.lane_of(3, 0), tags[4]);
      settle();
      expect_kept(tags[2], ST_IN_ORDER, 1, longint'(20'(ack_ts - first_ts)), 0, "ACK of a 1024-packet write");
      expect_kept(tags[4], ST_IN_ORDER, 1, longint'(20'(last_ts(source.lane_of(3, 0)) - short_ts)), 0,
                  "ACK of the short write after it");
    end
    source.conns[3].next_psn[1] = p + 24'd1025;

    // RDMA READ with three responses: the next request reports a gap
    p = source.conns[0].next_psn[1];
    send_psn(0, 1, OP_READ_REQUEST, p, tags[0]);
    wait_stamped(source.lane_of(0, 1), tags[0]);
    wait_cycles(20);
    send_psn(0, 0, OP_READ_RESP_FIRST, p, tags[1]);
    send_psn(0, 0, OP_READ_RESP_MIDDLE, p + 24'd1, tags[2]);
    send_psn(0, 0, OP_READ_RESP_LAST, p + 24'd2, tags[3]);
    wait_stamped(source.lane_of(0, 0), tags[3]);
    wait_cycles(20);
    send_psn(0, 1, OP_SEND_ONLY, p + 24'd3, tags[4]);
    settle();
    expect_kept(tags[1], ST_IN_ORDER, 1, -1, -1, "first READ response");
    expect_kept(tags[2], ST_IN_ORDER, 0, 0, -1, "second READ response");
    expect_kept(tags[4], ST_GAP, 0, 0, -1, "request after a READ");

    // the gap count saturates at 255
    p = source.conns[1].next_psn[0];
    for (int i = 0; i < 262; i++)
      send_psn(1, 0, OP_SEND_ONLY, p + 24'(2 * i), tag);
    settle();
    expect_kept(tag, ST_GAP, 0, 0, 255, "gap count after 261 gaps");

    check_counters("after the PSN cases");
    expect_status_records("in the PSN cases");

    // writes to GAPS and BEHIND are answered with their data and change nothing
    foreach (patterns[i]) begin
      reg_write(REG_GAPS, patterns[i]);
      reg_write(REG_BEHIND, ~patterns[i]);
    end
    check_counters("after writes to GAPS and BEHIND");

    tc_status_counters_in_flight();
  endtask

  // COUNTER CARRY

  // Queues GAP and BEHIND requests on connections first and first + 1, one lane each, with the counts
  // split between the lanes. Each request is a GAP or a BEHIND against the model's expected PSN.
  task automatic status_stream(int first, longint gaps, longint behind);
    int tag;
    for (int lane = 0; lane < 2; lane++) begin
      int        ci;
      bit        endpoint;
      bit [23:0] next;
      longint    lane_gaps;
      longint    lane_behind;
      ci = first + lane;
      endpoint = source.endpoint_on(ci, lane[0]);
      next = model.halves[model_id(ci)][endpoint].expected;
      lane_gaps = lane ? gaps / 2 : gaps - gaps / 2;
      lane_behind = lane ? behind / 2 : behind - behind / 2;
      while (lane_gaps > 0 || lane_behind > 0) begin
        if (lane_gaps > 0) begin
          send_psn(ci, endpoint, OP_WRITE_ONLY, next + 24'd1, tag);
          next += 24'd2;
          lane_gaps--;
        end
        if (lane_behind > 0) begin
          send_psn(ci, endpoint, OP_SEND_ONLY, next - 24'd2, tag);
          lane_behind--;
        end
      end
      source.conns[ci].next_psn[endpoint] = next;
    end
  endtask

  // Reads GAPS and BEHIND while the lanes are busy, each against the counts shown during the read
  task automatic read_while_streaming(string what);
    int reads;
    reads = 0;
    while (!u_lane_a.idle() || !u_lane_b.idle()) begin
      read_in_flight(reads % 2 ? REG_BEHIND : REG_GAPS, what);
      reads++;
    end
    $display("counter reads %s: %0d reads", what, reads);
  endtask

  // Takes GAPS and BEHIND to the given counts and checks every counter with the lanes quiet
  task automatic status_counts_to(int first, longint gaps, longint behind, string what, bit read_in_traffic = 0);
    if (scoreboard.gaps_taken > gaps || scoreboard.behind_taken > behind)
      fail($sformatf("bench: GAPS and BEHIND are %0d and %0d, past %0d and %0d", scoreboard.gaps_taken,
                     scoreboard.behind_taken, gaps, behind));
    status_stream(first, gaps - scoreboard.gaps_taken, behind - scoreboard.behind_taken);
    if (read_in_traffic)
      read_while_streaming(what);
    settle();
    if (scoreboard.gaps_taken != gaps || scoreboard.behind_taken != behind)
      fail($sformatf("bench: %0d GAP and %0d BEHIND records taken %s, expected %0d and %0d", scoreboard.gaps_taken,
                     scoreboard.behind_taken, what, gaps, behind));
    check_counters(what);
  endtask

  // Both counters pass 65,535, one at a time, so that each upper half must take its own carry. The
  // run takes about 140,000 records. After another test it goes on from that test's counts, with two
  // new connections.
  task automatic test_carry();
    int tag;
    int first;
    if (!started) begin
      watchdog_ns = 400000;
      start_up();
    end
    set_idle_timeout(16);
    first = source.new_conn(1'b0);
    void'(source.new_conn(1'b1));
    set_idle_timeout(4);
    install_by_cm(first, first + 1);
    set_idle_timeout(16);

    // first request of each endpoint
    for (int lane = 0; lane < 2; lane++)
      send_request(first + lane, source.endpoint_on(first + lane, lane[0]), OP_WRITE_ONLY, tag);
    settle();

    case_begin("tc_counters_below_carry");
    status_counts_to(first, 65000, 64000, "below the carry", 1);
    status_counts_to(first, 65535, 65535, "with both lower halves at FFFF");
    case_end();

    case_begin("tc_counters_carry");
    status_counts_to(first, 65536, 65535, "after the carry of GAPS");
    status_counts_to(first, 65536, 65536, "after the carry of BEHIND");
    status_counts_to(first, 68000, 67000, "past the carry", 1);
    case_end();
  endtask

  // SKEW

  // Lane B runs at full rate with timestamps from T + 1 on its connections 0 to 7. Lane A sends one
  // descriptor of timestamp T on connection 8, which reaches the core late cycles after lane B's first.
  task automatic late_lane_a(int late, int stream_cycles, bit free_order, output int tag_first, output int tag_late);
    longint    start;
    bit [47:0] first_ts;
    bit [23:0] psn;
    bit        endpoint;
    int        tag;
    int        k;
    start = -1;
    tag_first = -1;
    tag_late = -1;
    k = 0;
    while (tag_late < 0 || core_cycle < start + stream_cycles) begin
      if ((start < 0 || core_cycle < start + stream_cycles) && queued(1'b1) < 2) begin
        send_request(k % 8, source.endpoint_on(k % 8, 1'b1), OP_SEND_ONLY, tag);
        if (tag_first < 0)
          tag_first = tag;
        k++;
      end
      if (start < 0 && tag_first >= 0 && stamped_tag(1'b1) >= tag_first) begin
        start = core_cycle;
        first_ts = last_ts(1'b1);
      end
      if (start >= 0 && tag_late < 0 && core_cycle >= start + late - 1) begin
        endpoint = source.endpoint_on(8, 1'b0);
        psn = source.conns[8].next_psn[endpoint];
        source.conns[8].next_psn[endpoint] = psn + 24'd1;
        send_ts(1'b0, source.data_desc(8, endpoint, OP_SEND_ONLY, psn), first_ts - 48'd1, tag_late);
        if (free_order)
          scoreboard.free_order_tags[tag_late] = 1;
      end
      @(posedge core_clk);
    end
    wait_lanes_idle();
  endtask

  // Skew between the lanes' descriptors as measured at the lane pins
  function automatic longint lane_skew(int tag_early, int tag_late, int expected);
    longint skew;
    if (!scoreboard.sent_of.exists(tag_early) || !scoreboard.sent_of.exists(tag_late))
      return -1;
    skew = scoreboard.sent_of[tag_late] - scoreboard.sent_of[tag_early];
    if (skew < expected - 3 || skew > expected + 3)
      fail($sformatf("bench: lane skew of %0d cycles, meant to be %0d", skew, expected));
    return skew;
  endfunction

  task automatic tc_order_fill_limit();
    int        tag_first;
    int        tag_late;
    longint    skew;
    bit [31:0] drop_a;
    bit [31:0] drop_b;
    case_begin("tc_order_fill_limit");
    source.lane_offset = '{0, 0};

    // below the fill time the order holds at any timeout
    set_idle_timeout(255);
    late_lane_a(800, 820, 0, tag_first, tag_late);
    set_idle_timeout(16);
    settle();
    skew = lane_skew(tag_first, tag_late, 800);
    if (scoreboard.pins_of.exists(tag_late) && scoreboard.pins_of.exists(tag_first) &&
        scoreboard.pins_of[tag_late] > scoreboard.pins_of[tag_first])
      fail($sformatf("skew of %0d cycles under a timeout of 2040: lane A's older descriptor left after lane B's", skew));

    // above it the order is given up, but nothing may be lost or repeated
    set_idle_timeout(255);
    late_lane_a(1000, 1100, 1, tag_first, tag_late);
    set_idle_timeout(16);
    settle();
    skew = lane_skew(tag_first, tag_late, 1000);
    if (scoreboard.pins_of.exists(tag_late) && scoreboard.pins_of.exists(tag_first))
      $display("skew of %0d cycles: lane A's older record left %0d cycles after lane B's first", skew,
               scoreboard.pins_of[tag_late] - scoreboard.pins_of[tag_first]);
    reg_read(REG_DROP_A, drop_a);
    reg_read(REG_DROP_B, drop_b);
    if (drop_a != 0 || drop_b != 0)
      fail($sformatf("lanes dropped %0d and %0d descriptors with a skew above the fill time", drop_a, drop_b));
    case_end();
  endtask

  // Lane A sends a descriptor, and lane B one whose timestamp is one less and whose second beat is taken
  // behind cycles later
  task automatic skew_pair(int behind, bit free_order, output int tag_a, output int tag_b);
    bit [47:0] ts;
    bit [23:0] psn;
    bit        endpoint;
    longint    sent_a;
    int        tag;
    send_request(9, source.endpoint_on(9, 1'b0), OP_SEND_ONLY, tag_a);
    wait_stamped(1'b0, tag_a);
    ts = last_ts(1'b0);
    sent_a = -1;
    while (sent_a < 0) begin
      @(posedge core_clk);
      foreach (scoreboard.order[i])
        if (scoreboard.order[i].s.tag == tag_a)
          sent_a = scoreboard.order[i].s.sent_cycle;
    end
    // the second beat is taken about three cycles after the descriptor is queued
    while (core_cycle < sent_a + behind - 3)
      @(posedge core_clk);
    endpoint = source.endpoint_on(10, 1'b1);
    psn = source.conns[10].next_psn[endpoint];
    source.conns[10].next_psn[endpoint] = psn + 24'd1;
    send_ts(1'b1, source.data_desc(10, endpoint, OP_SEND_ONLY, psn), ts - 48'd1, tag_b);
    if (free_order)
      scoreboard.free_order_tags[tag_b] = 1;
    wait_stamped(1'b1, tag_b);
    // a later descriptor on lane A, so that lane B's does not wait for the timeout when it is left alone
    send_request(9, source.endpoint_on(9, 1'b0), OP_SEND_ONLY, tag);
    wait_pins(tag_a, 1200);
    wait_pins(tag_b, 200);
  endtask

  task automatic tc_order_skew_boundary();
    int     tag_a;
    int     tag_b;
    longint skew;
    case_begin("tc_order_skew_boundary");
    set_idle_timeout(IDLE_RESET);

    // 850 cycles, inside the 857 of the timeout bound: lane B's older descriptor goes first
    skew_pair(850, 0, tag_a, tag_b);
    skew = lane_skew(tag_a, tag_b, 850);
    if (!scoreboard.pins_of.exists(tag_a) || !scoreboard.pins_of.exists(tag_b))
      fail("no record for a descriptor at the skew bound");
    else if (scoreboard.pins_of[tag_b] > scoreboard.pins_of[tag_a])
      fail($sformatf("lane B %0d cycles behind, inside the bound: its older descriptor left after lane A's", skew));

    // 880 cycles, past 864: lane A's descriptor is old enough and leaves alone before lane B's arrives
    skew_pair(880, 1, tag_a, tag_b);
    skew = lane_skew(tag_a, tag_b, 880);
    if (!scoreboard.pins_of.exists(tag_a) || !scoreboard.pins_of.exists(tag_b))
      fail("no record for a descriptor past the skew bound");
    else if (scoreboard.pins_of[tag_a] > scoreboard.pins_of[tag_b])
      fail($sformatf("lane B %0d cycles behind, past the timeout: lane A's descriptor waited for it", skew));
    set_idle_timeout(16);
    settle();
    case_end();
  endtask

  // Both lanes on connections 0 to 15, at full rate unless rate_a and rate_b (in tenths) say less, the
  // late lane (B unless told) starting skew_ns after the other with its timestamps skew_ns behind, and
  // every timestamp rounded down to a multiple of step_ns. Past the order bounds, or with long runs of
  // equal timestamps that lane A wins, a full reorder buffer must give up order rather than drop, so the
  // order between the lanes is not judged here. Neither lane may drop, every descriptor must give its
  // record, and each lane's records must keep that lane's order.
  task automatic tc_full_rate_no_drops(string name, longint skew_ns, bit [7:0] timeout, longint step_ns, longint cycles,
                                       bit late = 1'b1, int rate_a = 10, int rate_b = 10);
    bit [31:0] drops_before[2];
    bit [31:0] drops_after[2];
    longint    sent_before[2];
    longint    sent[2];
    int        first_tag;
    int        last_tag;
    longint    traffic_start_cycle;
    case_begin(name);
    set_idle_timeout(timeout);
    reg_read(REG_DROP_A, drops_before[0]);
    reg_read(REG_DROP_B, drops_before[1]);
    // a lane's timestamps must not fall, so lane B starts once its offset has passed, and rounding
    // starts once a whole step has passed since the last descriptor
    if (step_ns > 1)
      #(real'(step_ns));
    source.lanes[0].ts_step = step_ns;
    source.lanes[1].ts_step = step_ns;
    source.lane_offset[late] = -skew_ns;
    source.rate_tenths = '{rate_a, rate_b};
    source.idle_owed = '{0, 0};
    first_tag = source.next_tag;
    scoreboard.free_order_from = first_tag;
    scoreboard.free_order_to = 32'h7FFF_FFFF;
    sent_before[0] = u_lane_a.completed;
    sent_before[1] = u_lane_b.completed;
    traffic_start_cycle = core_cycle;
    traffic_start(!late, cycles, 0, 15);
    #(real'(skew_ns));
    traffic_start(late, cycles, 0, 15);

    // the drop counters are read during the traffic, so that the first drop is reported before the
    // records that miss it
    while (core_cycle < traffic_until[late] && errors + scoreboard.errors == case_errors) begin
      for (int lane = 0; lane < 2; lane++) begin
        reg_read(lane ? REG_DROP_B : REG_DROP_A, drops_after[lane]);
        if (drops_after[lane] != drops_before[lane])
          fail($sformatf("%s: the drop count of lane %s rose by %0d in the first %0d cycles of traffic with rec_ready high",
                         name, lane ? "B" : "A", drops_after[lane] - drops_before[lane], core_cycle - traffic_start_cycle));
      end
    end
    traffic_wait();
    last_tag = source.next_tag - 1;
    scoreboard.free_order_to = last_tag;
    source.lane_offset[late] = 0;
    source.rate_tenths = '{10, 10};
    wait_lanes_idle();
    source.lanes[0].ts_step = 1;
    source.lanes[1].ts_step = 1;
    sent[0] = u_lane_a.completed - sent_before[0];
    sent[1] = u_lane_b.completed - sent_before[1];

    reg_read(REG_DROP_A, drops_after[0]);
    reg_read(REG_DROP_B, drops_after[1]);
    for (int lane = 0; lane < 2; lane++)
      if (drops_after[lane] != drops_before[lane])
        fail($sformatf("%s: lane %s dropped %0d of %0d descriptors with rec_ready high", name, lane ? "B" : "A",
                       drops_after[lane] - drops_before[lane], sent[lane]));
    set_idle_timeout(16);
    settle();

    for (int lane = 0; lane < 2; lane++) begin
      longint records;
      longint longest;
      int     previous;
      records = 0;
      longest = 0;
      previous = 0;
      foreach (scoreboard.survivors[lane][i]) begin
        int tag;
        tag = scoreboard.survivors[lane][i];
        if (tag < first_tag || tag > last_tag || !scoreboard.pins_of.exists(tag))
          continue;
        if (tag < previous)
          fail($sformatf("%s: the record of lane %s descriptor %0d left after that of the lane's later descriptor %0d",
                         name, lane ? "B" : "A", tag, previous));
        previous = tag;
        records++;
        if (scoreboard.pins_of[tag] - scoreboard.sent_of[tag] > longest)
          longest = scoreboard.pins_of[tag] - scoreboard.sent_of[tag];
      end
      $display("%s: lane %s sent %0d descriptors and gave %0d records, %0d dropped, longest wait %0d cycles", name,
               lane ? "B" : "A", sent[lane], records, drops_after[lane] - drops_before[lane], longest);
      if (records != sent[lane])
        fail($sformatf("%s: lane %s gave %0d records for %0d descriptors", name, lane ? "B" : "A", records, sent[lane]));
    end
    scoreboard.free_order_from = 1;
    scoreboard.free_order_to = 0;
    case_end();
  endtask

  // Both lanes at full rate from the same cycle, lane B's timestamps skew_ns behind and inside the order
  // bounds. The record writer stops long enough for both reorder buffers and FIFOs to fill and both lanes
  // to drop. Once it takes records again, lane B's older backlog leaves first while lane A stays full, and
  // every record must leave in timestamp order.
  task automatic tc_order_after_stall(longint skew_ns);
    int dropped_before[2];
    int w;
    case_begin("tc_order_after_stall");
    set_idle_timeout(IDLE_RESET);
    for (int lane = 0; lane < 2; lane++)
      dropped_before[lane] = scoreboard.dropped_tags[lane].size();
    source.lane_offset[1] = -skew_ns;
    traffic_start(1'b0, 2600, 0, 15);
    traffic_start(1'b1, 2600, 0, 15);
    wait_cycles(100);
    ready_mode = READY_LOW;
    w = scoreboard.add_window(2'b11, $realtime, CAUSE_OVERFLOW);
    wait_cycles(1500);
    ready_mode = READY_HIGH;
    // the FIFOs stay full for a while after rec_ready rises
    wait_cycles(300);
    scoreboard.windows[w].until_time = $realtime;
    traffic_wait();
    source.lane_offset[1] = 0;
    settle();
    for (int lane = 0; lane < 2; lane++)
      if (scoreboard.dropped_tags[lane].size() == dropped_before[lane])
        fail($sformatf("bench: lane %s dropped nothing while rec_ready was low for 1500 cycles, so its reorder buffer did not fill",
                       lane ? "B" : "A"));
    $display("tc_order_after_stall: lane B %0d ns behind, %0d and %0d descriptors dropped while rec_ready was low",
             skew_ns, scoreboard.dropped_tags[0].size() - dropped_before[0], scoreboard.dropped_tags[1].size() - dropped_before[1]);
    case_end();
  endtask

  task automatic test_skew();
    bit [31:0] value;
    watchdog_ns = 120000;
    start_up();
    for (int i = 0; i < 16; i++)
      void'(source.new_conn(i % 2));
    set_idle_timeout(4);
    install_by_cm(0, 15);
    set_idle_timeout(IDLE_RESET);
    settle();

    // lane B pauses 2 us and comes back 800 ns behind lane A
    traffic_start(1'b0, 7500, 0, 15);
    traffic_start(1'b1, 1000, 0, 15);
    wait_cycles(1000);
    #2000.0;
    source.lane_offset[1] = -800;
    traffic_start(1'b1, 4200, 0, 15);
    traffic_wait();

    // lane A alone at full rate
    traffic_start(1'b0, 3500, 0, 15);
    traffic_wait();
    source.answers[1].delete();
    settle();
    reg_check(REG_DROP_A, "after skew");
    reg_check(REG_DROP_B, "after skew");
    check_counters("after skew");

    // both lanes backlogged with the two endpoints of one connection, taken at one per cycle
    source.lane_offset[1] = 0;
    begin
      int one[$];
      one.push_back(6);
      stream_rate(one, one, 200, 1, "stream of one connection on both lanes");
    end
    check_counters("after a stream on both lanes");

    tc_order_skew_boundary();
    tc_order_fill_limit();
    check_counters("after the order bounds");

    // full lanes past the order bounds, and order after a stall inside them
    tc_full_rate_no_drops("tc_full_rate_skew_926", 871, 255, 1, 2000);
    tc_full_rate_no_drops("tc_full_rate_skew_1391", 1309, IDLE_RESET, 1, 2000);
    tc_full_rate_no_drops("tc_full_rate_equal_timestamps", 0, IDLE_RESET, 1200, 2000);
    tc_order_after_stall(400);
    check_counters("after full lanes");
  endtask

  // The stall case alone, for builds with another FIFO depth
  task automatic test_stall();
    watchdog_ns = 40000;
    start_up();
    for (int i = 0; i < 16; i++)
      void'(source.new_conn(i % 2));
    set_idle_timeout(4);
    install_by_cm(0, 15);
    set_idle_timeout(IDLE_RESET);
    settle();
    tc_order_after_stall(400);
    check_counters("after a stall");
  endtask

  // STOPS OF ADMISSION ON A FULL LANE

  // A REQ or REP stops admission for at most 20 cycles, and at full rate and FIFO_DEPTH 6 such a stop
  // drops up to six descriptors of a lane whose reorder buffer is full (Flow stitcher interface,
  // sections Ordering and Where requests meet).
  localparam int STOP_CYCLES = 20;
  localparam int STOP_DROPS = 6;
  // Drops of one stop come from beats taken within this many cycles of the REP's second beat: 24 to
  // reach the merge, 20 stopped, about 9 for lane B's backlog and 11 for a freed FIFO place to reach
  // the write side, with room to spare.
  localparam int STOP_WINDOW = 100;

  // Largest gap between records at the pins within 120 cycles after the REP's second beat, and the
  // stop that it bounds. The REP holds the merge register in cycle m, at least LANE_TO_MERGE_CYCLES
  // after its second beat, and the next descriptor in cycle m + stop + 1. A record is first shown 9
  // cycles after its merge cycle, and the bench numbers it one cycle before that. The record before the
  // gap left the merge in cycle m - 1 at the latest, so the stop is at most the gap less 2, and at most
  // the gap's end less the REP's beat less LANE_TO_MERGE_CYCLES less 9.
  function automatic longint stop_bound(longint rep_cycle, output longint gap);
    longint cycles[$];
    longint gap_end;
    longint bound;
    foreach (scoreboard.pins_of[tag])
      if (scoreboard.pins_of[tag] > rep_cycle && scoreboard.pins_of[tag] <= rep_cycle + 120)
        cycles.push_back(scoreboard.pins_of[tag]);
    cycles.sort();
    gap = 0;
    gap_end = 0;
    for (int i = 1; i < cycles.size(); i++)
      if (cycles[i] - cycles[i-1] > gap) begin
        gap = cycles[i] - cycles[i-1];
        gap_end = cycles[i];
      end
    bound = gap - 2;
    if (gap_end - rep_cycle - LANE_TO_MERGE_CYCLES - 9 < bound)
      bound = gap_end - rep_cycle - LANE_TO_MERGE_CYCLES - 9;
    return bound;
  endfunction

  // Fewest and most cycles from the second beat to the pins among one lane's records that reach the
  // pins in the given span of cycles, -1 without a record
  function automatic longint lane_wait(bit lane, longint from_cycle, longint to_cycle, output longint most);
    longint fewest;
    longint cycles;
    int     tag;
    fewest = -1;
    most = -1;
    foreach (scoreboard.survivors[lane][i]) begin
      tag = scoreboard.survivors[lane][i];
      if (scoreboard.pins_of.exists(tag) && scoreboard.pins_of[tag] > from_cycle && scoreboard.pins_of[tag] <= to_cycle) begin
        cycles = scoreboard.pins_of[tag] - scoreboard.sent_of[tag];
        if (fewest < 0 || cycles < fewest)
          fewest = cycles;
        if (cycles > most)
          most = cycles;
      end
    end
    return fewest;
  endfunction

  // Both lanes at full rate on connections 0 to 15, lane B skew_ns behind, past the order bounds, with
  // IDLE_TIMEOUT 255, so lane A's reorder buffer stays full and its heads leave by the full exit while
  // lane B's are taken as they come. A stretch without a stop comes first and must drop nothing. Then
  // each of the REPs of connections first to first + stops - 1, whose REQs were sent before, installs
  // its connection and stops admission. Lane A may drop at most STOP_DROPS per stop, only from beats in
  // the stop's window, and lane B, whose buffer has room, nothing. Every other descriptor must give its
  // record, each lane in its own order. The stop is bounded from the pins by the gap in the records.
  task automatic tc_stop_drops(longint skew_ns, int first, int stops);
    bit [31:0] drops_from[2];
    bit [31:0] drops_to[2];
    longint    sent[2];
    longint    sent_before[2];
    longint    rep_cycle;
    realtime   rep_time;
    longint    gap;
    longint    stop;
    longint    waited;
    longint    longest_wait;
    longint    most_drops;
    longint    longest_stop;
    longint    dropped;
    int        first_tag;
    int        last_tag;
    int        tag;
    int        w;
    case_begin("tc_stop_drops");
    set_idle_timeout(255);
    source.lane_offset[1] = -skew_ns;
    first_tag = source.next_tag;
    scoreboard.free_order_from = first_tag;
    scoreboard.free_order_to = 32'h7FFF_FFFF;
    sent_before[0] = u_lane_a.completed;
    sent_before[1] = u_lane_b.completed;
    traffic_start(1'b0, 40000, 0, 15);
    #(real'(skew_ns));
    traffic_start(1'b1, 40000, 0, 15);

    // no stop
    wait_cycles(300);
    reg_read(REG_DROP_A, drops_from[0]);
    reg_read(REG_DROP_B, drops_from[1]);
    wait_cycles(1000);
    reg_read(REG_DROP_A, drops_to[0]);
    reg_read(REG_DROP_B, drops_to[1]);
    for (int lane = 0; lane < 2; lane++)
      if (drops_to[lane] != drops_from[lane])
        fail($sformatf("tc_stop_drops: lane %s dropped %0d descriptors with no stop of admission", lane ? "B" : "A",
                       drops_to[lane] - drops_from[lane]));

    most_drops = 0;
    longest_stop = 0;
    dropped = 0;
    for (int k = 0; k < stops; k++) begin
      int ci;
      ci = first + k;
      reg_read(REG_DROP_A, drops_from[0]);
      reg_read(REG_DROP_B, drops_from[1]);
      w = scoreboard.add_window(2'b01, $realtime, CAUSE_OVERFLOW);
      tag = source.send(1'b1, source.cm_desc(source.conns[ci].y, source.conns[ci].x, source.conns[ci].qy, CM_REP_ATTR), 0, 0);
      rep_cycle = -1;
      while (rep_cycle < 0) begin
        @(posedge core_clk);
        foreach (scoreboard.order[i])
          if (scoreboard.order[i].s.tag == tag) begin
            rep_cycle = scoreboard.order[i].s.sent_cycle;
            rep_time = scoreboard.order[i].s.sent_time;
          end
      end
      scoreboard.windows[w].until_time = rep_time + STOP_WINDOW * core_period;
      while (core_cycle < rep_cycle + 150)
        @(posedge core_clk);
      reg_read(REG_DROP_A, drops_to[0]);
      reg_read(REG_DROP_B, drops_to[1]);

      stop = stop_bound(rep_cycle, gap);
      // a head that leaves by the full exit has waited at least 872 cycles since it reached the core
      // (interface, Ordering), so its record leaves the pins more than 872 cycles after its beats
      waited = lane_wait(1'b0, rep_cycle, rep_cycle + 120, longest_wait);
      $display("tc_stop_drops: REP %0d at cycle %0d, record gap %0d cycles, stop at most %0d, lane A dropped %0d and lane B %0d, lane A records %0d cycles after their beats",
               k + 1, rep_cycle, gap, stop, drops_to[0] - drops_from[0], drops_to[1] - drops_from[1], waited);
      if (waited <= 872)
        fail($sformatf("bench: lane A's records left %0d cycles after their beats at REP %0d, so its reorder buffer was not full",
                       waited, k + 1));
      if (drops_to[0] - drops_from[0] > STOP_DROPS)
        fail($sformatf("tc_stop_drops: lane A dropped %0d descriptors at one stop of admission, at most %0d allowed",
                       drops_to[0] - drops_from[0], STOP_DROPS));
      if (drops_to[1] != drops_from[1])
        fail($sformatf("tc_stop_drops: lane B, whose reorder buffer has room, dropped %0d descriptors at a stop of admission",
                       drops_to[1] - drops_from[1]));
      if (stop > STOP_CYCLES)
        fail($sformatf("tc_stop_drops: records stopped for %0d cycles at REP %0d, so admission stopped for up to %0d cycles, more than %0d",
                       gap, k + 1, stop, STOP_CYCLES));
      dropped += drops_to[0] - drops_from[0];
      if (drops_to[0] - drops_from[0] > most_drops)
        most_drops = drops_to[0] - drops_from[0];
      if (stop > longest_stop)
        longest_stop = stop;
      wait_cycles(200);
    end

    traffic_until[0] = core_cycle;
    traffic_until[1] = core_cycle;
    traffic_wait();
    last_tag = source.next_tag - 1;
    scoreboard.free_order_to = last_tag;
    source.lane_offset[1] = 0;
    wait_lanes_idle();
    sent[0] = u_lane_a.completed - sent_before[0];
    sent[1] = u_lane_b.completed - sent_before[1];
    set_idle_timeout(16);
    settle();

    for (int lane = 0; lane < 2; lane++) begin
      longint records;
      int     previous;
      records = 0;
      previous = 0;
      foreach (scoreboard.survivors[lane][i]) begin
        int survivor;
        survivor = scoreboard.survivors[lane][i];
        if (survivor < first_tag || survivor > last_tag || !scoreboard.pins_of.exists(survivor))
          continue;
        if (survivor < previous)
          fail($sformatf("tc_stop_drops: the record of lane %s descriptor %0d left after that of the lane's later descriptor %0d",
                         lane ? "B" : "A", survivor, previous));
        previous = survivor;
        records++;
      end
      $display("tc_stop_drops: lane %s sent %0d descriptors and gave %0d records, %0d dropped", lane ? "B" : "A",
               sent[lane], records, lane ? 0 : dropped);
      // each REP of lane B gives no record
      if (records != sent[lane] - (lane ? stops : dropped))
        fail($sformatf("tc_stop_drops: lane %s gave %0d records for %0d descriptors, %0d of them %s",
                       lane ? "B" : "A", records, sent[lane], lane ? stops : dropped, lane ? "REPs" : "dropped"));
    end
    $display("tc_stop_drops: %0d stops, at most %0d drops of lane A and %0d stopped cycles at one stop",
             stops, most_drops, longest_stop);
    scoreboard.free_order_from = 1;
    scoreboard.free_order_to = 0;
    case_end();
  endtask

  task automatic test_stop_drops();
    int tag;
    watchdog_ns = 60000;
    start_up();
    for (int i = 0; i < 16; i++)
      void'(source.new_conn(i % 2));
    for (int i = 16; i < 32; i++)
      void'(source.new_conn(1'b0));
    set_idle_timeout(4);
    install_by_cm(0, 15);
    for (int ci = 16; ci < 32; ci++) begin
      tag = source.send_req(ci, source.conns[ci].qx);
      wait_stamped(1'b0, tag);
    end
    fence(0);
    set_idle_timeout(IDLE_RESET);
    settle();
    tc_stop_drops(871, 16, 16);
    fence(31);
    check_counters("after the stops");
  endtask

  localparam longint EQUAL_RUN_NS = 30000;   // one timestamp step, longer than the run

  // On equal timestamps lane B's heads leave only by age, at least 8 x 255 - 7 cycles after they reach
  // the core, or by the full exit, at least 872 cycles after. A record at the pins at most 2,033 cycles
  // after its beats left the merge sooner than the age allows, so by the full exit with lane B's buffer
  // full.
  function automatic void check_lane_b_full(longint fewest, longint most, string when);
    if (fewest < 0)
      fail($sformatf("bench: lane B gave no record %s, so its reorder buffer was not seen full", when));
    else if (fewest <= 872 || most > 8 * 255 - 7)
      fail($sformatf("bench: lane B's records %s left %0d to %0d cycles after their beats, so its reorder buffer was not full",
                     when, fewest, most));
  endfunction

  // Both lanes at full rate on connections 0 to 15, every descriptor of the run with one timestamp, at
  // IDLE_TIMEOUT 255. Lane A goes first on equal timestamps, so lane B's reorder buffer fills and its
  // heads leave by the full exit whenever lane A offers nothing, while lane A's are taken as they come.
  // A stretch without a stop comes first and must drop nothing. Then the REPs of connections first to
  // first + stops - 1 go on lane A, so that each reaches the merge at once, and each installs its
  // connection and stops admission. Lane B may drop at most STOP_DROPS per stop, only from beats in the
  // stop's window, and lane A nothing. Every other descriptor must give its record, each lane in its own
  // order, and the stop is bounded from the pins as in tc_stop_drops.
  task automatic tc_stop_drops_equal(int first, int stops);
    bit [31:0] drops_from[2];
    bit [31:0] drops_to[2];
    longint    sent[2];
    longint    sent_before[2];
    bit [47:0] run_ts;
    longint    stretch_from;
    longint    rep_cycle;
    realtime   rep_time;
    longint    gap;
    longint    stop;
    longint    fewest_wait;
    longint    longest_wait;
    longint    most_drops;
    longint    longest_stop;
    longint    dropped;
    int        first_tag;
    int        last_tag;
    int        tag;
    int        w;
    case_begin("tc_stop_drops_equal");
    set_idle_timeout(255);
    source.lane_offset = '{0, 0};

    // one step of the timestamps covers the run, which starts just after a multiple of the step with
    // both lanes idle, so neither lane's timestamps fall
    wait_lanes_idle();
    #(real'(EQUAL_RUN_NS - longint'($realtime) % EQUAL_RUN_NS) + 1.0);
    run_ts = source.lanes[0].ts_base + 48'(longint'($realtime) / EQUAL_RUN_NS * EQUAL_RUN_NS);
    source.lanes[0].ts_step = EQUAL_RUN_NS;
    source.lanes[1].ts_step = EQUAL_RUN_NS;
    // a REP or a dropped descriptor gives no record, and the next record of its lane has the same
    // timestamp
    scoreboard.match_psn = 1;
    first_tag = source.next_tag;
    scoreboard.free_order_from = first_tag;
    scoreboard.free_order_to = 32'h7FFF_FFFF;
    sent_before[0] = u_lane_a.completed;
    sent_before[1] = u_lane_b.completed;
    traffic_start(1'b0, 40000, 0, 15);
    traffic_start(1'b1, 40000, 0, 15);

    // no stop, once lane B is full
    wait_cycles(1200);
    stretch_from = core_cycle;
    reg_read(REG_DROP_A, drops_from[0]);
    reg_read(REG_DROP_B, drops_from[1]);
    wait_cycles(1000);
    reg_read(REG_DROP_A, drops_to[0]);
    reg_read(REG_DROP_B, drops_to[1]);
    for (int lane = 0; lane < 2; lane++)
      if (drops_to[lane] != drops_from[lane])
        fail($sformatf("tc_stop_drops_equal: lane %s dropped %0d descriptors with no stop of admission", lane ? "B" : "A",
                       drops_to[lane] - drops_from[lane]));
    fewest_wait = lane_wait(1'b1, stretch_from, core_cycle, longest_wait);
    $display("tc_stop_drops_equal: %0d cycles without a stop, lane A dropped %0d and lane B %0d, lane B records %0d to %0d cycles after their beats",
             core_cycle - stretch_from, drops_to[0] - drops_from[0], drops_to[1] - drops_from[1], fewest_wait, longest_wait);
    check_lane_b_full(fewest_wait, longest_wait, "without a stop");

    most_drops = 0;
    longest_stop = 0;
    dropped = 0;
    for (int k = 0; k < stops; k++) begin
      int ci;
      ci = first + k;
      reg_read(REG_DROP_A, drops_from[0]);
      reg_read(REG_DROP_B, drops_from[1]);
      w = scoreboard.add_window(2'b10, $realtime, CAUSE_OVERFLOW);
      tag = source.send_rep(ci, source.conns[ci].qy);
      rep_cycle = -1;
      while (rep_cycle < 0) begin
        @(posedge core_clk);
        foreach (scoreboard.order[i])
          if (scoreboard.order[i].s.tag == tag) begin
            rep_cycle = scoreboard.order[i].s.sent_cycle;
            rep_time = scoreboard.order[i].s.sent_time;
          end
      end
      scoreboard.windows[w].until_time = rep_time + STOP_WINDOW * core_period;
      while (core_cycle < rep_cycle + 150)
        @(posedge core_clk);
      reg_read(REG_DROP_A, drops_to[0]);
      reg_read(REG_DROP_B, drops_to[1]);

      stop = stop_bound(rep_cycle, gap);
      fewest_wait = lane_wait(1'b1, rep_cycle, rep_cycle + 120, longest_wait);
      $display("tc_stop_drops_equal: REP %0d at cycle %0d, record gap %0d cycles, stop at most %0d, lane B dropped %0d and lane A %0d, lane B records %0d to %0d cycles after their beats",
               k + 1, rep_cycle, gap, stop, drops_to[1] - drops_from[1], drops_to[0] - drops_from[0], fewest_wait, longest_wait);
      check_lane_b_full(fewest_wait, longest_wait, $sformatf("at REP %0d", k + 1));
      if (drops_to[1] - drops_from[1] > STOP_DROPS)
        fail($sformatf("tc_stop_drops_equal: lane B dropped %0d descriptors at one stop of admission, at most %0d allowed",
                       drops_to[1] - drops_from[1], STOP_DROPS));
      if (drops_to[0] != drops_from[0])
        fail($sformatf("tc_stop_drops_equal: lane A, whose reorder buffer has room, dropped %0d descriptors at a stop of admission",
                       drops_to[0] - drops_from[0]));
      if (stop > STOP_CYCLES)
        fail($sformatf("tc_stop_drops_equal: records stopped for %0d cycles at REP %0d, so admission stopped for up to %0d cycles, more than %0d",
                       gap, k + 1, stop, STOP_CYCLES));
      dropped += drops_to[1] - drops_from[1];
      if (drops_to[1] - drops_from[1] > most_drops)
        most_drops = drops_to[1] - drops_from[1];
      if (stop > longest_stop)
        longest_stop = stop;
      wait_cycles(200);
    end

    traffic_until[0] = core_cycle;
    traffic_until[1] = core_cycle;
    traffic_wait();
    last_tag = source.next_tag - 1;
    scoreboard.free_order_to = last_tag;
    wait_lanes_idle();
    if (last_ts(1'b0) != run_ts || last_ts(1'b1) != run_ts)
      fail($sformatf("bench: the run ended with timestamps %h and %h, not %h, so they were not all equal",
                     last_ts(1'b0), last_ts(1'b1), run_ts));
    source.lanes[0].ts_step = 1;
    source.lanes[1].ts_step = 1;
    sent[0] = u_lane_a.completed - sent_before[0];
    sent[1] = u_lane_b.completed - sent_before[1];
    set_idle_timeout(16);
    settle();

    for (int lane = 0; lane < 2; lane++) begin
      longint records;
      int     previous;
      records = 0;
      previous = 0;
      foreach (scoreboard.survivors[lane][i]) begin
        int survivor;
        survivor = scoreboard.survivors[lane][i];
        if (survivor < first_tag || survivor > last_tag || !scoreboard.pins_of.exists(survivor))
          continue;
        if (survivor < previous)
          fail($sformatf("tc_stop_drops_equal: the record of lane %s descriptor %0d left after that of the lane's later descriptor %0d",
                         lane ? "B" : "A", survivor, previous));
        previous = survivor;
        records++;
      end
      $display("tc_stop_drops_equal: lane %s sent %0d descriptors and gave %0d records, %0d dropped", lane ? "B" : "A",
               sent[lane], records, lane ? dropped : 0);
      // each REP of lane A gives no record
      if (records != sent[lane] - (lane ? dropped : stops))
        fail($sformatf("tc_stop_drops_equal: lane %s gave %0d records for %0d descriptors, %0d of them %s",
                       lane ? "B" : "A", records, sent[lane], lane ? dropped : stops, lane ? "dropped" : "REPs"));
    end
    $display("tc_stop_drops_equal: %0d stops, at most %0d drops of lane B and %0d stopped cycles at one stop",
             stops, most_drops, longest_stop);
    scoreboard.match_psn = 0;
    scoreboard.free_order_from = 1;
    scoreboard.free_order_to = 0;
    case_end();
  endtask

  task automatic test_stop_drops_equal();
    int tag;
    watchdog_ns = 100000;
    start_up();
    for (int i = 0; i < 16; i++)
      void'(source.new_conn(i % 2));
    for (int i = 16; i < 32; i++)
      void'(source.new_conn(1'b1));
    set_idle_timeout(4);
    install_by_cm(0, 15);
    for (int ci = 16; ci < 32; ci++) begin
      tag = source.send_req(ci, source.conns[ci].qx);
      wait_stamped(1'b1, tag);
    end
    fence(0);
    set_idle_timeout(IDLE_RESET);
    settle();
    tc_stop_drops_equal(16, 16);
    fence(31);
    check_counters("after the stops");
  endtask

  // DROPS AFTER A RECORD STALL

  // After a stall a full lane can keep dropping until the merge has taken the other lane's older and
  // equal descriptors (Flow stitcher interface, Ordering). It then drops nothing whose first beat comes
  // more than 10 cycles after the merge cycle of the last of them: up to 2 for its own oldest descriptor
  // to follow, 4 for the refill read, the move of a FIFO entry and the read pointer's step, 5.5 (0.4 ns
  // and three tap cycles) for the pointer to reach the write side and 1 for the bench's count, less 3.4
  // from a first beat to the write decision of its descriptor, 9.1 in all.
  localparam int STALL_DROP_CYCLES = 10;
  // A stall that fills the lanes leaves the record queue's 16 places full, so the first 16 records taken
  // after rec_ready rises left the merge before it.
  localparam int QUEUED_RECORDS = 16;
  localparam int STALL_DRAIN_CYCLES = 1000;    // from the rise to the stretch that must drop nothing
  localparam int STALL_STRETCH_CYCLES = 2000;
  localparam longint STALL_RUN_NS = 10000;     // one timestamp step, longer than a case

  // Latest merge cycle, from the pins, of the last record of the other lane ahead of the lane's oldest
  // waiting descriptor with a timestamp no later than its own, or of that descriptor itself when there
  // is none. Kept records from index first on left the merge after rec_ready rose. A record is at the
  // pins at least 9 cycles after its merge cycle, and the bench numbers it one cycle before that.
  function automatic longint stall_anchor(bit lane, int first, output int head_tag, output int other_tag);
    int head;
    head = -1;
    head_tag = -1;
    other_tag = -1;
    for (int i = first; i < scoreboard.kept.size() && head < 0; i++)
      if (scoreboard.kept[i].record.lane == lane)
        head = i;
    if (head < 0)
      return -1;
    head_tag = scoreboard.kept[head].tag;
    for (int i = first; i < head; i++)
      if (!ts_before(scoreboard.kept[head].desc.ts, scoreboard.kept[i].desc.ts))
        other_tag = scoreboard.kept[i].tag;
    return scoreboard.pins_of[(other_tag >= 0) ? other_tag : head_tag] - 8;
  endfunction

  function automatic string anchor_name(bit lane, int other_tag);
    if (other_tag < 0)
      return "its own oldest waiting descriptor";
    return $sformatf("lane %s's last older or equal descriptor", lane ? "A" : "B");
  endfunction

  // Both lanes on connections 0 to 15, lane A at rate_a tenths of the full rate and lane B at full rate.
  // With equal set every descriptor of the case has one timestamp and lane A goes first, otherwise lane
  // B's timestamps are skew_ns behind lane A's. rec_ready stays low for stall cycles, so the reorder
  // buffer and FIFO of full_lane fill, and those of the other lane too when other_fills is set. After
  // the rise each lane may drop only descriptors whose first beat comes at most STALL_DROP_CYCLES after
  // its anchor, and the other lane nothing when its buffer keeps room. The drop counters must not move
  // in a stretch of STALL_STRETCH_CYCLES from STALL_DRAIN_CYCLES after the rise, and every other
  // descriptor must give its record, each lane in its own order.
  task automatic tc_stall_drops(string name, bit equal, longint skew_ns, int rate_a, bit [7:0] timeout, int stall,
                                bit full_lane, bit other_fills);
    bit [31:0] drops_from[2];
    bit [31:0] drops_to[2];
    longint    stretch_from;
    longint    stretch_to;
    longint    sent_before[2];
    longint    sent[2];
    longint    rise_cycle;
    longint    anchor[2];
    int        head_tag[2];
    int        other_tag[2];
    longint    last_drop[2];
    int        stalled_drops[2];
    int        late_drops[2];
    bit [47:0] run_ts;
    int        first_tag;
    int        last_tag;
    int        kept_from;
    int        w;
    string     lane_name[2];
    lane_name = '{"A", "B"};
    case_begin(name);
    set_idle_timeout(timeout);
    source.lane_offset = '{0, 0};
    if (equal) begin
      // as in tc_stop_drops_equal, one timestamp step covers the case
      wait_lanes_idle();
      #(real'(STALL_RUN_NS - longint'($realtime) % STALL_RUN_NS) + 1.0);
      run_ts = source.lanes[0].ts_base + 48'(longint'($realtime) / STALL_RUN_NS * STALL_RUN_NS);
      source.lanes[0].ts_step = STALL_RUN_NS;
      source.lanes[1].ts_step = STALL_RUN_NS;
      scoreboard.match_psn = 1;
      // A repeated PSN would give a lane two descriptors that the records cannot tell apart, and a drop
      // of the first would be charged to the second, so none is sent.
      source.behind_percent = 0;
    end else begin
      source.lane_offset[1] = -skew_ns;
    end
    source.rate_tenths = '{rate_a, 10};
    source.idle_owed = '{0, 0};
    first_tag = source.next_tag;
    // on equal timestamps a full lane's exits break order between the lanes
    if (equal) begin
      scoreboard.free_order_from = first_tag;
      scoreboard.free_order_to = 32'h7FFF_FFFF;
    end
    scoreboard.keep_records = 1;
    sent_before[0] = u_lane_a.completed;
    sent_before[1] = u_lane_b.completed;
    traffic_start(1'b0, 1000000, 0, 15);
    traffic_start(1'b1, 1000000, 0, 15);

    // stall
    wait_cycles(100);
    ready_mode = READY_LOW;
    w = scoreboard.add_window(2'b11, $realtime, CAUSE_OVERFLOW);
    wait_cycles(stall);
    kept_from = scoreboard.kept.size() + QUEUED_RECORDS;
    rise_cycle = core_cycle;
    ready_mode = READY_HIGH;

    // stretch without drops
    wait_cycles(STALL_DRAIN_CYCLES);
    stretch_from = core_cycle;
    reg_read(REG_DROP_A, drops_from[0]);
    reg_read(REG_DROP_B, drops_from[1]);
    wait_cycles(STALL_STRETCH_CYCLES);
    reg_read(REG_DROP_A, drops_to[0]);
    reg_read(REG_DROP_B, drops_to[1]);
    stretch_to = core_cycle;

    traffic_until[0] = core_cycle;
    traffic_until[1] = core_cycle;
    traffic_wait();
    last_tag = source.next_tag - 1;
    scoreboard.free_order_to = equal ? last_tag : 0;
    wait_lanes_idle();
    scoreboard.windows[w].until_time = $realtime;
    if (equal && (last_ts(1'b0) != run_ts || last_ts(1'b1) != run_ts))
      fail($sformatf("bench: the case ended with timestamps %h and %h, not %h, so they were not all equal",
                     last_ts(1'b0), last_ts(1'b1), run_ts));
    source.lanes[0].ts_step = 1;
    source.lanes[1].ts_step = 1;
    source.lane_offset = '{0, 0};
    source.rate_tenths = '{10, 10};
    source.behind_percent = 2;
    sent[0] = u_lane_a.completed - sent_before[0];
    sent[1] = u_lane_b.completed - sent_before[1];
    set_idle_timeout(16);
    settle();

    // drops before and after the rise
    for (int lane = 0; lane < 2; lane++) begin
      stalled_drops[lane] = 0;
      late_drops[lane] = 0;
      last_drop[lane] = -1;
      foreach (scoreboard.dropped_tags[lane][i]) begin
        int tag;
        tag = scoreboard.dropped_tags[lane][i];
        if (tag < first_tag || tag > last_tag)
          continue;
        if (scoreboard.drop_first_of[tag] <= rise_cycle) begin
          stalled_drops[lane]++;
        end else begin
          late_drops[lane]++;
          if (scoreboard.drop_first_of[tag] > last_drop[lane])
            last_drop[lane] = scoreboard.drop_first_of[tag];
        end
      end
      anchor[lane] = stall_anchor(lane, kept_from, head_tag[lane], other_tag[lane]);
      $display("%s: lane %s dropped %0d descriptors while rec_ready was low for %0d cycles and %0d after it rose",
               name, lane_name[lane], stalled_drops[lane], stall, late_drops[lane]);
      if (anchor[lane] >= 0 && late_drops[lane] > 0)
        $display("%s: lane %s's last drop started %0d cycles %s the merge took %s, %0d cycles after the rise, at most %0d after allowed",
                 name, lane_name[lane], (last_drop[lane] < anchor[lane]) ? anchor[lane] - last_drop[lane] : last_drop[lane] - anchor[lane],
                 (last_drop[lane] < anchor[lane]) ? "before" : "after", anchor_name(lane, other_tag[lane]),
                 anchor[lane] - rise_cycle, STALL_DROP_CYCLES);
    end
    $display("%s: drop counters %0d and %0d cycles after the rise: lane A %0d and %0d, lane B %0d and %0d", name,
             stretch_from - rise_cycle, stretch_to - rise_cycle, drops_from[0], drops_to[0], drops_from[1], drops_to[1]);

    // the full lane first, so that its bound is the first error
    for (int k = 0; k < 2; k++) begin
      bit lane;
      lane = k ? !full_lane : full_lane;
      if (anchor[lane] < 0)
        fail($sformatf("bench: lane %s gave no record after rec_ready rose, so its drops cannot be judged", lane_name[lane]));
      else if (late_drops[lane] > 0 && last_drop[lane] > anchor[lane] + STALL_DROP_CYCLES)
        fail($sformatf("%s: lane %s dropped a descriptor starting %0d cycles after the merge took %s, more than %0d",
                       name, lane_name[lane], last_drop[lane] - anchor[lane], anchor_name(lane, other_tag[lane]),
                       STALL_DROP_CYCLES));
    end
    if (!other_fills && stalled_drops[!full_lane] + late_drops[!full_lane] > 0)
      fail($sformatf("%s: lane %s, whose reorder buffer had room, dropped %0d descriptors", name, lane_name[!full_lane],
                     stalled_drops[!full_lane] + late_drops[!full_lane]));
    for (int lane = 0; lane < 2; lane++)
      if (drops_to[lane] != drops_from[lane])
        fail($sformatf("%s: lane %s dropped %0d descriptors in the %0d cycles from %0d cycles after rec_ready rose", name,
                       lane_name[lane], drops_to[lane] - drops_from[lane], stretch_to - stretch_from, stretch_from - rise_cycle));

    // the case must show what it judges
    if (stalled_drops[full_lane] == 0 || (other_fills && stalled_drops[!full_lane] == 0))
      fail($sformatf("bench: lanes A and B dropped %0d and %0d while rec_ready was low, so the buffers did not fill as meant",
                     stalled_drops[0], stalled_drops[1]));
    if (late_drops[full_lane] == 0 || anchor[full_lane] - rise_cycle < 100)
      fail($sformatf("bench: lane %s's anchor came %0d cycles after the rise with %0d drops after it, so it did not wait behind lane %s",
                     lane_name[full_lane], anchor[full_lane] - rise_cycle, late_drops[full_lane], lane_name[!full_lane]));

    // records
    for (int lane = 0; lane < 2; lane++) begin
      longint records;
      int     previous;
      records = 0;
      previous = 0;
      foreach (scoreboard.survivors[lane][i]) begin
        int survivor;
        survivor = scoreboard.survivors[lane][i];
        if (survivor < first_tag || survivor > last_tag || !scoreboard.pins_of.exists(survivor))
          continue;
        if (survivor < previous)
          fail($sformatf("%s: the record of lane %s descriptor %0d left after that of the lane's later descriptor %0d",
                         name, lane_name[lane], survivor, previous));
        previous = survivor;
        records++;
      end
      $display("%s: lane %s sent %0d descriptors and gave %0d records, %0d dropped", name, lane_name[lane], sent[lane],
               records, stalled_drops[lane] + late_drops[lane]);
      if (records != sent[lane] - stalled_drops[lane] - late_drops[lane])
        fail($sformatf("%s: lane %s gave %0d records for %0d descriptors, %0d of them dropped", name, lane_name[lane],
                       records, sent[lane], stalled_drops[lane] + late_drops[lane]));
    end
    scoreboard.keep_records = 0;
    scoreboard.kept.delete();
    scoreboard.match_psn = 0;
    scoreboard.free_order_from = 1;
    scoreboard.free_order_to = 0;
    case_end();
  endtask

  task automatic test_stall_drops();
    watchdog_ns = 120000;
    start_up();
    for (int i = 0; i < 16; i++)
      void'(source.new_conn(i % 2));
    set_idle_timeout(4);
    install_by_cm(0, 15);
    set_idle_timeout(IDLE_RESET);
    settle();
    // both lanes full, lane B behind lane A's equal descriptors
    tc_stall_drops("tc_stall_drops_equal", 1'b1, 0, 10, 255, 1500, 1'b1, 1'b1);
    // lane A at half rate keeps room
    tc_stall_drops("tc_stall_drops_equal_room", 1'b1, 0, 5, 255, 1200, 1'b1, 1'b0);
    // both lanes full, lane A behind lane B's older descriptors
    tc_stall_drops("tc_stall_drops_skew", 1'b0, 400, 10, IDLE_RESET, 1500, 1'b0, 1'b1);
    check_counters("after the stalls");
  endtask

  // Lane A at half rate and lane B at 0.9 with 1,800 cycles (1,694 ns) of skew, past both order
  // bounds, at the reset timeout and at 255, with either lane late. Both lanes bring 0.41 descriptors
  // per cycle, below the merge's slowest rate of one per two cycles, so neither may drop.
  task automatic test_slow_lanes();
    watchdog_ns = 60000;
    start_up();
    for (int i = 0; i < 16; i++)
      void'(source.new_conn(i % 2));
    set_idle_timeout(4);
    install_by_cm(0, 15);
    set_idle_timeout(IDLE_RESET);
    settle();
    tc_full_rate_no_drops("tc_slow_lanes_b_late", 1694, IDLE_RESET, 1, 4000, 1'b1, 5, 9);
    tc_full_rate_no_drops("tc_slow_lanes_b_late_timeout_255", 1694, 255, 1, 4000, 1'b1, 5, 9);
    tc_full_rate_no_drops("tc_slow_lanes_a_late", 1694, IDLE_RESET, 1, 4000, 1'b0, 5, 9);
    tc_full_rate_no_drops("tc_slow_lanes_a_late_timeout_255", 1694, 255, 1, 4000, 1'b0, 5, 9);
    check_counters("after slow lanes");
  endtask

  // FLUSH

  // Lane A's reorder buffer holds about 250 descriptors when two flushes follow each other. The second
  // waits for the walk with traffic running, so no lane drops.
  task automatic tc_second_flush_hold();
    realtime   first_answer;
    realtime   second_answer;
    bit [31:0] status;
    bit [31:0] drop_a;
    bit [31:0] drop_b;
    case_begin("tc_second_flush_hold");
    flush_in_traffic(first_answer);
    reg_read(REG_STATUS, status);
    if (!status[0])
      fail("STATUS bit 0 is 0 right after a flush");
    flush_in_traffic(second_answer);
    $display("second flush answered %0.1f ns after the first", second_answer - first_answer);
    if (second_answer - first_answer < 256 * core_period)
      fail($sformatf("second flush answered %0.1f ns after the first, before a walk over 256 buckets",
                     second_answer - first_answer));
    reg_read(REG_DROP_A, drop_a);
    reg_read(REG_DROP_B, drop_b);
    if (drop_a != 0 || drop_b != 0)
      fail($sformatf("lanes dropped %0d and %0d descriptors around two flushes with 800 ns of skew", drop_a, drop_b));
    case_end();
  endtask

  // Both lanes at full rate, lane B's descriptors half a descriptor time after lane A's, so the merge
  // admits in about every other cycle. An idle pass reads a bucket in every other cycle, so the walk
  // should keep close to its 512 cycles. The bound of 1,500 cycles also covers stretches in which the
  // lanes' clocks drift together and the free port cycles come in pairs, one bucket per 3.4 cycles.
  task automatic tc_walk_half_rate(int conn_first, int conn_last);
    realtime answered;
    longint  flushed;
    longint  cleared;
    case_begin("tc_walk_half_rate");
    source.lane_offset = '{0, 0};
    traffic_start(1'b0, 2400, conn_first, conn_last);
    wait_cycles(20);
    // lane B starts one lane cycle after a first beat of lane A
    do begin
      @(negedge tapa_fclk);
      #0.01;
    end while (u_lane_a.driven_kind != 1);
    #0.5;
    traffic_start(1'b1, 2400, conn_first, conn_last);
    wait_cycles(200);
    flush_in_traffic(answered);
    flushed = core_cycle;
    wait_walk_pass(1500, cleared);
    if (cleared < 0)
      fail("STATUS bit 0 still set 1,500 cycles after a flush, with both lanes at full rate half a descriptor apart");
    else if (!traffic_busy[0] || !traffic_busy[1])
      fail("bench: the lanes stopped before the walk pass ended");
    else
      $display("walk pass ended within %0d cycles of the flush's answer, both lanes at full rate", cleared - flushed);
    traffic_wait();
    settle();
    case_end();
  endtask

  // Keys in buckets 0 to 2, where the walk starts a pass. The first flush flips at an offset that
  // moves from round to round, and in odd rounds both lanes send packets of no connection at full rate,
  // which delays walk reads behind lookups. The second flush is written at once, so it flips back as
  // soon as the walk pass has ended. The keys installed before the first flush must then miss.
  task automatic tc_flush_during_walk_read();
    int      first;
    int      tags[$];
    int      tag;
    int      idle[$];
    realtime answered;
    case_begin("tc_flush_during_walk_read");
    source.lane_offset = '{0, 0};
    set_idle_timeout(4);
    for (int i = 0; i < 4; i++)
      idle.push_back(source.new_conn(i % 2));
    for (int round = 0; round < 4; round++) begin
      first = source.conns.size();
      for (int i = 0; i < 3; i++) begin
        void'(source.new_conn(i % 2));
        source.place_keys(first + i, 8'(i), 8'((i + 1) % 3), model.seed);
      end
      install_by_cm(first, first + 2);
      if (round % 2) begin
        traffic_start(1'b0, 1400, idle[0], idle[3]);
        traffic_start(1'b1, 1400, idle[0], idle[3]);
      end
      wait_cycles(round * 7);
      flush_in_traffic(answered);
      flush_in_traffic(answered);
      traffic_wait();
      source.answers[0].delete();
      source.answers[1].delete();
      tags.delete();
      for (int ci = first; ci < first + 3; ci++) begin
        send_request(ci, 0, OP_SEND_ONLY, tag);
        tags.push_back(tag);
        send_request(ci, 1, OP_SEND_ONLY, tag);
        tags.push_back(tag);
      end
      settle();
      foreach (tags[i])
        expect_miss(tags[i], $sformatf("round %0d, key installed before two flushes", round));
    end
    set_idle_timeout(16);
    case_end();
  endtask

  // With the lanes quiet the walk has the way ports in every cycle and finds nothing to clear, so its
  // pass after a flush takes 512 cycles. STATUS is read back to back, about 180 cycles a read, and
  // the first read answered 720 cycles after the flush's answer must see bit 0 clear. A walk that
  // spent three cycles on each bucket would still be running then.
  task automatic tc_walk_idle_pass();
    longint    flushed;
    longint    cleared;
    bit [31:0] status;
    case_begin("tc_walk_idle_pass");
    flush_quiet();
    flushed = core_cycle;
    reg_read(REG_STATUS, status);
    if (!status[0])
      fail("STATUS bit 0 is 0 at the first read after a flush with the lanes quiet");
    cleared = -1;
    while (cleared < 0 && core_cycle < flushed + 720) begin
      reg_read(REG_STATUS, status);
      if (!status[0])
        cleared = core_cycle;
    end
    if (cleared < 0 || cleared > flushed + 720)
      fail("STATUS bit 0 still set 720 cycles after a flush with the lanes quiet, an idle pass takes 512");
    else
      $display("idle walk pass: STATUS bit 0 read clear %0d cycles after the flush's answer", cleared - flushed);
    case_end();
  endtask

  task automatic test_flush();
    realtime third_answer;
    int        tag;
    int        first_new;
    watchdog_ns = 150000;
    start_up();
    scoreboard.keep_records = 1;
    for (int i = 0; i < 32; i++)
      void'(source.new_conn(i % 2));
    set_idle_timeout(4);
    install_by_cm(0, 31);
    set_idle_timeout(IDLE_RESET);
    settle();

    // lane B runs 800 ns behind lane A, so lane A's reorder buffer holds about 250 descriptors
    source.lane_offset[1] = -800;
    traffic_start(1'b0, 12000, 0, 31);
    traffic_start(1'b1, 12000, 0, 31);
    wait_cycles(1800);
    tc_second_flush_hold();

    // new connections in the traffic; X sends on the lagging lane, so REP follows REQ at once
    first_new = source.conns.size();
    for (int i = 0; i < 8; i++)
      void'(source.new_conn(1'b1));
    for (int i = first_new; i < first_new + 4; i++)
      cm_exchange(i);
    traffic_start(1'b0, 4000, first_new, first_new + 3);
    traffic_start(1'b1, 4000, first_new, first_new + 3);
    wait_cycles(1500);

    // the walk after this flush clears those connections while the next ones are installed and used
    flush_in_traffic(third_answer);
    for (int i = first_new + 4; i < first_new + 8; i++)
      cm_exchange(i);
    traffic_start(1'b0, 3000, first_new + 4, first_new + 7);
    traffic_start(1'b1, 3000, first_new + 4, first_new + 7);
    traffic_wait();
    settle();

    // the connections after each flush took IDs from 0 and started with fresh records
    for (int i = first_new; i < first_new + 8; i++) begin
      for (int e = 0; e < 2; e++) begin
        bit found;
        found = 0;
        foreach (scoreboard.kept[k]) begin
          if (!found && scoreboard.kept[k].desc.qp == (e ? source.conns[i].qx : source.conns[i].qy) &&
              scoreboard.kept[k].desc.src == (e ? source.conns[i].y : source.conns[i].x) &&
              is_request(opcode_class(scoreboard.kept[k].desc.opcode))) begin
            found = 1;
            if (scoreboard.kept[k].record.status != ST_FIRST || scoreboard.kept[k].record.gap != 0 ||
                scoreboard.kept[k].record.id >= 4)
              fail($sformatf("first request of a connection installed after a flush: %s",
                             describe_record(scoreboard.kept[k].record)));
          end
        end
        if (!found)
          fail($sformatf("no request record of connection %0d endpoint %0d after a flush", i, e));
      end
    end
    check_counters("after flushes");

    tc_walk_half_rate(first_new + 4, first_new + 7);
    tc_flush_during_walk_read();
    tc_walk_idle_pass();
    check_counters("after the walk cases");
  endtask

  // RESET OF A TAP

  // A lane reset clears its input FIFO. With the reorder buffer full, descriptors that have waited
  // in the FIFO for far longer than 24 core cycles are lost with it and never reach the buffer.
  task automatic tc_tap_reset_full_buffer(bit lane);
    int        tags[$];
    int        tag;
    int        in_fifo;
    int        kept;
    int        w;
    bit [5:0]  desc_register;
    bit [31:0] written_before;
    bit [31:0] written;
    bit [31:0] written_after;
    realtime   fifo_from;
    case_begin($sformatf("tc_tap_reset_full_buffer lane %s", lane ? "B" : "A"));
    desc_register = lane ? REG_DESC_B : REG_DESC_A;
    reg_read(desc_register, written_before);

    // the record writer stops, so the queue, the reorder buffer and then the FIFO fill
    ready_mode = READY_LOW;
    for (int k = 0; k < 280; k++) begin
      send_request(k % 16, source.endpoint_on(k % 16, lane), OP_SEND_ONLY, tag);
      tags.push_back(tag);
    end
    wait_lanes_idle();
    wait_cycles(100);
    reg_read(desc_register, written);
    in_fifo = tags.size() - int'(written - written_before);
    if (in_fifo < 1 || in_fifo > 6) begin
      fail($sformatf("bench: %0d of %0d descriptors left outside the reorder buffer, expected 1 to 6 in the FIFO",
                     in_fifo, tags.size()));
      ready_mode = READY_HIGH;
      settle();
      return;
    end

    // the last ones sent are those in the FIFO
    fifo_from = 1.0e15;
    foreach (scoreboard.order[i])
      if (scoreboard.order[i].s.tag == tags[tags.size() - in_fifo])
        fifo_from = scoreboard.order[i].s.sent_time;
    w = scoreboard.add_window(lane ? 2'b10 : 2'b01, fifo_from, CAUSE_RESET);
    pulse_tap_reset(lane, 4);
    scoreboard.windows[w].until_time = $realtime;
    wait_cycles(100);
    ready_mode = READY_HIGH;
    settle();

    reg_read(desc_register, written_after);
    if (written_after != written)
      fail($sformatf("%0d descriptors were written into lane %s's reorder buffer after a lane reset that found %0d in its FIFO, expected none",
                     written_after - written, lane ? "B" : "A", in_fifo));
    kept = 0;
    for (int i = tags.size() - in_fifo; i < tags.size(); i++)
      if (scoreboard.pins_of.exists(tags[i]))
        kept++;
    if (kept > 0)
      fail($sformatf("%0d of the %0d descriptors in lane %s's FIFO at its reset gave records", kept, in_fifo, lane ? "B" : "A"));
    $display("lane %s reset with %0d descriptors in its FIFO behind a full reorder buffer, %0d kept", lane ? "B" : "A",
             in_fifo, kept);
    case_end();
  endtask

  task automatic test_reset_tap();
    int tag;
    watchdog_ns = 120000;
    start_up();
    set_idle_timeout(4);
    for (int i = 0; i < 16; i++)
      void'(source.new_conn(i % 2));
    install_by_cm(0, 15);
    set_idle_timeout(16);
    settle();

    // reset with the FIFO empty and its pointers away from 0
    for (int lane = 0; lane < 2; lane++) begin
      for (int steps = 3; steps <= 7; steps += 2) begin
        int earlier;
        for (int k = 0; k < steps; k++)
          send_request(k, source.endpoint_on(k, lane[0]), OP_SEND_ONLY, tag);
        send_request(0, source.endpoint_on(0, !lane[0]), OP_SEND_ONLY, tag);
        settle();
        earlier = scoreboard.unexpected_records;
        pulse_tap_reset(lane[0], steps == 5 ? 60 : 1);
        wait_cycles(200);
        for (int k = 0; k < 2; k++)
          send_request(k + 4, source.endpoint_on(k + 4, lane[0]), OP_SEND_ONLY, tag);
        send_request(1, source.endpoint_on(1, !lane[0]), OP_SEND_ONLY, tag);
        settle();
        assert (scoreboard.unexpected_records == earlier)
        else fail($sformatf("tap reset of an empty FIFO gave %0d records of no descriptor", scoreboard.unexpected_records - earlier));
      end
    end
    check_counters("after resets of empty FIFOs");

    // reset with the reorder buffer full and descriptors waiting in the FIFO
    tc_tap_reset_full_buffer(1'b0);
    tc_tap_reset_full_buffer(1'b1);
    check_counters("after resets behind a full reorder buffer");

    // resets in mid-traffic, one cycle and long, with beats running on through the release
    traffic_start(1'b0, 7000, 0, 15);
    traffic_start(1'b1, 7000, 0, 15);
    wait_cycles(800);
    pulse_tap_reset(1'b0, 1);
    check_id_within(700, "after a lane A reset in traffic");
    pulse_tap_reset(1'b1, 1);
    check_id_within(700, "after a lane B reset in traffic");
    pulse_tap_reset(1'b0, 200);
    check_id_within(700, "after a long lane A reset in traffic");
    pulse_tap_reset(1'b1, 200);
    check_id_within(700, "after a long lane B reset in traffic");
    pulse_tap_reset(1'b0, 1);
    pulse_tap_reset(1'b1, 1);
    wait_cycles(700);
    pulse_tap_reset(1'b1, 30);
    traffic_wait();
    settle();
    check_counters("after resets in traffic");
    expect_status_records("with lane resets in traffic");

    // a first beat, then a second beat alone, in the first cycle after the reset
    for (int lane = 0; lane < 2; lane++) begin
      for (int kind = 0; kind < 2; kind++) begin
        lane_item_t it;
        pulse_tap_reset(lane[0], 4);
        // the release is half a cycle after a rising edge; two more edges take the lane out of reset
        repeat (2) begin
          if (lane)
            @(posedge tapb_fclk);
          else
            @(posedge tapa_fclk);
        end
        it = source.make_item(source.data_desc(lane, source.endpoint_on(lane, lane[0]), OP_CNP, 24'd9), lane[0]);
        it.second_only = kind;
        source.lanes[lane[0]].push(it);
        for (int k = 0; k < 30; k++)
          send_request(8 + k % 8, source.endpoint_on(8 + k % 8, lane[0]), OP_SEND_ONLY, tag);
        if (kind)
          scoreboard.slack_up[(lane ? REG_SEQERR_B : REG_SEQERR_A) - REG_DESC_A]++;
        send_request(0, source.endpoint_on(0, !lane[0]), OP_SEND_ONLY, tag);
        settle();
      end
    end
    check_counters("after beats at the release");
  endtask

  // RESET OF THE CORE

  // Register write whose request is handed over while the core is in reset
  task automatic write_across_core_reset(bit [5:0] address, bit [31:0] data, int reset_cycles, bit check_value);
    bit [31:0]   value;
    ring_frame_t f;
    u_ring.post_frame(1'b0, 7'd0, 1'b1, 1'b0, address, data);
    repeat (3)
      @(posedge ring_clk);
    pulse_core_reset(reset_cycles, 1);
    u_ring.wait_sent();
    u_ring.receive(f, 4000);
    if (f.cycle < 0) begin
      fail("no answer to a write handed over across a core reset");
      return;
    end
    if (f.bytes[0] !== 8'h80 || f.bytes[1] !== {2'b10, address} ||
        {f.bytes[2], f.bytes[3], f.bytes[4], f.bytes[5]} !== data)
      fail("wrong answer to a write handed over across a core reset");
    repeat (40)
      @(posedge ring_clk);
    if (u_ring.frames.size() != 0)
      fail($sformatf("%0d extra ring frames after a write across a core reset", u_ring.frames.size()));
    u_ring.frames.delete();
    wait_cycles(300);
    model.write_register(address, data);
    if (check_value)
      reg_check(address, "written across a core reset");
  endtask

  // An install handed over while the core is in reset is made after the table's clearing pass, 256
  // cycles from the release, and only then answered. The reset clears the install registers, so the
  // key pair is all zeros and its result is not judged. Run it just before another core reset, which
  // clears its count.
  task automatic install_across_core_reset();
    ring_frame_t f;
    longint      released;
    u_ring.post_frame(1'b0, 7'd0, 1'b1, 1'b0, REG_COMMAND, 32'h2);
    repeat (3)
      @(posedge ring_clk);
    pulse_core_reset(120, 1);
    released = u_ring.cycle;
    u_ring.wait_sent();
    u_ring.receive(f, 4000);
    if (f.cycle < 0) begin
      fail("no answer to an install handed over across a core reset");
      return;
    end
    $display("install across a core reset answered %0.1f ns after the release", (f.cycle - released) * ring_period);
    if ((f.cycle - released) * ring_period < 256 * core_period)
      fail($sformatf("an install handed over across a core reset was answered %0.1f ns after the release, before the clearing pass ended",
                     (f.cycle - released) * ring_period));
    if (f.bytes[0] !== 8'h80 || f.bytes[1] !== {2'b10, REG_COMMAND})
      fail("wrong answer to an install handed over across a core reset");
  endtask

  // Register read handed over while the core is in reset. The core takes it in its first cycle out
  // of reset and answers with the reset value.
  task automatic read_across_core_reset(bit [5:0] address, int reset_cycles, string what);
    bit [31:0]   value;
    ring_frame_t f;
    string       message;
    longint      released;
    u_ring.post_frame(1'b0, 7'd0, 1'b0, 1'b0, address, 32'h5A5A_5A5A);
    repeat (3)
      @(posedge ring_clk);
    pulse_core_reset(reset_cycles, 1);
    released = core_cycle;
    if (u_ring.outgoing.size() != 0)
      fail($sformatf("bench: the read of %h was still being sent when the core reset ended", address));
    u_ring.wait_sent();
    u_ring.receive(f, 4000);
    if (f.cycle < 0) begin
      fail($sformatf("no answer to a read of %h handed over across a core reset", address));
      return;
    end
    $display("read of %h across a core reset answered %0d core cycles after the release", address, f.core_cycle - released);
    value = {f.bytes[2], f.bytes[3], f.bytes[4], f.bytes[5]};
    if (f.bytes[0] !== 8'h80 || f.bytes[1] !== {2'b00, address})
      fail($sformatf("answer to a read of %h across a core reset has header %h %h", address, f.bytes[0], f.bytes[1]));
    message = scoreboard.check_register(address, value, what);
    if (message != "")
      fail(message);
    repeat (40)
      @(posedge ring_clk);
    if (u_ring.frames.size() != 0)
      fail($sformatf("%0d extra ring frames after a read across a core reset", u_ring.frames.size()));
    u_ring.frames.delete();
    wait_cycles(300);
  endtask

  // Takes exactly one record: rec_ready is high at one rising edge. Called just after a rising edge
  // at which a record waited.
  task automatic take_one_record();
    #(core_period * 0.1);
    ready_mode = READY_HIGH;
    @(posedge core_clk);
    #(core_period * 0.1);
    ready_mode = READY_LOW;
  endtask

  // Waits for a rising edge at which a record waits with rec_ready low; 0 after limit cycles
  task automatic wait_record_waiting(int limit, output bit found);
    found = 0;
    repeat (limit) begin
      @(posedge core_clk);
      if (rec_valid === 1'b1 && rec_ready === 1'b0 && core_sync[1]) begin
        found = 1;
        break;
      end
    end
  endtask

  // A core reset that starts while a record waits with rec_ready low and bit 48 equal to held_bit.
  // rec_ready rises for edge raise_edge of the reset, where edge 1 is the first edge at which the
  // reset is asserted, so with 1 the record is taken in reset and is not counted. The bit must hold
  // while rec_valid is 1 and be 0 before the reset ends (rules checked by the record monitor), and
  // the first records after the reset, those of the fence, carry 0 and then 1.
  task automatic tc_reset_record_waiting(int raise_edge, bit held_bit);
    int tag;
    bit found;
    case_begin($sformatf("tc_reset_record_waiting edge %0d bit %0d", raise_edge, held_bit));
    settle();

    // records queue behind rec_ready and are let through one at a time until the head carries held_bit
    ready_mode = READY_LOW;
    for (int k = 0; k < 4; k++)
      send_request(0, source.endpoint_on(0, 1'b0), OP_SEND_ONLY, tag);
    wait_record_waiting(2000, found);
    while (found && scoreboard.records_taken[0] != held_bit) begin
      take_one_record();
      wait_record_waiting(2000, found);
    end
    if (!found) begin
      fail("bench: no record waited with rec_ready low before the core reset");
      ready_mode = READY_HIGH;
      settle();
      return;
    end
    if (rec_data[48] !== held_bit)
      fail($sformatf("the record waiting at the core reset carries bit 48 = %b after %0d records, expected %b",
                     rec_data[48], scoreboard.records_taken, held_bit));

    // the reset is asserted 0.2 cycles after the next falling edge
    #(core_period * 0.1);
    if (raise_edge <= 1)
      ready_mode = READY_HIGH;
    fork
      pulse_core_reset(6);
      begin
        @(negedge core_clk);
        repeat (raise_edge - 1)
          @(posedge core_clk);
        #(core_period * 0.1);
        ready_mode = READY_HIGH;
      end
    join
    wait_cycles(300);

    // connection 0 again; its fence gives the first two records after the reset
    set_idle_timeout(4);
    install_by_cm(0, 0);
    set_idle_timeout(16);
    settle();
    case_end();
  endtask

  task automatic test_reset_core();
    int tag;
    watchdog_ns = 150000;
    start_up();
    set_idle_timeout(4);
    for (int i = 0; i < 8; i++)
      void'(source.new_conn(i % 2));
    install_by_cm(0, 7);
    set_idle_timeout(16);
    reg_write(REG_INSTALL_IP0, 32'hC0A8_0001);
    reg_write(REG_HASH_SEED, 32'h1234_5678);
    reg_write(REG_HASH_SEED, SEED_RESET);
    // the last access before the reset writes a value that the reset must clear for good
    reg_write(REG_INSTALL_QP1, 32'h0012_3456);

    // one-cycle core reset in mid-traffic
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    traffic_start(1'b0, 2500, 0, 7);
    traffic_start(1'b1, 2500, 0, 7);
    wait_cycles(1200);
    pulse_core_reset(1);
    traffic_wait();
    ready_mode = READY_HIGH;
    settle();
    for (int a = 0; a < 10; a++)
      reg_check(6'(a), "after a one-cycle core reset");
    check_counters("after a one-cycle core reset");

    // reinstall, then a long reset with rec_ready toggling through the release
    set_idle_timeout(4);
    install_by_cm(0, 7);
    set_idle_timeout(16);
    ready_mode = READY_TOGGLE;
    traffic_start(1'b0, 3000, 0, 7);
    traffic_start(1'b1, 3000, 0, 7);
    wait_cycles(1200);
    pulse_core_reset(300);
    traffic_wait();
    ready_mode = READY_HIGH;
    settle();
    check_counters("after a long core reset");

    // register requests pending across a core reset, after odd and even numbers of requests
    write_across_core_reset(REG_INSTALL_IP0, 32'hA5A5_0F0F, 1500, 1);
    reg_check(REG_ID);
    write_across_core_reset(REG_INSTALL_IP1, 32'h0102_0304, 1500, 1);
    write_across_core_reset(REG_INSTALL_QP0, 32'h0000_7777, 2, 0);
    reg_check(REG_ID);
    install_across_core_reset();
    write_across_core_reset(REG_INSTALL_QP1, 32'h0000_5555, 1, 0);

    // traffic after the resets
    set_idle_timeout(4);
    install_by_cm(0, 7);
    set_idle_timeout(16);
    traffic_both(1500, 0, 7);
    settle();
    check_counters("after traffic");
    expect_status_records("after the core resets");

    // core resets that start with a record waiting under backpressure
    for (int edge_number = 1; edge_number <= 3; edge_number++)
      tc_reset_record_waiting(edge_number, 1'b1);
    tc_reset_record_waiting(1, 1'b0);

    // reads made in the first cycles after a core reset see the counters cleared
    read_across_core_reset(REG_GAPS, 120, "read in the first cycle after a core reset");
    set_idle_timeout(4);
    install_by_cm(0, 7);
    set_idle_timeout(16);
    traffic_both(1500, 0, 7);
    settle();
    expect_status_records("before the last core resets");
    read_across_core_reset(REG_BEHIND, 1500, "read in the first cycle after a long core reset");
    // IDLE_TIMEOUT leaves bit 0 of the read data at 0 before ID is handed over in reset
    reg_check(REG_IDLE_TIMEOUT, "before ID read across a core reset");
    read_across_core_reset(REG_ID, 120, "read in the first cycle after a core reset");
    check_counters("after reads across core resets");
  endtask

  // RESET OF THE RING

  // A second FLUSH waits for the walk pass of the first when a ring reset comes, and a core reset
  // follows offset ns after ring_rst_n rises. From 40 ns on the resets do not overlap, so the FLUSH is
  // made once after the core reset. Below that it may be lost. It is never answered and never made twice.
  task automatic tc_ring_core_reset_after_ring_reset();
    realtime   offsets[7] = '{0.0, 10.0, 20.0, 30.0, 41.0, 50.0, 60.0};
    bit [31:0] value;
    bit [31:0] status;
    longint    first_read;
    case_begin("tc_ring_core_reset_after_ring_reset");
    foreach (offsets[i]) begin
      ring_access(1'b1, REG_COMMAND, 32'h1, value);
      model.flush();
      u_ring.send_frame(1'b0, 7'd0, 1'b1, 1'b0, REG_COMMAND, 32'h1, 1);
      repeat (2)
        @(posedge ring_clk);
      pulse_ring_reset(4);
      #(offsets[i]);
      pulse_core_reset(4, 1);
      wait_ring_live();

      // the node holds this read until the core has taken the FLUSH
      reg_read(REG_STATUS, status);
      first_read = core_cycle;
      $display("core reset %0.0f ns after the ring reset: FLUSH %s", offsets[i], status[0] ? "made" : "lost");
      if (offsets[i] >= 40.0 && !status[0])
        fail($sformatf("a FLUSH handed over before a ring reset was lost by a core reset %0.0f ns later", offsets[i]));

      // one flush clears bit 0 within 768 cycles of an idle table, a second one would hold it past 1,024
      while (core_cycle < first_read + 700)
        @(posedge core_clk);
      if (status[0]) begin
        reg_read(REG_STATUS, status);
        if (status[0])
          fail($sformatf("STATUS bit 0 still set 700 cycles after a FLUSH across resets %0.0f ns apart: made twice",
                         offsets[i]));
      end
      if (u_ring.frames.size() != 0)
        fail($sformatf("%0d frames on ring_out after a FLUSH across a ring reset", u_ring.frames.size()));
      u_ring.frames.delete();
    end
    case_end();
  endtask

  // A second FLUSH is held across a ring reset, and the next request reaches the node before a core
  // reset. After that reset the core takes the held FLUSH again, never the new request, which is
  // answered once the FLUSH is made.
  task automatic tc_core_reset_behind_next_request();
    bit [31:0]   value;
    ring_frame_t f;
    case_begin("tc_core_reset_behind_next_request");
    ring_access(1'b1, REG_COMMAND, 32'h1, value);
    model.flush();
    u_ring.send_frame(1'b0, 7'd0, 1'b1, 1'b0, REG_COMMAND, 32'h1, 1);
    repeat (2)
      @(posedge ring_clk);
    pulse_ring_reset(4);
    wait_ring_live();
    u_ring.send_frame(1'b0, 7'd0, 1'b0, 1'b0, REG_STATUS, 32'h5A5A_5A5A, 1);
    repeat (2)
      @(posedge ring_clk);
    pulse_core_reset(4, 1);
    u_ring.receive(f, 4000);
    if (f.cycle < 0) begin
      fail("no answer to a STATUS read held behind a FLUSH across a core reset");
    end else begin
      value = {f.bytes[2], f.bytes[3], f.bytes[4], f.bytes[5]};
      if (f.bytes[1] !== {2'b00, REG_STATUS} || !value[0])
        fail($sformatf("STATUS read behind a held FLUSH answered %h %h with bit 0 clear: the FLUSH was lost", f.bytes[1], value));
    end
    wait_cycles(700);
    if (u_ring.frames.size() != 0)
      fail($sformatf("%0d extra frames on ring_out after a FLUSH held across both resets", u_ring.frames.size()));
    u_ring.frames.delete();
    case_end();
  endtask

  // A second FLUSH, held behind the walk pass of the first, is taken again by the core after a
  // one-cycle core reset and then withdrawn by the node, which has seen both resets. The core reset
  // starts 2 ns before a ring edge and the ring reset 1 ns after it, so that edge samples the core
  // reset while the core, out of reset again, has not yet seen the ring reset. The withdrawn FLUSH
  // must not stay captured: the next request is answered with its own data.
  task automatic tc_command_withdrawn_after_capture();
    bit [31:0] value;
    case_begin("tc_command_withdrawn_after_capture");
    ring_access(1'b1, REG_COMMAND, 32'h1, value);
    model.flush();
    u_ring.send_frame(1'b0, 7'd0, 1'b1, 1'b0, REG_COMMAND, 32'h1, 1);
    repeat (4)
      @(posedge ring_clk);
    #(ring_period - 2.0);
    fork
      pulse_core_reset(1, 1);
      begin
        #3.0;
        ring_rst_n = 0;
        repeat (4)
          @(posedge ring_clk);
        #(ring_period * 0.3);
        ring_rst_n = 1;
      end
    join
    wait_ring_live();
    u_ring.frames.delete();
    reg_check(REG_ID, "first request after a FLUSH withdrawn across a core reset");
    wait_cycles(1200);
    if (u_ring.frames.size() != 0)
      fail($sformatf("%0d extra frames on ring_out after a FLUSH withdrawn across a core reset", u_ring.frames.size()));
    u_ring.frames.delete();
    case_end();
  endtask

  task automatic test_reset_ring();
    bit [31:0]   value;
    ring_frame_t f;
    int          tag;
    install_result_t result;
    watchdog_ns = 150000;
    start_up();
    set_idle_timeout(4);
    for (int i = 0; i < 4; i++)
      void'(source.new_conn(i % 2));
    install_by_cm(0, 3);
    set_idle_timeout(16);

    // odd number of requests, one-cycle reset, a request in the first cycle after
    reg_write(REG_INSTALL_IP0, 32'h1111_0001);
    pulse_ring_reset(1);
    wait_ring_live();
    reg_check(REG_INSTALL_IP0, "first request after a ring reset");

    // even number, long reset
    reg_check(REG_ID, "before a long ring reset");
    reg_write(REG_INSTALL_IP0, 32'h2222_0002);
    pulse_ring_reset(40);
    wait_ring_live();
    reg_check(REG_INSTALL_IP0, "first request after a long ring reset");
    reg_check(REG_IDLE_TIMEOUT, "after ring resets");

    // an install handed over just before the reset is made once and its answer is dropped
    reg_write(REG_INSTALL_IP0, source.conns[0].x);
    reg_write(REG_INSTALL_QP0, {8'd0, source.new_qpn()});
    reg_write(REG_INSTALL_IP1, source.conns[0].y);
    reg_write(REG_INSTALL_QP1, {8'd0, source.new_qpn()});
    u_ring.send_frame(1'b0, 7'd0, 1'b1, 1'b0, REG_COMMAND, 32'h2, 1);
    @(posedge ring_clk);
    pulse_ring_reset(2);
    u_ring.frames.delete();
    wait_ring_live();
    result = model.command_install(core_cycle);
    reg_check(REG_STATUS, "first request after a reset that dropped an install answer");
    reg_check(REG_INSTALLS, "after an install across a ring reset");
    if (u_ring.frames.size() != 0)
      fail("an answer came after the ring reset");

    // a flush that waits for the walk is pending across the reset; the next request waits for it
    flush_quiet();
    u_ring.send_frame(1'b0, 7'd0, 1'b1, 1'b0, REG_COMMAND, 32'h1, 1);
    repeat (2)
      @(posedge ring_clk);
    pulse_ring_reset(1);
    model.flush();
    wait_ring_live();
    reg_check(REG_STATUS, "request in the first cycle after the reset, behind a waiting flush");
    u_ring.frames.delete();

    // reset in the middle of an incoming frame
    begin
      bit [7:0] bytes[$];
      u_ring.make_frame(bytes, 1'b0, 7'd0, 1'b1, 1'b0, REG_INSTALL_IP0, 32'hDEAD_BEEF);
      u_ring.post_bytes(bytes, 2);
      repeat (3)
        @(posedge ring_clk);
      pulse_ring_reset(2);
      u_ring.wait_sent();
      wait_ring_live();
      repeat (20)
        @(posedge ring_clk);
      if (u_ring.frames.size() != 0)
        fail("a frame cut by a ring reset was answered");
      u_ring.frames.delete();
      reg_check(REG_INSTALL_IP0, "after a frame cut by a ring reset");
    end

    // reset in the middle of an answer
    u_ring.post_frame(1'b0, 7'd0, 1'b0, 1'b0, REG_ID, 32'h0, 1);
    while (ring_out_valid !== 1'b1)
      @(posedge ring_clk);
    repeat (2)
      @(posedge ring_clk);
    pulse_ring_reset(3);
    wait_ring_live();
    u_ring.frames.delete();
    reg_check(REG_ID, "after an answer cut by a ring reset");

    tc_ring_core_reset_after_ring_reset();
    tc_core_reset_behind_next_request();
    tc_command_withdrawn_after_capture();

    // ring reset in lane traffic, with a GAPS read handed over before it
    set_idle_timeout(4);
    install_by_cm(0, 3);
    set_idle_timeout(16);
    source.gap_percent = 25;
    source.behind_percent = 20;
    traffic_start(1'b0, 4000, 0, 3);
    traffic_start(1'b1, 4000, 0, 3);
    wait_cycles(600);
    u_ring.send_frame(1'b0, 7'd0, 1'b0, 1'b0, REG_GAPS, 32'h0, 1);
    @(posedge ring_clk);
    pulse_ring_reset(2);
    u_ring.frames.delete();
    wait_ring_live();
    reg_check(REG_ID, "first request after a ring reset in traffic");
    counters_in_traffic(core_cycle + 2800, "after a ring reset in traffic", 1);
    traffic_wait();
    source.gap_percent = 3;
    source.behind_percent = 2;
    settle();
    if (u_ring.frames.size() != 0)
      fail("an answer came after a ring reset in traffic");
    check_counters("after ring resets");
    expect_status_records("with a ring reset in traffic");
  endtask

  // BACKPRESSURE

  task automatic test_backpressure();
    watchdog_ns = 120000;
    start_up();
    set_idle_timeout(4);
    for (int i = 0; i < 24; i++)
      void'(source.new_conn(i % 2));
    install_by_cm(0, 23);
    set_idle_timeout(16);
    source.idle_percent = 10;
    traffic_start(1'b0, 9000, 0, 23);
    traffic_start(1'b1, 9000, 0, 23);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    counters_in_traffic(core_cycle + 2000, "under backpressure");
    ready_mode = READY_TOGGLE;
    wait_cycles(1000);
    ready_mode = READY_RANDOM;
    ready_percent = 55;
    wait_cycles(500);
    ready_mode = READY_HIGH;
    wait_cycles(1000);
    ready_mode = READY_LOW;
    wait_cycles(300);
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    wait_cycles(2000);
    for (int i = 0; i < 40; i++) begin
      ready_mode = READY_LOW;
      wait_cycles(chooser.range(1, 12));
      ready_mode = READY_HIGH;
      wait_cycles(chooser.range(1, 20));
    end
    ready_mode = READY_HIGH;
    traffic_wait();
    source.idle_percent = 0;
    settle();
    check_counters("after backpressure");
    expect_status_records("under backpressure");
  endtask

  // LANES AND RING

  // A read of ID, then after gap idle cycles a frame for another node that stops after cut bytes. The
  // cut frame may pass before the answer, and must then be followed by at least one idle cycle, or be
  // dropped when the answer starts first. The answer is one whole frame.
  task automatic ring_answer_after_cut_frame(int gap, int cut);
    bit [7:0]  request[$];
    bit [7:0]  frame[$];
    bit [7:0]  expected[$];
    bit [7:0]  answer[$];
    bit [31:0] id;
    bit [31:0] mask;
    int        runs[$];
    bit [7:0]  bytes[$];
    string     seen;
    int        broken_before;
    int        run;
    int        idle;
    bit        last_valid;
    model.read_register(REG_ID, id, mask);
    u_ring.make_frame(request, 1'b0, 7'd0, 1'b0, 1'b0, REG_ID, 32'h0);
    // a done frame passes unchanged, a request for a node further on loses one hop
    if (gap == 1)
      u_ring.make_frame(frame, 1'b1, 7'h24, 1'b0, 1'b0, 6'h25, 32'h1357_9BDF);
    else
      u_ring.make_frame(frame, 1'b0, 7'd5, 1'b1, 1'b0, 6'h25, 32'h1357_9BDF);
    frame = frame[0:cut - 1];
    expected = frame;
    if (!frame[0][7])
      expected[0] = frame[0] - 8'd1;
    u_ring.make_frame(answer, 1'b1, 7'd0, 1'b0, 1'b0, REG_ID, id);

    u_ring.frames.delete();
    broken_before = u_ring.broken;
    u_ring.post_bytes(request, gap);
    u_ring.post_bytes(frame, 1);

    // ring_out as lengths of runs of valid bytes, over 40 ring cycles from the request's first byte
    run = 0;
    idle = 0;
    last_valid = 0;
    seen = "";
    repeat (40) begin
      @(posedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        if (seen != "")
          repeat (idle)
            seen = {seen, " -"};
        idle = 0;
        bytes.push_back(ring_out_data);
        seen = {seen, $sformatf(" %h", ring_out_data)};
        run++;
      end else begin
        if (last_valid)
          runs.push_back(run);
        idle++;
        run = 0;
      end
      last_valid = ring_out_valid === 1'b1;
    end
    if (run > 0)
      runs.push_back(run);
    $display("ring: read of ID, gap of %0d cycles, frame cut after %0d of 6 bytes: ring_out%s", gap, cut, seen);
    // the cut frame on ring_out is expected, not a fault of the node
    u_ring.broken = broken_before;
    u_ring.frames.delete();

    if (runs.size() == 2 && runs[0] == cut && runs[1] == 6) begin
      if (bytes[0:cut - 1] != expected || bytes[cut:cut + 5] != answer)
        fail($sformatf("ring: a read of ID and, after a gap of %0d cycles, a frame cut after %0d of 6 bytes came out as%s",
                       gap, cut, seen));
    end else if (runs.size() == 1 && runs[0] == 6) begin
      if (bytes != answer)
        fail($sformatf("ring: the answer to a read of ID followed, after a gap of %0d cycles, by a frame cut after %0d of 6 bytes came out as%s",
                       gap, cut, seen));
    end else begin
      fail($sformatf("ring: a read of ID and, after a gap of %0d cycles, a frame cut after %0d of 6 bytes gave ring_out%s, expected the cut frame, an idle cycle and the 6 bytes of the answer, or the answer alone",
                     gap, cut, seen));
    end
  endtask

  task automatic tc_ring_answer_after_cut_frame();
    case_begin("tc_ring_answer_after_cut_frame");
    for (int gap = 1; gap <= 2; gap++)
      for (int cut = 1; cut <= 5; cut++)
        ring_answer_after_cut_frame(gap, cut);
    reg_check(REG_ID, "after answers behind cut frames");
    case_end();
  endtask

  task automatic test_lanes_and_ring();
    int          tag;
    bit [31:0]   value;
    ring_frame_t f;
    int          w[2];
    int          held_from[2];
    watchdog_ns = 200000;
    start_up();
    set_idle_timeout(4);
    for (int i = 0; i < 8; i++)
      void'(source.new_conn(i % 2));
    install_by_cm(0, 7);
    set_idle_timeout(16);

    // sequence errors: a first beat replaced, a second beat alone
    for (int lane = 0; lane < 2; lane++) begin
      lane_item_t it;
      it = source.make_item(source.data_desc(lane, source.endpoint_on(lane, lane[0]), OP_CNP, 24'd1), lane[0]);
      it.first_only = 1;
      source.lanes[lane[0]].push(it);
      send_request(lane, source.endpoint_on(lane, lane[0]), OP_SEND_ONLY, tag);
      it = source.make_item(source.data_desc(lane, source.endpoint_on(lane, lane[0]), OP_CNP, 24'd2), lane[0]);
      it.first_only = 1;
      it.idle_before = 3;
      source.lanes[lane[0]].push(it);
      send(lane[0], source.data_desc(2 + lane, source.endpoint_on(2 + lane, lane[0]), OP_CNP, 24'd3), 4, 2, tag);
      it = source.make_item(source.data_desc(lane, source.endpoint_on(lane, lane[0]), OP_CNP, 24'd4), lane[0]);
      it.second_only = 1;
      source.lanes[lane[0]].push(it);
      send_request(4 + lane, source.endpoint_on(4 + lane, lane[0]), OP_SEND_ONLY, tag);
      model.counter[(lane ? REG_SEQERR_B : REG_SEQERR_A) - REG_DESC_A] += 3;
    end

    // idle beats before and between the beats
    for (int k = 0; k < 60; k++) begin
      int ci;
      bit lane;
      ci = chooser.range(0, 7);
      lane = chooser.chance(50);
      send(lane, source.data_desc(ci, source.endpoint_on(ci, lane), OP_CNP, 24'(k)), chooser.range(0, 3), chooser.range(0, 5), tag);
    end
    settle();
    check_counters("after sequence errors and idle beats");

    // FIFO overflow: the record writer stops, the buffers fill, then the lanes drop
    ready_mode = READY_LOW;
    for (int lane = 0; lane < 2; lane++)
      held_from[lane] = scoreboard.survivors[lane].size();
    traffic_start(1'b0, 1500, 0, 7);
    traffic_start(1'b1, 1500, 0, 7);
    wait_cycles(600);
    w[0] = scoreboard.add_window(2'b11, $realtime, CAUSE_OVERFLOW);
    traffic_wait();
    ready_mode = READY_HIGH;
    // the FIFOs stay full for a while after rec_ready rises
    wait_cycles(300);
    scoreboard.windows[w[0]].until_time = $realtime;
    settle();
    for (int lane = 0; lane < 2; lane++) begin
      int first_drop;
      int last_drop;
      int kept_before;
      if (scoreboard.dropped_tags[lane].size() == 0) begin
        fail($sformatf("lane %s dropped nothing while rec_ready was low for 1500 cycles", lane ? "B" : "A"));
        continue;
      end
      first_drop = scoreboard.dropped_tags[lane][0];
      last_drop = scoreboard.dropped_tags[lane][scoreboard.dropped_tags[lane].size() - 1];
      kept_before = 0;
      for (int i = held_from[lane]; i < scoreboard.survivors[lane].size(); i++) begin
        if (scoreboard.survivors[lane][i] > first_drop && scoreboard.survivors[lane][i] < last_drop)
          fail($sformatf("lane %s scoreboard.kept a descriptor between two dropped ones", lane ? "B" : "A"));
        if (scoreboard.survivors[lane][i] < first_drop)
          kept_before++;
      end
      $display("lane %s: %0d descriptors taken before the first drop, %0d dropped", lane ? "B" : "A",
               kept_before, scoreboard.dropped_tags[lane].size());
      if (kept_before < 262)
        fail($sformatf("lane %s dropped after only %0d descriptors, before its reorder buffer, head and FIFO were full",
                       lane ? "B" : "A", kept_before));
    end
    check_counters("after FIFO overflow");

    // frames for other nodes
    for (int hop = 1; hop < 128; hop = hop * 2 + 1) begin
      bit [7:0] data;
      longint   sent_at;
      data = 8'(chooser.next());
      u_ring.send_frame(1'b0, 7'(hop), 1'b1, 1'b0, 6'h15, {4{data}}, 1);
      u_ring.receive(f, 50);
      if (f.cycle < 0)
        fail($sformatf("a frame with hop count %0d was not passed on", hop));
      else if (f.bytes[0] !== {1'b0, 7'(hop - 1)} || f.bytes[1] !== {2'b10, 6'h15} ||
               {f.bytes[2], f.bytes[3], f.bytes[4], f.bytes[5]} !== {4{data}})
        fail($sformatf("frame with hop count %0d passed on as %h %h %h", hop, f.bytes[0], f.bytes[1], f.bytes[2]));
    end

    // done frames pass unchanged, one cycle later
    for (int k = 0; k < 4; k++) begin
      bit [31:0] data;
      longint    first_byte;
      data = chooser.next();
      first_byte = u_ring.cycle + 1;
      u_ring.send_frame(1'b1, 7'(chooser.next()), k[0], k[1], 6'(chooser.next()), data, 1);
      u_ring.receive(f, 50);
      if (f.cycle < 0)
        fail("a done frame was not passed on");
      else if (f.cycle != first_byte + 1)
        fail($sformatf("a done frame came out %0d ring cycles after it went in", f.cycle - first_byte));
      else if ({f.bytes[2], f.bytes[3], f.bytes[4], f.bytes[5]} !== data || f.bytes[0][7] !== 1'b1)
        fail("a done frame was changed");
    end

    // a gap before the sixth byte drops the frame; the bytes after the gap start a request that
    // is cut short too
    begin
      bit [7:0] bytes[$];
      bit [7:0] head[$];
      bit [7:0] tail[$];
      u_ring.make_frame(bytes, 1'b0, 7'd0, 1'b1, 1'b0, REG_INSTALL_QP1, 32'h0000_CDEF);
      head = bytes[0:2];
      tail = bytes[3:5];
      u_ring.send_bytes(head, 1);
      u_ring.send_bytes(tail, 10);
      repeat (30)
        @(posedge ring_clk);
      if (u_ring.frames.size() != 0)
        fail("a frame with a gap was answered or passed on");
      u_ring.frames.delete();
      reg_check(REG_INSTALL_QP1, "after a frame with a gap");
    end

    tc_ring_answer_after_cut_frame();

    // a frame that arrives while an answer goes out is dropped
    u_ring.post_frame(1'b0, 7'd0, 1'b0, 1'b0, REG_ID, 32'h0, 1);
    while (ring_out_valid !== 1'b1)
      @(posedge ring_clk);
    u_ring.send_frame(1'b1, 7'd3, 1'b0, 1'b0, 6'h2A, 32'h1357_9BDF, 1);
    repeat (30)
      @(posedge ring_clk);
    if (u_ring.frames.size() != 1)
      fail($sformatf("%0d frames on ring_out for a read and a frame sent during its answer", u_ring.frames.size()));
    u_ring.frames.delete();

    // busy: a request while a second flush waits for the walk
    flush_quiet();
    begin
      ring_frame_t flush_answer;
      u_ring.send_frame(1'b0, 7'd0, 1'b1, 1'b0, REG_COMMAND, 32'h1, 1);
      u_ring.send_frame(1'b0, 7'd0, 1'b0, 1'b0, REG_ID, 32'h2468_ACE0, 1);
      u_ring.receive(f, 200);
      u_ring.receive(flush_answer, 2000);
      if (f.cycle < 0 || f.bytes[1] !== {2'b01, REG_ID} || {f.bytes[2], f.bytes[3], f.bytes[4], f.bytes[5]} !== 32'h2468_ACE0)
        fail("no busy answer with its own data for a request behind a waiting flush");
      if (flush_answer.cycle < 0 || flush_answer.bytes[1] !== {2'b10, REG_COMMAND})
        fail("no answer to the second flush");
    end
    model.flush();

    // every address written and read back
    begin
      bit [31:0] patterns[64];
      for (int a = 0; a < 64; a++) begin
        patterns[a] = chooser.next();
        if (a == REG_COMMAND)
          patterns[a] = 0;
        reg_write(6'(a), patterns[a]);
      end
      for (int a = 0; a < 64; a++)
        reg_check(6'(a), "after writing every address");
      reg_write(REG_HASH_SEED, SEED_RESET);
      reg_write(REG_IDLE_TIMEOUT, 32'd16);
      reg_write(REG_REQ_TIMEOUT, REQ_TIMEOUT_RESET);
    end

    set_idle_timeout(4);
    install_by_cm(0, 7);
    set_idle_timeout(16);
    traffic_both(1000, 0, 7);
    settle();
    check_counters("at the end");
  endtask

  // CM RETRY CARRY

  // Queues retransmissions of a pending REQ on lane A until CM_RETRY will have counted target of them,
  // then lets them leave and reads every counter
  task automatic retries_to(int ci, longint target, string what);
    longint counted;
    int     tag;
    counted = model.counter[REG_CM_RETRY - REG_DESC_A];
    while (counted < target) begin
      while (queued(1'b0) >= 3)
        @(posedge core_clk);
      tag = source.send(1'b0, source.cm_desc(source.conns[ci].x, source.conns[ci].y, source.conns[ci].qx, CM_REQ_ATTR), 3, 0);
      counted++;
    end
    settle();
    if (model.counter[REG_CM_RETRY - REG_DESC_A] != target)
      fail($sformatf("bench: %0d REQ retransmissions counted %s, expected %0d", model.counter[REG_CM_RETRY - REG_DESC_A],
                     what, target));
    check_counters(what);
  endtask

  // CM_RETRY passes 65,535 on about 66,000 retransmissions of one REQ. They go on lane A alone at an
  // idle timeout of 0, so each head leaves at once, one every five lane beats (8.5 core cycles),
  // which the merge keeps up with at one REQ in seven cycles.
  task automatic test_retry_carry();
    int ci;
    int tag;
    watchdog_ns = 800000;
    start_up();
    set_idle_timeout(0);
    ci = source.new_conn(1'b0);
    send_req(ci, source.conns[ci].qx, tag);
    settle();
    case_begin("tc_retry_carry");
    retries_to(ci, 65000, "with CM_RETRY below the carry");
    retries_to(ci, 65535, "with the lower half of CM_RETRY at FFFF");
    retries_to(ci, 65536, "after the carry of CM_RETRY");
    retries_to(ci, 66000, "past the carry of CM_RETRY");
    case_end();
  endtask
