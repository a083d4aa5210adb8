// Four-way connection key table with CM handling, installs and flush.
module key_table
  import fs_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // merge output register
  input  logic          m_valid,
  input  logic [191:24] m_desc,        // descriptor without length and arrival
  input  logic          m_lane,
  output logic          merge_hold,
  output logic          cm_done,

  // configuration
  input  logic [31:0]   hash_seed,
  input  logic [7:0]    req_timeout,
  input  logic [4:0]    req_shift,
  input  logic [30:0]   cycle_count,

  // commands, each request held until the edge that ends its pulse
  input  logic          flush_request,
  output logic          flush_started,
  input  logic          install_request,
  input  logic [31:0]   install_ip0,
  input  logic [23:0]   install_qp0,
  input  logic [31:0]   install_ip1,
  input  logic [23:0]   install_qp1,
  output logic          install_started,  // install finished, status updated

  // status
  output logic          walk_pending,
  output logic          install_refused,
  output logic          install_kept,
  output logic [8:0]    install_id,
  output logic [9:0]    id_count,

  // counter events
  output logic          ev_miss,
  output logic          ev_cm_req,
  output logic          ev_cm_retry,
  output logic          ev_install,
  output logic          ev_refused,
  output logic          ev_rep_unmatched,
  output logic          ev_cm_other,

  // K2 result to the connection update, registered there as stage C1
  output logic          hit_valid,
  output logic [8:0]    hit_id,
  output logic          hit_endpoint,
  output logic          hit_lane,
  output logic [23:0]   hit_psn,
  output logic [7:0]    hit_opcode,
  output logic [47:0]   hit_timestamp,
  output logic          init_valid,
  output logic [8:0]    init_id,
  input  logic          c_empty
);

  localparam logic [2:0] KIND_DATA     = 3'd0;
  localparam logic [2:0] KIND_REQ      = 3'd1;
  localparam logic [2:0] KIND_REP      = 3'd2;
  localparam logic [2:0] KIND_CM_OTHER = 3'd3;
  localparam logic [2:0] KIND_SEARCH   = 3'd4;   // install search of one key

  typedef enum logic [3:0] {
    INSTALL_IDLE,
    INSTALL_SEARCH1,
    INSTALL_SEARCH2,
    INSTALL_WAIT,
    INSTALL_DECIDE,
    INSTALL_CLEAR,
    INSTALL_WRITE1,
    INSTALL_WRITE2,
    INSTALL_DRAIN,
    INSTALL_FINISH
  } install_state_t;

  function automatic logic [3:0] lowest(input logic [3:0] request);
    logic [3:0] grant;
    grant = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (request[w]) begin
        grant = '0;
        grant[w] = 1'b1;
      end
    end
    return grant;
  endfunction

  // TIME TICK
  logic [8:0]  tick;
  logic [30:0] tick_mask;

  assign tick_mask = (31'd1 << req_shift) - 31'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= '0;
    end else if ((cycle_count & tick_mask) == tick_mask) begin
      tick <= tick + 9'd1;
    end
  end

  // TABLE STATE
  logic           epoch;
  logic           reset_walk;          // blocking clear after core reset
  logic [7:0]     walk_bucket;
  logic           walk_reading;        // read data of the walk bucket at the way outputs
  logic           walk_held;           // walk bucket read and registered, write not yet done
  install_state_t install_state;
  logic           install_idle;
  logic           pipe_empty;

  assign install_idle = (install_state == INSTALL_IDLE);

  // STAGE M: KIND AND LOOKUP KEY
  logic [47:0] m_timestamp;
  logic [31:0] m_src;
  logic [31:0] m_dst;
  logic [23:0] m_qp;
  logic [23:0] m_psn;
  logic [7:0]  m_opcode;
  logic [2:0]  m_kind;
  key_t        m_key;

  assign m_timestamp = m_desc[191:144];
  assign m_src = m_desc[143:112];
  assign m_dst = m_desc[111:80];
  assign m_qp = m_desc[79:56];
  assign m_psn = m_desc[55:32];
  assign m_opcode = m_desc[31:24];

  always_comb begin
    if (fs_is_cm_req(m_qp, m_opcode)) begin
      m_kind = KIND_REQ;
    end else if (fs_is_cm_rep(m_qp, m_opcode)) begin
      m_kind = KIND_REP;
    end else if (fs_is_cm(m_qp)) begin
      m_kind = KIND_CM_OTHER;
    end else begin
      m_kind = KIND_DATA;
    end
  end

  // A REP looks for the pending entry of its reversed address pair.
  always_comb begin
    m_key.qp = m_qp;
    if (m_kind == KIND_REP) begin
      m_key.src = m_dst;
      m_key.dst = m_src;
    end else begin
      m_key.src = m_src;
      m_key.dst = m_dst;
    end
  end

  // install searches enter while the merge output is empty
  logic search_inject;
  logic search_second;
  key_t search_key;
  key_t lookup_key;

  assign lookup_key = search_inject ? search_key : m_key;

  // STAGE H1
  logic        h1_valid;
  logic [2:0]  h1_kind;
  logic        h1_second;
  key_t        h1_key;
  logic [47:0] h1_timestamp;
  logic [23:0] h1_psn;
  logic [7:0]  h1_opcode;
  logic        h1_lane;
  logic [7:0]  h1_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
    end else begin
      h1_valid <= m_valid || search_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (m_valid || search_inject) begin
      h1_kind <= search_inject ? KIND_SEARCH : m_kind;
      h1_second <= search_second;
      h1_key <= lookup_key;
      h1_timestamp <= m_timestamp;
      h1_psn <= m_psn;
      h1_opcode <= m_opcode;
      h1_lane <= m_lane;
    end
  end

  flow_hash u_hash (
    .clk    (clk),
    .qp     (lookup_key.qp),
    .src    (lookup_key.src),
    .dst    (lookup_key.dst),
    .seed   (hash_seed),
    .bucket (h1_bucket)
  );

  // STAGE H2
  logic        h2_valid;
  logic [2:0]  h2_kind;
  logic        h2_second;
  key_t        h2_key;
  logic [47:0] h2_timestamp;
  logic [23:0] h2_psn;
  logic [7:0]  h2_opcode;
  logic        h2_lane;
  logic [7:0]  h2_bucket;
  logic        h2_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2_valid <= 1'b0;
    end else begin
      h2_valid <= h1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (h1_valid) begin
      h2_kind <= h1_kind;
      h2_second <= h1_second;
      h2_key <= h1_key;
      h2_timestamp <= h1_timestamp;
      h2_psn <= h1_psn;
      h2_opcode <= h1_opcode;
      h2_lane <= h1_lane;
      h2_bucket <= h1_bucket;
    end
  end

  assign h2_read = h2_valid && (h2_kind != KIND_CM_OTHER);

  // STAGE K1
  logic        k1_valid;
  logic [2:0]  k1_kind;
  logic        k1_second;
  key_t        k1_key;
  logic [47:0] k1_timestamp;
  logic [23:0] k1_psn;
  logic [7:0]  k1_opcode;
  logic        k1_lane;
  logic [7:0]  k1_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k1_valid <= 1'b0;
    end else begin
      k1_valid <= h2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (h2_valid) begin
      k1_kind <= h2_kind;
      k1_second <= h2_second;
      k1_key <= h2_key;
      k1_timestamp <= h2_timestamp;
      k1_psn <= h2_psn;
      k1_opcode <= h2_opcode;
      k1_lane <= h2_lane;
      k1_bucket <= h2_bucket;
    end
  end

  // WAY COMPARE
  entry_t [3:0] way_entry;
  logic   [3:0] way_installed;
  logic   [3:0] way_pending;
  logic   [3:0] way_key_equal;
  logic   [3:0][8:0] way_waited;       // ticks since the REQ of a pending entry
  logic   [3:0] way_current;
  logic   [3:0] way_expired;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_waited[w] = tick - way_entry[w].id;
      way_current[w] = (way_entry[w].epoch == epoch);
      way_expired[w] = (way_waited[w] >= {1'b0, req_timeout});
      way_key_equal[w] = (way_entry[w].key == k1_key);
      way_installed[w] = (way_entry[w].state == STATE_INSTALLED) && way_current[w];
      way_pending[w] = (way_entry[w].state == STATE_PENDING) && way_current[w] && !way_expired[w];
    end
  end

  // STAGE K2
  logic        k2_valid;
  logic [2:0]  k2_kind;
  logic        k2_second;
  key_t        k2_key;
  logic [47:0] k2_timestamp;
  logic [23:0] k2_psn;
  logic [7:0]  k2_opcode;
  logic        k2_lane;
  logic [7:0]  k2_bucket;
  logic [3:0]  k2_hit;
  logic [3:0]  k2_pending;
  logic [3:0]  k2_retry;
  logic [3:0]  k2_free;
  logic [3:0][8:0]  k2_way_id;          // REQ tick of a pending entry
  logic [3:0]       k2_way_endpoint;
  logic [3:0][23:0] k2_way_peer;
  logic [3:0][1:0]  k2_way_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k2_valid <= 1'b0;
    end else begin
      k2_valid <= k1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (k1_valid) begin
      k2_kind <= k1_kind;
      k2_second <= k1_second;
      k2_key <= k1_key;
      k2_timestamp <= k1_timestamp;
      k2_psn <= k1_psn;
      k2_opcode <= k1_opcode;
      k2_lane <= k1_lane;
      k2_bucket <= k1_bucket;
      for (int w = 0; w < WAYS; w++) begin
        k2_hit[w] <= way_installed[w] && way_key_equal[w];
        k2_pending[w] <= way_pending[w] && way_key_equal[w];
        k2_retry[w] <= way_pending[w] && way_key_equal[w] && (way_entry[w].peer == k1_psn);
        k2_free[w] <= !way_installed[w] && !way_pending[w];
        k2_way_id[w] <= way_entry[w].id;
        k2_way_endpoint[w] <= way_entry[w].endpoint;
        k2_way_peer[w] <= way_entry[w].peer;
        k2_way_age[w] <= way_entry[w].age;
      end
    end
  end

  // K2 DECISIONS
  logic        k2_data;
  logic        k2_req;
  logic        k2_rep;
  logic        k2_search;
  logic        hit_any;
  logic [8:0]  hit_way_id;
  logic        hit_way_endpoint;
  logic        retry_any;
  logic        free_any;
  logic [3:0]  req_way;
  logic        req_write;
  logic        pending_any;
  logic [3:0]  oldest;
  logic [23:0] oldest_peer;

  assign k2_data = k2_valid && (k2_kind == KIND_DATA);
  assign k2_req = k2_valid && (k2_kind == KIND_REQ);
  assign k2_rep = k2_valid && (k2_kind == KIND_REP);
  assign k2_search = k2_valid && (k2_kind == KIND_SEARCH);

  always_comb begin
    hit_way_id = '0;
    hit_way_endpoint = 1'b0;
    oldest_peer = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_way_id = hit_way_id | ({9{k2_hit[w]}} & k2_way_id[w]);
      hit_way_endpoint = hit_way_endpoint | (k2_hit[w] && k2_way_endpoint[w]);
      oldest_peer = oldest_peer | ({24{oldest[w]}} & k2_way_peer[w]);
    end
  end

  assign hit_any = |k2_hit;
  assign retry_any = |k2_retry;
  assign free_any = |k2_free;
  assign pending_any = |k2_pending;
  assign req_way = lowest(k2_free);
  assign req_write = k2_req && !retry_any && free_any;

  // oldest pending entry, lowest way on equal age
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      oldest[w] = k2_pending[w];
      for (int v = 0; v < WAYS; v++) begin
        if (k2_pending[v] && ((k2_way_age[v] > k2_way_age[w]) || ((k2_way_age[v] == k2_way_age[w]) && (v < w)))) begin
          oldest[w] = 1'b0;
        end
      end
    end
  end

  // new pending entry and the aged copies of the other pending entries of the key
  entry_t       req_entry;
  entry_t [3:0] aged_entry;

  always_comb begin
    req_entry.key = k2_key;
    req_entry.peer = k2_psn;
    req_entry.state = STATE_PENDING;
    req_entry.id = tick;
    req_entry.endpoint = 1'b0;
    req_entry.epoch = epoch;
    req_entry.age = 2'd0;
    req_entry.spare = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      aged_entry[w] = req_entry;
      aged_entry[w].peer = k2_way_peer[w];
      aged_entry[w].id = k2_way_id[w];
      aged_entry[w].age = (k2_way_age[w] == 2'd3) ? 2'd3 : k2_way_age[w] + 2'd1;
    end
  end

  // OUTPUTS TO THE CONNECTION UPDATE
  // The connection update searches its stages and write buffer with the K2 ID before its C1 register.
  assign hit_valid = k2_data && hit_any;
  assign hit_id = hit_way_id;
  assign hit_endpoint = hit_way_endpoint;
  assign hit_lane = k2_lane;
  assign hit_psn = k2_psn;
  assign hit_opcode = k2_opcode;
  assign hit_timestamp = k2_timestamp;

  // INSTALL SEQUENCE
  logic        install_from_rep;
  logic [31:0] address_x;
  logic [31:0] address_y;
  logic [23:0] qpn_x;
  logic [23:0] qpn_y;
  logic [7:0]  pending_bucket;
  logic [3:0]  pending_way;
  logic        ring_start;
  logic        rep_start;

  logic        found1;
  logic [3:0]  way1_hit;
  logic [8:0]  id1;
  logic        endpoint1;
  logic [3:0]  free1;
  logic [7:0]  bucket1;
  logic        found2;
  logic [3:0]  way2_hit;
  logic [8:0]  id2;
  logic        endpoint2;
  logic [3:0]  free2;
  logic [7:0]  bucket2;

  logic        decision_refuse;
  logic        decision_keep;
  logic [3:0]  target1;
  logic [3:0]  target2;
  logic [8:0]  connection_id;

  key_t        key1;
  key_t        key2;

  assign key1 = '{qp: qpn_y, src: address_x, dst: address_y};
  assign key2 = '{qp: qpn_x, src: address_y, dst: address_x};

  assign rep_start = k2_rep && pending_any;
  assign ring_start = install_request && !flush_request && merge_hold && pipe_empty && install_idle && !reset_walk;

  assign search_inject = (install_state == INSTALL_SEARCH1) || (install_state == INSTALL_SEARCH2);
  assign search_second = (install_state == INSTALL_SEARCH2);
  assign search_key = search_second ? key2 : key1;

  always_ff @(posedge clk) begin
    if (rep_start) begin
      install_from_rep <= 1'b1;
      address_x <= k2_key.src;
      address_y <= k2_key.dst;
      qpn_x <= oldest_peer;
      qpn_y <= k2_psn;
      pending_bucket <= k2_bucket;
      pending_way <= oldest;
    end else if (ring_start) begin
      install_from_rep <= 1'b0;
      address_x <= install_ip0;
      address_y <= install_ip1;
      qpn_x <= install_qp0;
      qpn_y <= install_qp1;
    end
  end

  // search results
  always_ff @(posedge clk) begin
    if (k2_search && !k2_second) begin
      found1 <= hit_any;
      way1_hit <= k2_hit;
      id1 <= hit_way_id;
      endpoint1 <= hit_way_endpoint;
      free1 <= k2_free;
      bucket1 <= k2_bucket;
    end
    if (k2_search && k2_second) begin
      found2 <= hit_any;
      way2_hit <= k2_hit;
      id2 <= hit_way_id;
      endpoint2 <= hit_way_endpoint;
      free2 <= k2_free;
      bucket2 <= k2_bucket;
    end
  end

  // decision
  logic [3:0] choice1;
  logic [3:0] free2_left;
  logic [3:0] choice2;
  logic       keep;
  logic       refuse;

  assign keep = found1 && found2 && !endpoint1 && endpoint2 && (id1 == id2);
  assign choice1 = found1 ? way1_hit : lowest(free1);
  assign free2_left = (bucket1 == bucket2) ? (free2 & ~choice1) : free2;
  assign choice2 = found2 ? way2_hit : lowest(free2_left);

  // Identical keys (X = Y and qx = qy) would take two ways of one bucket, so that install is refused.
  assign refuse = !keep && (id_count[9] || (choice1 == 4'd0) || (choice2 == 4'd0) || (key1 == key2));

  always_ff @(posedge clk) begin
    if (install_state == INSTALL_DECIDE) begin
      decision_refuse <= refuse;
      decision_keep <= keep;
      target1 <= choice1;
      target2 <= choice2;
      connection_id <= keep ? id1 : id_count[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_state <= INSTALL_IDLE;
    end else begin
      case (install_state)
        INSTALL_IDLE: begin
          if (rep_start || ring_start) begin
            install_state <= INSTALL_SEARCH1;
          end
        end
        INSTALL_SEARCH1: begin
          install_state <= INSTALL_SEARCH2;
        end
        INSTALL_SEARCH2: begin
          install_state <= INSTALL_WAIT;
        end
        INSTALL_WAIT: begin
          if (k2_search && k2_second) begin
            install_state <= INSTALL_DECIDE;
          end
        end
        INSTALL_DECIDE: begin
          if (refuse) begin
            install_state <= INSTALL_FINISH;
          end else if (install_from_rep) begin
            install_state <= INSTALL_CLEAR;
          end else if (keep) begin
            install_state <= INSTALL_DRAIN;
          end else begin
            install_state <= INSTALL_WRITE1;
          end
        end
        INSTALL_CLEAR: begin
          install_state <= decision_keep ? INSTALL_DRAIN : INSTALL_WRITE1;
        end
        INSTALL_WRITE1: begin
          install_state <= INSTALL_WRITE2;
        end
        INSTALL_WRITE2: begin
          install_state <= INSTALL_DRAIN;
        end
        INSTALL_DRAIN: begin
          if (c_empty) begin
            install_state <= INSTALL_FINISH;
          end
        end
        INSTALL_FINISH: begin
          install_state <= INSTALL_IDLE;
        end
        default: begin
          install_state <= INSTALL_IDLE;
        end
      endcase
    end
  end

  // fresh record, written while the connection update stages are empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_valid <= 1'b0;
    end else begin
      init_valid <= (install_state == INSTALL_DRAIN) && c_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (install_state == INSTALL_DRAIN) begin
      init_id <= connection_id;
    end
  end

  // install writes
  logic        install_write;
  logic [3:0]  install_way;
  logic [7:0]  install_bucket;
  entry_t      install_entry;

  always_comb begin
    install_write = 1'b0;
    install_way = '0;
    install_bucket = pending_bucket;
    install_entry = '0;
    case (install_state)
      INSTALL_CLEAR: begin
        install_write = 1'b1;
        install_way = pending_way;
      end
      INSTALL_WRITE1: begin
        install_write = 1'b1;
        install_way = target1;
        install_bucket = bucket1;
        install_entry.key = key1;
        install_entry.peer = qpn_x;
        install_entry.state = STATE_INSTALLED;
        install_entry.id = connection_id;
        install_entry.endpoint = 1'b0;
        install_entry.epoch = epoch;
      end
      INSTALL_WRITE2: begin
        install_write = 1'b1;
        install_way = target2;
        install_bucket = bucket2;
        install_entry.key = key2;
        install_entry.peer = qpn_y;
        install_entry.state = STATE_INSTALLED;
        install_entry.id = connection_id;
        install_entry.endpoint = 1'b1;
        install_entry.epoch = epoch;
      end
      default: begin
      end
    endcase
  end

  // FLUSH
  logic flush_ready;
  logic flip;

  assign pipe_empty = !m_valid && !h1_valid && !h2_valid && !k1_valid && !k2_valid;
  assign flush_ready = flush_request && !walk_pending && !reset_walk;
  assign flip = flush_ready && merge_hold && pipe_empty && install_idle;

  // The request must fall at the edge that ends the started pulse.
  assign flush_started = flip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      merge_hold <= 1'b1;
    end else begin
      merge_hold <= reset_walk || flush_ready || install_request;
      if (flip) begin
        epoch <= !epoch;
      end
    end
  end

  // WALK
  // A walk read registers, per way, whether it is stale (unused or of the old epoch) or pending in this
  // epoch, and its REQ tick, so no way output reaches a way input. The write follows in any later free
  // port cycle and judges expiry then, as a lookup would. Another write to the bucket in between makes
  // the copy stale, and the walk reads the bucket again. A bucket with nothing to clear needs no write,
  // and the next bucket can be read in the same cycle.
  logic [3:0]      way_stale;
  logic [3:0]      way_live_pending;
  logic [3:0]      walk_stale;
  logic [3:0]      walk_live;
  logic [3:0][8:0] walk_req_tick;
  logic [3:0][8:0] walk_waited;
  logic [3:0]      walk_mask;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_stale[w] = (way_entry[w].state == STATE_UNUSED) || ((way_entry[w].state != STATE_FREE) && !way_current[w]);
      way_live_pending[w] = (way_entry[w].state == STATE_PENDING) && way_current[w];
    end
  end

  always_ff @(posedge clk) begin
    if (walk_reading) begin
      walk_stale <= way_stale;
      walk_live <= way_live_pending;
      for (int w = 0; w < WAYS; w++) begin
        walk_req_tick[w] <= way_entry[w].id;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      walk_waited[w] = tick - walk_req_tick[w];
      walk_mask[w] = walk_stale[w] || (walk_live[w] && (walk_waited[w] >= {1'b0, req_timeout}));
    end
  end

  logic port_busy;
  logic walk_enable;
  logic walk_read;
  logic walk_write;
  logic walk_conflict;
  logic walk_clean;
  logic walk_advance;
  logic [7:0] walk_read_bucket;

  assign port_busy = req_write || h2_read || install_write;
  assign walk_enable = !reset_walk && install_idle;
  assign walk_clean = (walk_mask == 4'd0);
  assign walk_read = walk_enable && !port_busy && !walk_reading && (!walk_held || walk_clean);
  assign walk_read_bucket = walk_held ? walk_bucket + 8'd1 : walk_bucket;
  assign walk_write = walk_enable && !port_busy && walk_held && !walk_clean;
  assign walk_conflict = (req_write && (k2_bucket == walk_bucket)) || (install_write && (install_bucket == walk_bucket));
  assign walk_advance = walk_write || (walk_held && walk_clean);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_walk <= 1'b1;
      walk_bucket <= '0;
      walk_reading <= 1'b0;
      walk_held <= 1'b0;
      walk_pending <= 1'b0;
    end else if (reset_walk) begin
      walk_bucket <= walk_bucket + 8'd1;
      if (walk_bucket == 8'hFF) begin
        reset_walk <= 1'b0;
      end
    end else if (flip) begin
      walk_bucket <= '0;
      walk_reading <= 1'b0;
      walk_held <= 1'b0;
      walk_pending <= 1'b1;
    end else begin
      walk_reading <= walk_read;
      if (walk_reading) begin
        walk_held <= !walk_conflict;
      end else if (walk_advance || walk_conflict) begin
        walk_held <= 1'b0;
      end
      if (walk_advance) begin
        walk_bucket <= walk_bucket + 8'd1;
        if (walk_bucket == 8'hFF) begin
          walk_pending <= 1'b0;
        end
      end
    end
  end

  // WAY PORTS
  logic [3:0]         way_ce;
  logic [3:0]         way_we;
  logic [3:0][7:0]    way_addr;
  entry_t [3:0]       way_wdata;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_ce[w] = 1'b0;
      way_we[w] = 1'b0;
      way_addr[w] = walk_bucket;
      way_wdata[w] = '0;
      if (reset_walk) begin
        way_ce[w] = 1'b1;
        way_we[w] = 1'b1;
      end else if (req_write) begin
        way_ce[w] = req_way[w] || k2_pending[w];
        way_we[w] = req_way[w] || k2_pending[w];
        way_addr[w] = k2_bucket;
        way_wdata[w] = req_way[w] ? req_entry : aged_entry[w];
      end else if (h2_read) begin
        way_ce[w] = 1'b1;
        way_addr[w] = h2_bucket;
      end else if (install_write) begin
        way_ce[w] = install_way[w];
        way_we[w] = install_way[w];
        way_addr[w] = install_bucket;
        way_wdata[w] = install_entry;
      end else if (walk_read) begin
        way_ce[w] = 1'b1;
        way_addr[w] = walk_read_bucket;
      end else if (walk_write) begin
        way_ce[w] = walk_mask[w];
        way_we[w] = walk_mask[w];
      end
    end
  end

  sram_256x128 u_way0 (
    .clk   (clk),
    .ce    (way_ce[0]),
    .we    (way_we[0]),
    .addr  (way_addr[0]),
    .wdata (way_wdata[0]),
    .rdata (way_entry[0])
  );

  sram_256x128 u_way1 (
    .clk   (clk),
    .ce    (way_ce[1]),
    .we    (way_we[1]),
    .addr  (way_addr[1]),
    .wdata (way_wdata[1]),
    .rdata (way_entry[1])
  );

  sram_256x128 u_way2 (
    .clk   (clk),
    .ce    (way_ce[2]),
    .we    (way_we[2]),
    .addr  (way_addr[2]),
    .wdata (way_wdata[2]),
    .rdata (way_entry[2])
  );

  sram_256x128 u_way3 (
    .clk   (clk),
    .ce    (way_ce[3]),
    .we    (way_we[3]),
    .addr  (way_addr[3]),
    .wdata (way_wdata[3]),
    .rdata (way_entry[3])
  );

  // EVENTS AND STATUS
  logic finish;

  assign finish = (install_state == INSTALL_FINISH);
  assign install_started = finish && !install_from_rep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_done <= 1'b0;
      ev_miss <= 1'b0;
      ev_cm_req <= 1'b0;
      ev_cm_retry <= 1'b0;
      ev_install <= 1'b0;
      ev_refused <= 1'b0;
      ev_rep_unmatched <= 1'b0;
      ev_cm_other <= 1'b0;
    end else begin
      cm_done <= k2_req || (k2_rep && !pending_any) || (finish && install_from_rep);
      ev_miss <= k2_data && !hit_any;
      ev_cm_req <= req_write;
      ev_cm_retry <= k2_req && retry_any;
      ev_install <= finish && !decision_refuse;
      ev_refused <= (k2_req && !retry_any && !free_any) || (finish && decision_refuse);
      ev_rep_unmatched <= k2_rep && !pending_any;
      ev_cm_other <= k2_valid && (k2_kind == KIND_CM_OTHER);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_refused <= 1'b0;
      install_kept <= 1'b0;
      install_id <= '0;
      id_count <= '0;
    end else begin
      if (finish && !install_from_rep) begin
        install_refused <= decision_refuse;
        install_kept <= !decision_refuse && decision_keep;
        if (!decision_refuse) begin
          install_id <= connection_id;
        end
      end
      if (flip) begin
        id_count <= '0;
      end else if (finish && !decision_refuse && !decision_keep) begin
        id_count <= id_count + 10'd1;
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) k2_valid |-> $countones(k2_hit) <= 1);
  assert property (@(posedge clk) disable iff (!rst_n) !(req_write && h2_read));
  assert property (@(posedge clk) disable iff (!rst_n) !(search_inject && m_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(install_write && (h2_read || req_write)));
  assert property (@(posedge clk) disable iff (!rst_n) !(rep_start && !install_idle));
  assert property (@(posedge clk) disable iff (!rst_n) id_count <= 10'd512);
  assert property (@(posedge clk) disable iff (!rst_n) !(walk_reading && walk_held));
  assert property (@(posedge clk) disable iff (!rst_n) !(walk_write && walk_conflict));

endmodule
