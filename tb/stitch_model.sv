package stitch_model_pkg;

  // LAYOUTS

  typedef struct packed {
    logic [47:0] ts;
    logic [31:0] src;
    logic [31:0] dst;
    logic [23:0] qp;
    logic [23:0] psn;
    logic [7:0]  opcode;
    logic [15:0] length;
    logic [7:0]  reserved;
  } desc_t;

  typedef struct packed {
    logic [8:0]  id;
    logic        endpoint;
    logic        lane;
    logic [1:0]  status;
    logic [23:0] psn;
    logic [7:0]  gap;
    logic        latency_valid;
    logic [19:0] latency;
    logic [7:0]  opcode;
    logic [4:0]  zero;
    logic        sequence_bit;   // records taken since the core reset, modulo 2
    logic [47:0] ts;
  } flow_record_t;

  typedef struct packed {
    logic [23:0] expected;
    logic [1:0]  state;
    logic [9:0]  tracked_psn;
    logic [19:0] tracked_ts;
    logic [7:0]  gap;
  } half_t;

  // PSN status and tracker states
  localparam bit [1:0] ST_IN_ORDER = 2'd0;
  localparam bit [1:0] ST_GAP      = 2'd1;
  localparam bit [1:0] ST_BEHIND   = 2'd2;
  localparam bit [1:0] ST_FIRST    = 2'd3;

  localparam bit [1:0] TRACK_NONE  = 2'b00;
  localparam bit [1:0] TRACK_IDLE  = 2'b10;
  localparam bit [1:0] TRACK_WHOLE = 2'b11;
  localparam bit [1:0] TRACK_OPEN  = 2'b01;

  // CM and RC opcodes
  localparam bit [7:0] CM_REQ_ATTR = 8'h10;
  localparam bit [7:0] CM_REP_ATTR = 8'h13;
  localparam bit [7:0] CM_DREQ_ATTR = 8'h15;
  localparam bit [7:0] OP_SEND_FIRST  = 8'h00;
  localparam bit [7:0] OP_SEND_MIDDLE = 8'h01;
  localparam bit [7:0] OP_SEND_LAST   = 8'h02;
  localparam bit [7:0] OP_SEND_ONLY   = 8'h04;
  localparam bit [7:0] OP_WRITE_FIRST  = 8'h06;
  localparam bit [7:0] OP_WRITE_MIDDLE = 8'h07;
  localparam bit [7:0] OP_WRITE_LAST   = 8'h08;
  localparam bit [7:0] OP_WRITE_ONLY   = 8'h0A;
  localparam bit [7:0] OP_READ_REQUEST = 8'h0C;
  localparam bit [7:0] OP_READ_RESP_FIRST  = 8'h0D;
  localparam bit [7:0] OP_READ_RESP_MIDDLE = 8'h0E;
  localparam bit [7:0] OP_READ_RESP_LAST   = 8'h0F;
  localparam bit [7:0] OP_ACK = 8'h11;
  localparam bit [7:0] OP_CNP = 8'h81;

  // REGISTER ADDRESSES
  localparam bit [5:0] REG_ID            = 6'h00;
  localparam bit [5:0] REG_HASH_SEED     = 6'h01;
  localparam bit [5:0] REG_IDLE_TIMEOUT  = 6'h02;
  localparam bit [5:0] REG_REQ_TIMEOUT   = 6'h03;
  localparam bit [5:0] REG_COMMAND       = 6'h04;
  localparam bit [5:0] REG_STATUS        = 6'h05;
  localparam bit [5:0] REG_INSTALL_IP0   = 6'h06;
  localparam bit [5:0] REG_INSTALL_QP0   = 6'h07;
  localparam bit [5:0] REG_INSTALL_IP1   = 6'h08;
  localparam bit [5:0] REG_INSTALL_QP1   = 6'h09;
  localparam bit [5:0] REG_DESC_A        = 6'h10;
  localparam bit [5:0] REG_DESC_B        = 6'h11;
  localparam bit [5:0] REG_DROP_A        = 6'h12;
  localparam bit [5:0] REG_DROP_B        = 6'h13;
  localparam bit [5:0] REG_SEQERR_A      = 6'h14;
  localparam bit [5:0] REG_SEQERR_B      = 6'h15;
  localparam bit [5:0] REG_RECORDS       = 6'h16;
  localparam bit [5:0] REG_MISSES        = 6'h17;
  localparam bit [5:0] REG_CM_REQ        = 6'h18;
  localparam bit [5:0] REG_CM_RETRY      = 6'h19;
  localparam bit [5:0] REG_INSTALLS      = 6'h1A;
  localparam bit [5:0] REG_REFUSED       = 6'h1B;
  localparam bit [5:0] REG_REP_UNMATCHED = 6'h1C;
  localparam bit [5:0] REG_CM_OTHER      = 6'h1D;
  localparam bit [5:0] REG_GAPS          = 6'h1E;
  localparam bit [5:0] REG_BEHIND        = 6'h1F;

  localparam bit [31:0] ID_VALUE          = 32'h4653_0003;
  localparam bit [31:0] SEED_RESET        = 32'h9E37_79B9;
  localparam bit [7:0]  IDLE_RESET        = 8'd108;
  localparam bit [31:0] REQ_TIMEOUT_RESET = 32'h0014_0080;

  // counter index is the address less 0x10
  localparam int COUNTERS = 16;

  typedef enum int {
    CLASS_FIRST, CLASS_MIDDLE, CLASS_LAST, CLASS_ONLY, CLASS_RESPONSE, CLASS_OTHER
  } op_class_e;

  function automatic op_class_e opcode_class(bit [7:0] opcode);
    case (opcode)
      8'h00, 8'h06:                                   return CLASS_FIRST;
      8'h01, 8'h07:                                   return CLASS_MIDDLE;
      8'h02, 8'h03, 8'h08, 8'h09, 8'h16:              return CLASS_LAST;
      8'h04, 8'h05, 8'h0A, 8'h0B, 8'h0C, 8'h13,
      8'h14, 8'h17:                                   return CLASS_ONLY;
      8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11, 8'h12:       return CLASS_RESPONSE;
      default:                                        return CLASS_OTHER;
    endcase
  endfunction

  function automatic bit is_request(op_class_e c);
    return c == CLASS_FIRST || c == CLASS_MIDDLE || c == CLASS_LAST || c == CLASS_ONLY;
  endfunction

  // HASH

  function automatic bit [31:0] rotl(bit [31:0] value, int n);
    return (value << n) | (value >> (32 - n));
  endfunction

  function automatic bit [7:0] bucket_of(bit [23:0] qp, bit [31:0] src, bit [31:0] dst, bit [31:0] seed);
    bit [31:0] x;
    bit [31:0] y;
    x = src ^ rotl(dst, 13) ^ rotl({8'h00, qp}, 23) ^ seed;
    y = x ^ (~rotl(x, 1) & rotl(x, 2));
    return y[7:0] ^ y[15:8] ^ y[23:16] ^ y[31:24];
  endfunction

  // Timestamps compare as a 48-bit signed difference
  function automatic bit ts_before(bit [47:0] a, bit [47:0] b);
    bit [47:0] diff;
    diff = a - b;
    return diff[47];
  endfunction

  // RANDOM NUMBERS

  // Own generator, so that a run gives the same traffic in every simulator and start state
  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed = 64'h1234_5678_9ABC_DEF1);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % n);
    endfunction

    function int range(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // CONNECTION TABLE

  typedef enum int { WAY_FREE, WAY_PENDING, WAY_INSTALLED } way_state_e;

  typedef struct {
    way_state_e  state;
    bit [23:0]   qp;
    bit [31:0]   src;
    bit [31:0]   dst;
    bit [23:0]   peer;          // pending: QPN of the requester
    int          id;
    bit          endpoint;
    int          age;
    bit          age_unsure;    // a refused REQ may have aged it
    longint      req_cycle;
  } way_t;

  typedef struct {
    bit refused;
    bit kept;
    int id;
  } install_result_t;

  class stitch_model;
    bit [31:0]   seed;
    bit [7:0]    idle_timeout;
    bit [7:0]    req_timeout;
    bit [4:0]    req_shift;
    bit [31:0]   install_ip0;
    bit [23:0]   install_qp0;
    bit [31:0]   install_ip1;
    bit [23:0]   install_qp1;
    way_t        ways[256][4];
    half_t       halves[512][2];
    int          ids_used;
    int unsigned counter[COUNTERS];
    install_result_t last_command;
    longint      time_error;    // bound on the bench's estimate of a table access time, in core cycles
    bit          verbose;
    string       ambiguity;     // set when the bench cannot decide the outcome

    function new();
      time_error = 1200;
      verbose = 0;
      reset();
    endfunction

    function void reset();
      seed = SEED_RESET;
      idle_timeout = IDLE_RESET;
      req_timeout = REQ_TIMEOUT_RESET[7:0];
      req_shift = REQ_TIMEOUT_RESET[20:16];
      install_ip0 = 0;
      install_qp0 = 0;
      install_ip1 = 0;
      install_qp1 = 0;
      foreach (ways[b, w])
        ways[b][w].state = WAY_FREE;
      foreach (halves[i, e])
        halves[i][e] = '0;
      ids_used = 0;
      foreach (counter[i])
        counter[i] = 0;
      last_command = '{refused: 0, kept: 0, id: 0};
      ambiguity = "";
    endfunction

    function void flush();
      foreach (ways[b, w])
        ways[b][w].state = WAY_FREE;
      ids_used = 0;
    endfunction

    function void count(bit [5:0] address);
      if (verbose && address >= REG_MISSES)
        $display("model: counter %h", address);
      counter[address - REG_DESC_A]++;
    endfunction

    // REGISTERS

    function void write_register(bit [5:0] address, bit [31:0] data);
      case (address)
        REG_HASH_SEED:    seed = data;
        REG_IDLE_TIMEOUT: idle_timeout = data[7:0];
        REG_REQ_TIMEOUT: begin
          req_timeout = data[7:0];
          req_shift = data[20:16];
        end
        REG_INSTALL_IP0:  install_ip0 = data;
        REG_INSTALL_QP0:  install_qp0 = data[23:0];
        REG_INSTALL_IP1:  install_ip1 = data;
        REG_INSTALL_QP1:  install_qp1 = data[23:0];
        default: ;
      endcase
    endfunction

    // Expected read value and the mask of bits that the specification defines
    function void read_register(bit [5:0] address, output bit [31:0] value, output bit [31:0] mask);
      mask = 32'hFFFF_FFFF;
      value = 0;
      case (address)
        REG_ID:           value = ID_VALUE;
        REG_HASH_SEED:    value = seed;
        REG_IDLE_TIMEOUT: begin
          value = {24'd0, idle_timeout};
          mask = 32'h0000_00FF;
        end
        REG_REQ_TIMEOUT: begin
          value = {11'd0, req_shift, 8'd0, req_timeout};
          mask = 32'h001F_00FF;
        end
        REG_COMMAND:      value = 0;
        REG_STATUS: begin
          value = {ids_used[9:0], 1'b0, last_command.id[8:0], 9'd0, last_command.kept, last_command.refused, 1'b0};
          mask = last_command.refused ? 32'hFFC0_0006 : 32'hFFDF_F006;
        end
        REG_INSTALL_IP0:  value = install_ip0;
        REG_INSTALL_QP0: begin
          value = {8'd0, install_qp0};
          mask = 32'h00FF_FFFF;
        end
        REG_INSTALL_IP1:  value = install_ip1;
        REG_INSTALL_QP1: begin
          value = {8'd0, install_qp1};
          mask = 32'h00FF_FFFF;
        end
        default: begin
          if (address >= REG_DESC_A && address <= REG_BEHIND)
            value = counter[address - REG_DESC_A];
        end
      endcase
    endfunction

    // PENDING ENTRIES

    function bit expired(int bucket, int way, longint now);
      longint tick_cycles;
      longint limit_lo;
      longint limit_hi;
      longint age_cycles;
      tick_cycles = longint'(1) << req_shift;
      age_cycles = now - ways[bucket][way].req_cycle;
      limit_lo = longint'(req_timeout - 1) * tick_cycles - time_error;
      limit_hi = longint'(req_timeout + 1) * tick_cycles + time_error;
      if (age_cycles >= 256 * tick_cycles) begin
        ambiguity = $sformatf("pending entry in bucket %0d is %0d cycles old, past the tick wrap", bucket, age_cycles);
        return 1;
      end
      if (age_cycles <= limit_lo)
        return 0;
      if (age_cycles >= limit_hi)
        return 1;
      ambiguity = $sformatf("pending entry in bucket %0d is %0d cycles old, too close to its timeout", bucket, age_cycles);
      return 0;
    endfunction

    // The walk has passed every bucket since walked_from: a pending entry that had surely expired by
    // then, judged with the present timeout, is cleared
    function void walk_passed(longint walked_from);
      foreach (ways[b, w])
        if (ways[b][w].state == WAY_PENDING &&
            walked_from - ways[b][w].req_cycle >= longint'(req_timeout + 1) * (longint'(1) << req_shift) + time_error)
          ways[b][w].state = WAY_FREE;
    endfunction

    function bit live_pending(int bucket, int way, bit [31:0] src, bit [31:0] dst, longint now);
      if (ways[bucket][way].state != WAY_PENDING)
        return 0;
      if (ways[bucket][way].src != src || ways[bucket][way].dst != dst)
        return 0;
      return !expired(bucket, way, now);
    endfunction

    function bit way_free(int bucket, int way, longint now);
      if (ways[bucket][way].state == WAY_FREE)
        return 1;
      if (ways[bucket][way].state == WAY_PENDING)
        return expired(bucket, way, now);
      return 0;
    endfunction

    function int lowest_free(int bucket, int skip, longint now);
      for (int w = 0; w < 4; w++)
        if (w != skip && way_free(bucket, w, now))
          return w;
      return -1;
    endfunction

    function int find_installed(bit [23:0] qp, bit [31:0] src, bit [31:0] dst);
      int bucket;
      int found;
      bucket = bucket_of(qp, src, dst, seed);
      found = -1;
      for (int w = 0; w < 4; w++) begin
        if (ways[bucket][w].state == WAY_INSTALLED && ways[bucket][w].qp == qp &&
            ways[bucket][w].src == src && ways[bucket][w].dst == dst) begin
          if (found >= 0)
            ambiguity = $sformatf("key installed twice in bucket %0d", bucket);
          found = w;
        end
      end
      return found;
    endfunction

    // INSTALL

    function install_result_t install(bit [31:0] x, bit [23:0] qx, bit [31:0] y, bit [23:0] qy, longint now);
      install_result_t result;
      int b1;
      int b2;
      int w1;
      int w2;
      bit new1;
      bit new2;
      result = '{refused: 0, kept: 0, id: 0};
      b1 = bucket_of(qy, x, y, seed);
      b2 = bucket_of(qx, y, x, seed);
      w1 = find_installed(qy, x, y);
      w2 = find_installed(qx, y, x);

      // same connection already installed
      if (w1 >= 0 && w2 >= 0 && ways[b1][w1].id == ways[b2][w2].id &&
          ways[b1][w1].endpoint == 0 && ways[b2][w2].endpoint == 1) begin
        result.kept = 1;
        result.id = ways[b1][w1].id;
        halves[result.id][0] = '0;
        halves[result.id][1] = '0;
        return result;
      end

      if (ids_used >= 512) begin
        result.refused = 1;
        return result;
      end
      new1 = w1 < 0;
      new2 = w2 < 0;
      if (new1)
        w1 = lowest_free(b1, -1, now);
      if (new2)
        w2 = lowest_free(b2, (b1 == b2) ? w1 : -1, now);
      if (w1 < 0 || w2 < 0) begin
        result.refused = 1;
        return result;
      end

      result.id = ids_used;
      ids_used++;
      ways[b1][w1] = '{state: WAY_INSTALLED, qp: qy, src: x, dst: y, peer: qx, id: result.id,
                       endpoint: 0, age: 0, age_unsure: 0, req_cycle: now};
      ways[b2][w2] = '{state: WAY_INSTALLED, qp: qx, src: y, dst: x, peer: qy, id: result.id,
                       endpoint: 1, age: 0, age_unsure: 0, req_cycle: now};
      halves[result.id][0] = '0;
      halves[result.id][1] = '0;
      return result;
    endfunction

    function install_result_t command_install(longint now);
      install_result_t result;
      result = install(install_ip0, install_qp0, install_ip1, install_qp1, now);
      last_command = result;
      if (result.refused)
        count(REG_REFUSED);
      else
        count(REG_INSTALLS);
      return result;
    endfunction

    // CM MESSAGES

    function void cm_request(desc_t d, longint now);
      int bucket;
      int way;
      bucket = bucket_of(24'd1, d.src, d.dst, seed);
      for (int w = 0; w < 4; w++) begin
        if (live_pending(bucket, w, d.src, d.dst, now) && ways[bucket][w].peer == d.psn) begin
          count(REG_CM_RETRY);
          return;
        end
      end
      way = lowest_free(bucket, -1, now);
      if (way < 0) begin
        for (int w = 0; w < 4; w++)
          if (live_pending(bucket, w, d.src, d.dst, now))
            ways[bucket][w].age_unsure = 1;
        count(REG_REFUSED);
        return;
      end
      for (int w = 0; w < 4; w++) begin
        if (live_pending(bucket, w, d.src, d.dst, now) && ways[bucket][w].age < 3)
          ways[bucket][w].age++;
      end
      ways[bucket][way] = '{state: WAY_PENDING, qp: 24'd1, src: d.src, dst: d.dst, peer: d.psn, id: 0,
                            endpoint: 0, age: 0, age_unsure: 0, req_cycle: now};
      count(REG_CM_REQ);
    endfunction

    function void cm_reply(desc_t d, longint now);
      int bucket;
      int oldest;
      int ties;
      bit unsure;
      install_result_t result;
      // the REP runs from Y to X and looks for the pending REQ of X to Y
      bucket = bucket_of(24'd1, d.dst, d.src, seed);
      oldest = -1;
      ties = 0;
      unsure = 0;
      for (int w = 0; w < 4; w++) begin
        if (live_pending(bucket, w, d.dst, d.src, now)) begin
          unsure |= ways[bucket][w].age_unsure;
          if (oldest < 0 || ways[bucket][w].age > ways[bucket][oldest].age) begin
            oldest = w;
            ties = 0;
          end else if (ways[bucket][w].age == ways[bucket][oldest].age) begin
            ties++;
          end
        end
      end
      if (oldest < 0) begin
        count(REG_REP_UNMATCHED);
        return;
      end
      if (ties > 0 || (unsure && ways[bucket][oldest].age >= 2))
        ambiguity = $sformatf("REP finds pending entries of equal age in bucket %0d", bucket);
      result = install(d.dst, ways[bucket][oldest].peer, d.src, d.psn, now);
      if (result.refused) begin
        count(REG_REFUSED);
        return;
      end
      ways[bucket][oldest].state = WAY_FREE;
      count(REG_INSTALLS);
    endfunction

    // DESCRIPTORS

    // Whether the descriptor gives a record under the present table
    function bit hits(desc_t d);
      if (d.qp == 24'd1)
        return 0;
      return find_installed(d.qp, d.src, d.dst) >= 0;
    endfunction

    function void process(desc_t d, bit lane, longint now, output bit has_record, output flow_record_t record);
      int bucket;
      int way;
      int id;
      bit endpoint;
      op_class_e cls;
      half_t own;
      half_t other;
      bit [1:0] status;
      bit latency_valid;
      bit [19:0] latency;
      bit [23:0] delta;

      has_record = 0;
      record = '0;
      count(lane ? REG_DESC_B : REG_DESC_A);

      if (verbose && d.qp == 24'd1)
        $display("model: cycle %0d lane %0d CM %s", now, lane, describe(d));
      if (d.qp == 24'd1) begin
        if (d.opcode == CM_REQ_ATTR)
          cm_request(d, now);
        else if (d.opcode == CM_REP_ATTR)
          cm_reply(d, now);
        else
          count(REG_CM_OTHER);
        return;
      end

      way = find_installed(d.qp, d.src, d.dst);
      if (way < 0) begin
        count(REG_MISSES);
        return;
      end
      bucket = bucket_of(d.qp, d.src, d.dst, seed);
      id = ways[bucket][way].id;
      endpoint = ways[bucket][way].endpoint;
      cls = opcode_class(d.opcode);
      status = ST_IN_ORDER;
      latency_valid = 0;
      latency = 0;

      if (is_request(cls)) begin
        own = halves[id][endpoint];
        if (own.state == TRACK_NONE) begin
          own.expected = d.psn + 24'd1;
          status = ST_FIRST;
          if (cls == CLASS_FIRST || cls == CLASS_ONLY) begin
            own.state = (cls == CLASS_FIRST) ? TRACK_OPEN : TRACK_WHOLE;
            own.tracked_psn = d.psn[9:0];
            own.tracked_ts = d.ts[19:0];
          end else begin
            own.state = TRACK_IDLE;
          end
        end else begin
          delta = d.psn - own.expected;
          if (delta == 0)
            status = ST_IN_ORDER;
          else if (delta[23] == 0)
            status = ST_GAP;
          else
            status = ST_BEHIND;
          if (status != ST_BEHIND) begin
            if (status == ST_GAP && own.gap != 8'hFF)
              own.gap++;
            own.expected = d.psn + 24'd1;
            if (own.state == TRACK_IDLE || (own.state == TRACK_OPEN && (cls == CLASS_FIRST || cls == CLASS_ONLY))) begin
              if (cls == CLASS_FIRST || cls == CLASS_ONLY) begin
                own.state = (cls == CLASS_FIRST) ? TRACK_OPEN : TRACK_WHOLE;
                own.tracked_psn = d.psn[9:0];
                own.tracked_ts = d.ts[19:0];
              end
            end else if (own.state == TRACK_OPEN) begin
              own.tracked_psn = d.psn[9:0];
              if (cls == CLASS_LAST)
                own.state = TRACK_WHOLE;
            end
          end
        end
        halves[id][endpoint] = own;
      end else if (cls == CLASS_RESPONSE) begin
        other = halves[id][!endpoint];
        if (other.state == TRACK_WHOLE && 10'(d.psn[9:0] - other.tracked_psn) < 10'd512) begin
          latency_valid = 1;
          latency = d.ts[19:0] - other.tracked_ts;
          other.state = TRACK_IDLE;
        end
        halves[id][!endpoint] = other;
      end

      has_record = 1;
      record.id = id[8:0];
      record.endpoint = endpoint;
      record.lane = lane;
      record.status = status;
      record.psn = d.psn;
      record.gap = halves[id][endpoint].gap;
      record.latency_valid = latency_valid;
      record.latency = latency;
      record.opcode = d.opcode;
      record.zero = 0;
      record.sequence_bit = 0;
      record.ts = d.ts;
    endfunction
  endclass

  // BENCH ITEMS

  typedef struct {
    desc_t   desc;
    bit      stamp;          // take the timestamp from the time of the first beat
    longint  stamp_offset;   // added to that timestamp, in nanoseconds
    int      idle_before;    // idle beats ahead of the first beat
    int      idle_between;   // idle beats between the two beats
    bit      first_only;     // first beat alone
    bit      second_only;    // second beat alone
    bit      idle_only;      // idle beats only
    int      tag;
  } lane_item_t;

  typedef struct {
    desc_t   desc;
    bit      lane;
    int      tag;
    longint  first_cycle;    // core cycle count when the first beat was sampled
    longint  sent_cycle;     // the same for the second beat
    realtime first_time;
    realtime sent_time;
  } sent_desc_t;

  typedef struct {
    bit [7:0] bytes[6];
    longint   cycle;         // ring cycle of the first byte
    longint   core_cycle;    // core cycle count at the ring edge that launched the first byte
  } ring_frame_t;

  function automatic string describe(desc_t d);
    return $sformatf("ts=%h src=%h dst=%h qp=%h psn=%h op=%h", d.ts, d.src, d.dst, d.qp, d.psn, d.opcode);
  endfunction

  function automatic string describe_record(flow_record_t r);
    return $sformatf("id=%0d ep=%0d lane=%0d status=%0d psn=%h gap=%0d lat=%0d/%0d op=%h zero=%h seq=%b ts=%h",
                     r.id, r.endpoint, r.lane, r.status, r.psn, r.gap, r.latency_valid, r.latency,
                     r.opcode, r.zero, r.sequence_bit, r.ts);
  endfunction

  // LANE TRAFFIC

  // Items for one lane driver and the descriptors it has sent
  class lane_queue;
    lane_item_t items[$];
    sent_desc_t sent[$];
    int         last_stamped_tag;    // tag of the last item whose first beat was driven
    bit [47:0]  last_stamped_ts;
    bit [47:0]  ts_base;
    longint     ts_step;             // timestamps are rounded down to a multiple of this, in nanoseconds

    function new();
      last_stamped_tag = 0;
      last_stamped_ts = 0;
      ts_base = 0;
      ts_step = 1;
    endfunction

    function void push(lane_item_t it);
      items.push_back(it);
    endfunction
  endclass

  typedef struct {
    bit [31:0] x;
    bit [31:0] y;
    bit [23:0] qx;
    bit [23:0] qy;
    bit        x_lane;               // lane that carries X's packets
    bit [23:0] next_psn[2];
  } conn_t;

  typedef struct {
    int    after_tag;
    desc_t desc;
  } answer_t;

  // Connections and the descriptors sent on them
  class traffic_source;
    rng        chooser;
    lane_queue lanes[2];
    conn_t     conns[$];
    int        next_tag;
    longint    lane_offset[2];       // added to every timestamp of the lane, in nanoseconds
    answer_t   answers[2][$];        // answers waiting for their request to be sent
    int        idle_percent;
    int        gap_percent;
    int        behind_percent;
    int        rate_tenths[2];       // lane rate in tenths of the full rate, paced by idle beats
    int        idle_owed[2];         // idle beats owed, in units of 1 / rate_tenths of a beat

    function new(rng r, lane_queue a, lane_queue b);
      chooser = r;
      lanes[0] = a;
      lanes[1] = b;
      next_tag = 1;
      lane_offset = '{0, 0};
      idle_percent = 0;
      gap_percent = 3;
      behind_percent = 2;
      rate_tenths = '{10, 10};
      idle_owed = '{0, 0};
    endfunction

    function bit [31:0] host();
      return chooser.next() | 32'h0000_0100;
    endfunction

    function bit [23:0] new_qpn();
      return 24'(chooser.range(2, 24'hFFFFFF));
    endfunction

    function int new_conn(bit x_lane);
      conn_t c;
      c.x = host();
      c.y = host();
      c.qx = new_qpn();
      c.qy = new_qpn();
      c.x_lane = x_lane;
      c.next_psn[0] = 24'(chooser.next());
      c.next_psn[1] = 24'(chooser.next());
      conns.push_back(c);
      return conns.size() - 1;
    endfunction

    // New addresses and QPNs so that endpoint 0's key falls into bucket b0 and endpoint 1's into b1,
    // with the pending entry of its REQ in neither
    function void place_keys(int ci, bit [7:0] b0, bit [7:0] b1, bit [31:0] seed);
      bit [7:0] pending;
      do begin
        conns[ci].x = host();
        conns[ci].y = host();
        pending = bucket_of(24'd1, conns[ci].x, conns[ci].y, seed);
      end while (pending == b0 || pending == b1);
      do
        conns[ci].qy = new_qpn();
      while (bucket_of(conns[ci].qy, conns[ci].x, conns[ci].y, seed) != b0);
      do
        conns[ci].qx = new_qpn();
      while (bucket_of(conns[ci].qx, conns[ci].y, conns[ci].x, seed) != b1);
    endfunction

    // New addresses so that the pending entry of the connection's REQ falls into bucket b
    function void place_pending(int ci, bit [7:0] b, bit [31:0] seed);
      do begin
        conns[ci].x = host();
        conns[ci].y = host();
      end while (bucket_of(24'd1, conns[ci].x, conns[ci].y, seed) != b);
    endfunction

    // Connection sharing the address pair of another one
    function int new_conn_on_pair(int like);
      conn_t c;
      c = conns[like];
      c.qx = new_qpn();
      c.qy = new_qpn();
      conns.push_back(c);
      return conns.size() - 1;
    endfunction

    function bit lane_of(int ci, bit endpoint);
      return conns[ci].x_lane ^ endpoint;
    endfunction

    function bit endpoint_on(int ci, bit lane);
      return conns[ci].x_lane != lane;
    endfunction

    function desc_t data_desc(int ci, bit endpoint, bit [7:0] opcode, bit [23:0] psn);
      desc_t d;
      d = '0;
      d.src = endpoint ? conns[ci].y : conns[ci].x;
      d.dst = endpoint ? conns[ci].x : conns[ci].y;
      d.qp = endpoint ? conns[ci].qx : conns[ci].qy;
      d.psn = psn;
      d.opcode = opcode;
      d.length = 16'(chooser.next());
      d.reserved = 8'(chooser.next());
      return d;
    endfunction

    function desc_t cm_desc(bit [31:0] src, bit [31:0] dst, bit [23:0] qpn, bit [7:0] attribute);
      desc_t d;
      d = '0;
      d.src = src;
      d.dst = dst;
      d.qp = 24'd1;
      d.psn = qpn;
      d.opcode = attribute;
      d.length = 16'd256;
      d.reserved = 8'(chooser.next());
      return d;
    endfunction

    function lane_item_t make_item(desc_t d, bit lane);
      lane_item_t it;
      it.desc = d;
      it.stamp = 1;
      it.stamp_offset = lane_offset[lane];
      it.idle_before = 0;
      it.idle_between = 0;
      it.first_only = 0;
      it.second_only = 0;
      it.idle_only = 0;
      it.tag = next_tag++;
      return it;
    endfunction

    // Idle beats in front of the next descriptor that hold the lane to its rate on average
    function int pace(bit lane);
      int beats;
      if (rate_tenths[lane] >= 10)
        return 0;
      idle_owed[lane] += 2 * (10 - rate_tenths[lane]);
      beats = idle_owed[lane] / rate_tenths[lane];
      idle_owed[lane] -= beats * rate_tenths[lane];
      return beats;
    endfunction

    function int send(bit lane, desc_t d, int idle_before, int idle_between);
      lane_item_t it;
      it = make_item(d, lane);
      it.idle_before = idle_before + pace(lane);
      it.idle_between = idle_between;
      lanes[lane].push(it);
      return it.tag;
    endfunction

    function int send_ts(bit lane, desc_t d, bit [47:0] ts);
      lane_item_t it;
      it = make_item(d, lane);
      it.stamp = 0;
      it.desc.ts = ts;
      lanes[lane].push(it);
      return it.tag;
    endfunction

    function void send_idle(bit lane, int beats);
      lane_item_t it;
      it = make_item('0, lane);
      it.idle_only = 1;
      it.idle_before = beats > 0 ? beats - 1 : 0;
      lanes[lane].push(it);
    endfunction

    // A request of one endpoint with the next PSN, or psn_step further on
    function int send_request(int ci, bit endpoint, bit [7:0] opcode, int psn_step);
      bit [23:0] psn;
      psn = conns[ci].next_psn[endpoint] + 24'(psn_step);
      conns[ci].next_psn[endpoint] = psn + 24'd1;
      return send(lane_of(ci, endpoint), data_desc(ci, endpoint, opcode, psn), 0, 0);
    endfunction

    // An ACK from one endpoint for the other endpoint's last request
    function int send_ack(int ci, bit endpoint);
      return send(lane_of(ci, endpoint), data_desc(ci, endpoint, OP_ACK, conns[ci].next_psn[!endpoint] - 24'd1), 0, 0);
    endfunction

    function int send_req(int ci, bit [23:0] qx);
      return send(conns[ci].x_lane, cm_desc(conns[ci].x, conns[ci].y, qx, CM_REQ_ATTR), 0, 0);
    endfunction

    function int send_rep(int ci, bit [23:0] qy);
      return send(!conns[ci].x_lane, cm_desc(conns[ci].y, conns[ci].x, qy, CM_REP_ATTR), 0, 0);
    endfunction

    // A message from this lane's endpoint of a connection, with the answers for the other lane
    function void message(bit lane, int ci);
      bit        endpoint;
      int        packets;
      bit [23:0] psn;
      int        tag;
      int        kind;
      endpoint = endpoint_on(ci, lane);
      psn = conns[ci].next_psn[endpoint];
      if (chooser.chance(gap_percent))
        psn += 24'(chooser.range(1, 3));
      kind = chooser.below(100);
      if (kind < 5) begin
        // RDMA READ and its responses
        tag = send(lane, data_desc(ci, endpoint, OP_READ_REQUEST, psn), 0, 0);
        conns[ci].next_psn[endpoint] = psn + 24'd1;
        answers[!lane].push_back('{after_tag: tag, desc: data_desc(ci, !endpoint, OP_READ_RESP_FIRST, psn)});
        answers[!lane].push_back('{after_tag: tag, desc: data_desc(ci, !endpoint, OP_READ_RESP_MIDDLE, psn + 24'd1)});
        answers[!lane].push_back('{after_tag: tag, desc: data_desc(ci, !endpoint, OP_READ_RESP_LAST, psn + 24'd2)});
        return;
      end
      if (kind < 6) begin
        void'(send(lane, data_desc(ci, endpoint, OP_CNP, 24'(chooser.next())), 0, 0));
        return;
      end
      if (kind < 6 + behind_percent) begin
        void'(send(lane, data_desc(ci, endpoint, OP_WRITE_ONLY, psn - 24'(chooser.range(1, 4))), 0, 0));
        return;
      end
      packets = chooser.chance(50) ? 1 : chooser.range(2, 6);
      for (int k = 0; k < packets; k++) begin
        bit [7:0] opcode;
        if (packets == 1)
          opcode = chooser.chance(50) ? OP_WRITE_ONLY : OP_SEND_ONLY;
        else if (k == 0)
          opcode = OP_WRITE_FIRST;
        else if (k == packets - 1)
          opcode = OP_WRITE_LAST;
        else
          opcode = OP_WRITE_MIDDLE;
        tag = send(lane, data_desc(ci, endpoint, opcode, psn + 24'(k)), 0, 0);
      end
      conns[ci].next_psn[endpoint] = psn + 24'(packets);
      if (chooser.chance(60))
        answers[!lane].push_back('{after_tag: tag, desc: data_desc(ci, !endpoint, OP_ACK, psn + 24'(packets - 1))});
    endfunction

    // One step of full-rate traffic: a due answer, some idle beats or a new message
    function void step(bit lane, int conn_first, int conn_last);
      if (answers[lane].size() > 0 && lanes[!lane].last_stamped_tag >= answers[lane][0].after_tag) begin
        answer_t a;
        a = answers[lane].pop_front();
        void'(send(lane, a.desc, 0, 0));
      end else if (idle_percent > 0 && chooser.chance(idle_percent)) begin
        send_idle(lane, chooser.range(1, 4));
      end else begin
        message(lane, chooser.range(conn_first, conn_last));
      end
    endfunction
  endclass

  // CHECKER

  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_RESET = 1;
  localparam int CAUSE_OVERFLOW = 2;

  typedef struct {
    sent_desc_t s;
    bit         may_drop;
    int         cause;
    bit         free_order;     // may leave the merge before or after its neighbors
  } entry_t;

  typedef struct {
    bit [1:0] lanes;
    realtime  from_time;
    realtime  until_time;
    int       cause;
  } drop_window_t;

  typedef struct {
    int           tag;
    flow_record_t record;
    desc_t        desc;
  } kept_record_t;

  // Taken counts as the counters show them from a core cycle on
  typedef struct {
    longint cycle;
    longint records;
    longint gaps;
    longint behind;
  } count_step_t;

  // Puts sent descriptors in merge order, runs them through the model and compares the records
  class stitch_checker;
    stitch_model  model;
    entry_t       order[$];              // sent descriptors, in merge order, not yet resolved
    drop_window_t windows[$];
    realtime      flush_started_by[$];   // flushes written but not yet placed in merge order
    int           slack_up[COUNTERS];
    int           slack_down[COUNTERS];
    longint       records_taken;         // since the last core reset
    longint       records_total;
    longint       first_records;         // first records after a core reset, compared with their bit 48
    longint       gaps_taken;            // records taken with status GAP, since the last core reset
    longint       behind_taken;          // the same with status BEHIND
    longint       gaps_total;
    longint       behind_total;
    count_step_t  count_steps[$];
    longint       last_record_cycle;
    longint       last_sent_cycle;
    int           unexpected_records;
    int           missing_records;
    int           dropped_tags[2][$];
    int           drops_seen[2];
    int           survivors[2][$];       // tags resolved with or without a record
    longint       pins_of[int];          // per tag: cycle at which its record reached the pins
    longint       sent_of[int];
    longint       drop_first_of[int];    // per dropped tag: core cycle of its first beat
    bit           keep_records;
    kept_record_t kept[$];
    int           errors;
    longint       now_cycle;
    entry_t       last_resolved;         // the latest descriptor placed in merge order
    bit           have_last;
    bit           free_order_tags[int];  // tags whose place in merge order the interface leaves open
    int           free_order_from;       // and the tags of this range
    int           free_order_to;
    bit           match_psn;             // records match by PSN and opcode too, not by timestamp alone

    // latency bound from the ports
    bit           latency_tracking;
    longint       lane_to_merge;         // lane input to merge output, lower bound
    longint       merge_bound_last;
    longint       last_ready_low;
    longint       latency_worst;
    longint       latency_counted;
    longint       latency_histogram[16];

    function new(stitch_model m);
      model = m;
      records_taken = 0;
      records_total = 0;
      first_records = 0;
      gaps_taken = 0;
      behind_taken = 0;
      gaps_total = 0;
      behind_total = 0;
      count_steps.push_back('{cycle: 0, records: 0, gaps: 0, behind: 0});
      last_record_cycle = 0;
      last_sent_cycle = 0;
      unexpected_records = 0;
      missing_records = 0;
      drops_seen = '{0, 0};
      keep_records = 0;
      errors = 0;
      now_cycle = 0;
      have_last = 0;
      free_order_from = 1;
      free_order_to = 0;
      match_psn = 0;
      latency_tracking = 0;
      lane_to_merge = 0;
      merge_bound_last = 0;
      last_ready_low = 0;
      latency_worst = -1;
      latency_counted = 0;
      foreach (latency_histogram[i])
        latency_histogram[i] = 0;
      clear_slack();
    endfunction

    function void error(string message);
      errors++;
      if (errors <= 20)
        $display("ERROR %0.3f ns cycle %0d: %s", $realtime, now_cycle, message);
    endfunction

    function void clear_slack();
      foreach (slack_up[i]) begin
        slack_up[i] = 0;
        slack_down[i] = 0;
      end
    endfunction

    function bit merge_before(entry_t a, entry_t b);
      if (a.s.desc.ts != b.s.desc.ts)
        return ts_before(a.s.desc.ts, b.s.desc.ts);
      return a.s.lane < b.s.lane;
    endfunction

    function entry_t apply_windows(entry_t e);
      foreach (windows[i]) begin
        if (windows[i].lanes[e.s.lane] && e.s.sent_time >= windows[i].from_time &&
            e.s.first_time <= windows[i].until_time) begin
          e.may_drop = 1;
          if (e.cause != CAUSE_RESET)
            e.cause = windows[i].cause;
        end
      end
      return e;
    endfunction

    function void admit(sent_desc_t s);
      entry_t e;
      int at;
      e.s = s;
      e.may_drop = 0;
      e.cause = CAUSE_NONE;
      e.free_order = free_order_tags.exists(s.tag) || (s.tag >= free_order_from && s.tag <= free_order_to);
      e = apply_windows(e);
      at = order.size();
      while (at > 0 && merge_before(e, order[at-1]))
        at--;
      order.insert(at, e);
      if (s.sent_cycle > last_sent_cycle)
        last_sent_cycle = s.sent_cycle;
    endfunction

    function int add_window(bit [1:0] lanes, realtime from_time, int cause);
      drop_window_t w;
      w.lanes = lanes;
      w.from_time = from_time;
      w.until_time = 1.0e15;
      w.cause = cause;
      windows.push_back(w);
      foreach (order[i])
        order[i] = apply_windows(order[i]);
      return windows.size() - 1;
    endfunction

    // Core reset: every descriptor in the core is lost and the table restarts empty
    function void core_reset(realtime t_assert, realtime margin);
      longint recent;
      recent = 0;
      foreach (order[i])
        if (order[i].s.sent_time > t_assert - margin)
          recent++;
      order.delete();
      windows.delete();
      flush_started_by.delete();
      model.reset();
      clear_slack();
      records_taken = 0;
      gaps_taken = 0;
      behind_taken = 0;
      count_steps.delete();
      count_steps.push_back('{cycle: now_cycle, records: 0, gaps: 0, behind: 0});
      have_last = 0;
      // descriptors that had just reached a lane may still be counted after the reset
      slack_up[0] += recent;
      slack_up[1] += recent;
      slack_up[REG_MISSES - REG_DESC_A] += recent;
    endfunction

    function void check_ambiguity(string where);
      if (model.ambiguity != "") begin
        error($sformatf("bench cannot decide the outcome at %s: %s", where, model.ambiguity));
        model.ambiguity = "";
      end
    endfunction

    function void apply_flush();
      model.flush();
      void'(flush_started_by.pop_front());
    endfunction

    function longint other_lane_arrival(bit lane);
      foreach (order[i])
        if (order[i].s.lane != lane)
          return order[i].s.sent_cycle;
      return -1;
    endfunction

    // Lower bound of the cycle at which the entry can have left the merge
    function void merge_bound(entry_t e, bit has_record, longint pins_cycle, bit taken_at_once);
      longint bound;
      longint other;
      longint latency;
      bound = e.s.sent_cycle + lane_to_merge;
      other = other_lane_arrival(e.s.lane);
      if (other >= 0 && other + lane_to_merge > bound)
        bound = other + lane_to_merge;
      if (merge_bound_last + 1 > bound)
        bound = merge_bound_last + 1;
      merge_bound_last = bound;
      if (has_record && other >= 0 && taken_at_once && last_ready_low < bound - 20) begin
        latency = pins_cycle - bound;
        latency_counted++;
        if (latency > latency_worst)
          latency_worst = latency;
        latency_histogram[(latency < 0) ? 0 : ((latency > 15) ? 15 : latency)]++;
      end
    endfunction

    // Resolves the oldest entry: matched says whether its record has been taken now
    function void resolve_front(bit matched, flow_record_t seen, longint pins_cycle, bit taken_at_once);
      entry_t       e;
      bit           has_record;
      flow_record_t expected;
      bit           hit;
      int           drop_index;
      string        lane_name;
      e = order.pop_front();
      drop_index = (e.s.lane ? REG_DROP_B : REG_DROP_A) - REG_DESC_A;
      lane_name = e.s.lane ? "B" : "A";

      while (flush_started_by.size() > 0 && e.s.sent_time > flush_started_by[0])
        apply_flush();
      hit = model.hits(e.s.desc);
      check_ambiguity(describe(e.s.desc));

      // a descriptor sent after a later one had already been placed left the merge out of order
      if (have_last && merge_before(e, last_resolved) && !(e.may_drop && !matched && hit) && !e.free_order)
        error($sformatf("lane %s descriptor %s left the merge after lane %s descriptor %s",
                        lane_name, describe(e.s.desc), last_resolved.s.lane ? "B" : "A", describe(last_resolved.s.desc)));

      if (!matched) begin
        if (hit && e.may_drop) begin
          if (e.cause == CAUSE_OVERFLOW) begin
            model.counter[drop_index]++;
            dropped_tags[e.s.lane].push_back(e.s.tag);
            drop_first_of[e.s.tag] = e.s.first_cycle;
          end
          drops_seen[e.s.lane]++;
          return;
        end
        survivors[e.s.lane].push_back(e.s.tag);
        if (!e.free_order) begin
          last_resolved = e;
          have_last = 1;
        end
        while (hit && flush_started_by.size() > 0) begin
          apply_flush();
          hit = model.hits(e.s.desc);
        end
        if (hit) begin
          missing_records++;
          error($sformatf("no record for lane %s descriptor %s (sent at cycle %0d); a later one came first",
                          lane_name, describe(e.s.desc), e.s.sent_cycle));
          model.process(e.s.desc, e.s.lane, e.s.sent_cycle, has_record, expected);
          return;
        end
        if (e.may_drop && e.s.desc.qp == 24'd1)
          error($sformatf("bench: CM message %s sent where it may be lost", describe(e.s.desc)));
        if (e.may_drop) begin
          // a miss that may have been lost may or may not have been counted
          if (e.cause == CAUSE_OVERFLOW)
            slack_up[drop_index]++;
          slack_down[e.s.lane] ++;
          slack_down[REG_MISSES - REG_DESC_A]++;
        end
        model.process(e.s.desc, e.s.lane, e.s.sent_cycle, has_record, expected);
        check_ambiguity(describe(e.s.desc));
        if (latency_tracking)
          merge_bound(e, 0, 0, 0);
        return;
      end

      survivors[e.s.lane].push_back(e.s.tag);
      if (!e.free_order) begin
        last_resolved = e;
        have_last = 1;
      end
      if (!hit) begin
        error($sformatf("record %s for lane %s descriptor %s, which hits no connection in the model",
                        describe_record(seen), lane_name, describe(e.s.desc)));
        model.process(e.s.desc, e.s.lane, e.s.sent_cycle, has_record, expected);
        return;
      end
      model.process(e.s.desc, e.s.lane, e.s.sent_cycle, has_record, expected);
      check_ambiguity(describe(e.s.desc));
      pins_of[e.s.tag] = pins_cycle;
      sent_of[e.s.tag] = e.s.sent_cycle;
      if (keep_records)
        kept.push_back('{tag: e.s.tag, record: seen, desc: e.s.desc});
      // bit 48 of the record being taken: records taken before it since the core reset, modulo 2
      expected.sequence_bit = !records_taken[0];
      if (records_taken == 1)
        first_records++;
      if (seen !== expected)
        error($sformatf("record mismatch for lane %s descriptor %s%s\n      seen     %s\n      expected %s",
                        lane_name, describe(e.s.desc),
                        (seen.sequence_bit !== expected.sequence_bit) ?
                          $sformatf(", bit 48 is %b in record %0d after the core reset", seen.sequence_bit, records_taken) : "",
                        describe_record(seen), describe_record(expected)));
      if (latency_tracking)
        merge_bound(e, 1, pins_cycle, taken_at_once);
    endfunction

    function void on_record(flow_record_t seen, longint cycle, longint pins_cycle, bit taken_at_once);
      int     match;
      entry_t held[$];
      records_taken++;
      records_total++;
      if (seen.status == ST_GAP) begin
        gaps_taken++;
        gaps_total++;
      end
      if (seen.status == ST_BEHIND) begin
        behind_taken++;
        behind_total++;
      end
      // A record taken at edge n shows in the counters from the bench's cycle n + 2 on, one edge for
      // the event flag and one for the counter
      count_steps.push_back('{cycle: cycle + 2, records: records_taken, gaps: gaps_taken, behind: behind_taken});
      if (count_steps.size() > 4096)
        void'(count_steps.pop_front());
      last_record_cycle = cycle;
      match = -1;
      foreach (order[i]) begin
        if (order[i].s.lane == seen.lane && order[i].s.desc.ts == seen.ts &&
            (!match_psn || (order[i].s.desc.psn == seen.psn && order[i].s.desc.opcode == seen.opcode))) begin
          match = i;
          break;
        end
      end
      if (model.verbose)
        $display("record at cycle %0d matches entry %0d of %0d: %s", cycle, match, order.size(), describe_record(seen));
      if (match < 0) begin
        unexpected_records++;
        error($sformatf("record %s matches no descriptor that is waiting", describe_record(seen)));
        return;
      end
      // an entry of free order ahead of the match waits for its own record
      repeat (match) begin
        if (order[0].free_order)
          held.push_back(order.pop_front());
        else
          resolve_front(0, '0, 0, 0);
      end
      resolve_front(1, seen, pins_cycle, taken_at_once);
      while (held.size() > 0)
        order.push_front(held.pop_back());
    endfunction

    function void finalize();
      while (order.size() > 0)
        resolve_front(0, '0, 0, 0);
      while (flush_started_by.size() > 0)
        apply_flush();
    endfunction

    // Compares a register value with the model; returns a message or an empty string
    function string check_register(bit [5:0] address, bit [31:0] value, string what);
      bit [31:0] expected;
      bit [31:0] mask;
      longint    lo;
      longint    hi;
      int        index;
      model.read_register(address, expected, mask);
      if (address >= REG_DESC_A && address <= REG_BEHIND) begin
        index = address - REG_DESC_A;
        if (address == REG_RECORDS)
          expected = 32'(records_taken);
        if (address == REG_GAPS)
          expected = 32'(gaps_taken);
        if (address == REG_BEHIND)
          expected = 32'(behind_taken);
        lo = longint'(expected) - slack_down[index];
        hi = longint'(expected) + slack_up[index];
        if (longint'(value) < lo || longint'(value) > hi)
          return $sformatf("register %h %s reads %0d, expected %0d to %0d", address, what, value, lo, hi);
        return "";
      end
      if ((value & mask) !== (expected & mask))
        return $sformatf("register %h %s reads %h, expected %h under mask %h", address, what, value, expected, mask);
      return "";
    endfunction

    function longint step_count(count_step_t step, bit [5:0] address);
      case (address)
        REG_RECORDS: return step.records;
        REG_GAPS:    return step.gaps;
        default:     return step.behind;
      endcase
    endfunction

    // Checks a read of RECORDS, GAPS or BEHIND made while records are taken. The value must be the
    // count shown in some core cycle from the hand-over to the launch of the answer. Sets moved when
    // the count changed in that span.
    function string check_in_flight(bit [5:0] address, bit [31:0] value, longint from_cycle, longint to_cycle,
                                    string what, output bit moved);
      longint first;
      longint last;
      int     start;
      bit     found;
      moved = 0;
      start = -1;
      foreach (count_steps[i])
        if (count_steps[i].cycle <= from_cycle)
          start = i;
      if (start < 0)
        return $sformatf("bench: no taken count is kept for core cycle %0d", from_cycle);
      first = step_count(count_steps[start], address);
      last = first;
      found = 32'(first) == value;
      for (int i = start + 1; i < count_steps.size() && count_steps[i].cycle <= to_cycle; i++) begin
        last = step_count(count_steps[i], address);
        if (32'(last) == value)
          found = 1;
      end
      moved = last != first;
      if (!found)
        return $sformatf("register %h %s reads %0d (%h), but the count from core cycle %0d to %0d ran from %0d to %0d",
                         address, what, value, value, from_cycle, to_cycle, first, last);
      return "";
    endfunction

    // Compares a kept record with fields that a run states; a negative value is not compared
    function string expect_record(int tag, bit [1:0] status, int latency_valid, longint latency, int gap);
      foreach (kept[i]) begin
        if (kept[i].tag == tag) begin
          if (kept[i].record.status != status)
            return $sformatf("status %0d, expected %0d", kept[i].record.status, status);
          if (latency_valid >= 0 && kept[i].record.latency_valid != 1'(latency_valid))
            return $sformatf("latency valid %0d, expected %0d", kept[i].record.latency_valid, latency_valid);
          if (latency >= 0 && kept[i].record.latency != 20'(latency))
            return $sformatf("latency %0d, expected %0d", kept[i].record.latency, latency);
          if (gap >= 0 && kept[i].record.gap != 8'(gap))
            return $sformatf("gap count %0d, expected %0d", kept[i].record.gap, gap);
          return "";
        end
      end
      return "no record";
    endfunction

    // ID of the kept record of a tag, or -1
    function int kept_id(int tag);
      foreach (kept[i])
        if (kept[i].tag == tag)
          return kept[i].record.id;
      return -1;
    endfunction

    function int backlog(bit lane, longint older_than);
      int count;
      count = 0;
      foreach (order[i])
        if (order[i].s.lane == lane && order[i].s.sent_cycle < older_than)
          count++;
      return count;
    endfunction
  endclass

endpackage
