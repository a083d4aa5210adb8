// Common widths, field positions, register map and hash of the flow stitcher.
package fs_pkg;

  // DESCRIPTOR
  localparam int DESC_W          = 192;
  localparam int DESC_BEAT_W     = 96;
  localparam int DESC_TS_LSB     = 144;
  localparam int DESC_TS_W       = 48;
  localparam int DESC_SRC_LSB    = 112;
  localparam int DESC_SRC_W      = 32;
  localparam int DESC_DST_LSB    = 80;
  localparam int DESC_DST_W      = 32;
  localparam int DESC_QP_LSB     = 56;
  localparam int DESC_QP_W       = 24;
  localparam int DESC_PSN_LSB    = 32;
  localparam int DESC_PSN_W      = 24;
  localparam int DESC_OPCODE_LSB = 24;
  localparam int DESC_OPCODE_W   = 8;
  localparam int DESC_LENGTH_LSB = 8;
  localparam int DESC_LENGTH_W   = 16;
  localparam int DESC_ARRIVAL_LSB = 0;
  localparam int DESC_ARRIVAL_W  = 8;      // arrival time in steps of 8 core cycles

  typedef struct packed {
    logic [47:0] timestamp;
    logic [31:0] src;
    logic [31:0] dst;
    logic [23:0] qp;
    logic [23:0] psn;
    logic [7:0]  opcode;
    logic [15:0] length;
    logic [7:0]  arrival;
  } desc_t;

  // CM MESSAGES
  localparam logic [23:0] CM_QP      = 24'd1;
  localparam logic [7:0]  CM_REQ_ATTR = 8'h10;
  localparam logic [7:0]  CM_REP_ATTR = 8'h13;

  // KEY ENTRY
  localparam int KEY_W            = 88;     // destination QP, source, destination
  localparam int ENTRY_W          = 128;
  localparam int ENTRY_QP_LSB     = 104;
  localparam int ENTRY_SRC_LSB    = 72;
  localparam int ENTRY_DST_LSB    = 40;
  localparam int ENTRY_KEY_LSB    = 40;
  localparam int ENTRY_PEER_LSB   = 16;
  localparam int ENTRY_STATE_LSB  = 14;
  localparam int ENTRY_ID_LSB     = 5;      // connection ID, or the REQ tick of a pending entry
  localparam int ENTRY_ENDPOINT_BIT = 4;
  localparam int ENTRY_EPOCH_BIT  = 3;
  localparam int ENTRY_AGE_LSB    = 1;

  localparam logic [1:0] STATE_FREE      = 2'b00;
  localparam logic [1:0] STATE_PENDING   = 2'b01;
  localparam logic [1:0] STATE_INSTALLED = 2'b10;
  localparam logic [1:0] STATE_UNUSED    = 2'b11;   // read as free

  typedef struct packed {
    logic [23:0] qp;
    logic [31:0] src;
    logic [31:0] dst;
  } key_t;

  typedef struct packed {
    key_t        key;
    logic [23:0] peer;
    logic [1:0]  state;
    logic [8:0]  id;          // REQ tick while pending
    logic        endpoint;
    logic        epoch;
    logic [1:0]  age;
    logic        spare;
  } entry_t;

  // CONNECTIONS
  localparam int CONN_ID_W   = 9;
  localparam int CONN_COUNT  = 512;
  localparam int BUCKET_W    = 8;
  localparam int WAYS        = 4;
  localparam int TICK_W      = 9;

  // CONNECTION RECORD, ONE HALF PER ENDPOINT
  localparam int RECORD_W          = 128;
  localparam int HALF_W            = 64;
  localparam int HALF_EXPECTED_LSB = 40;
  localparam int HALF_TRACKER_LSB  = 38;
  localparam int HALF_TRACKED_PSN_LSB = 28;
  localparam int HALF_TRACKED_TS_LSB  = 8;
  localparam int HALF_GAP_LSB      = 0;
  localparam int TRACKED_PSN_W     = 10;
  localparam int TRACKED_TS_W      = 20;

  localparam logic [1:0] TRACK_NONE    = 2'b00;
  localparam logic [1:0] TRACK_OPEN    = 2'b01;   // last packet not seen yet
  localparam logic [1:0] TRACK_IDLE    = 2'b10;
  localparam logic [1:0] TRACK_WHOLE   = 2'b11;

  typedef struct packed {
    logic [23:0] expected;
    logic [1:0]  tracker;
    logic [9:0]  tracked_psn;
    logic [19:0] tracked_ts;
    logic [7:0]  gap;
  } half_t;

  // FLOW RECORD
  localparam int FLOW_ID_LSB       = 119;
  localparam int FLOW_ENDPOINT_BIT = 118;
  localparam int FLOW_LANE_BIT     = 117;
  localparam int FLOW_STATUS_LSB   = 115;
  localparam int FLOW_PSN_LSB      = 91;
  localparam int FLOW_GAP_LSB      = 83;
  localparam int FLOW_LAT_VALID_BIT = 82;
  localparam int FLOW_LATENCY_LSB  = 62;
  localparam int FLOW_OPCODE_LSB   = 54;
  localparam int FLOW_TS_LSB       = 0;

  localparam logic [1:0] STATUS_IN_ORDER = 2'd0;
  localparam logic [1:0] STATUS_GAP      = 2'd1;
  localparam logic [1:0] STATUS_BEHIND   = 2'd2;
  localparam logic [1:0] STATUS_FIRST    = 2'd3;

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
    logic [5:0]  zero;
    logic [47:0] timestamp;
  } flow_t;

  // OPCODE CLASSES
  typedef enum logic [2:0] {
    CLASS_FIRST    = 3'd0,
    CLASS_MIDDLE   = 3'd1,
    CLASS_LAST     = 3'd2,
    CLASS_ONLY     = 3'd3,
    CLASS_RESPONSE = 3'd4,
    CLASS_OTHER    = 3'd5
  } op_class_t;

  function automatic op_class_t fs_op_class(input logic [7:0] opcode);
    op_class_t result;
    case (opcode)
      8'h00, 8'h06:                                    result = CLASS_FIRST;
      8'h01, 8'h07:                                    result = CLASS_MIDDLE;
      8'h02, 8'h03, 8'h08, 8'h09, 8'h16:               result = CLASS_LAST;
      8'h04, 8'h05, 8'h0A, 8'h0B, 8'h0C, 8'h13, 8'h14,
      8'h17:                                           result = CLASS_ONLY;
      8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11, 8'h12:        result = CLASS_RESPONSE;
      default:                                         result = CLASS_OTHER;
    endcase
    return result;
  endfunction

  function automatic logic fs_is_request(input op_class_t op_class);
    return (op_class == CLASS_FIRST) || (op_class == CLASS_MIDDLE) || (op_class == CLASS_LAST) || (op_class == CLASS_ONLY);
  endfunction

  // CM messages that serialize the pipeline
  function automatic logic fs_is_cm(input logic [23:0] qp);
    return qp == CM_QP;
  endfunction

  function automatic logic fs_is_cm_req(input logic [23:0] qp, input logic [7:0] opcode);
    return (qp == CM_QP) && (opcode == CM_REQ_ATTR);
  endfunction

  function automatic logic fs_is_cm_rep(input logic [23:0] qp, input logic [7:0] opcode);
    return (qp == CM_QP) && (opcode == CM_REP_ATTR);
  endfunction

  function automatic logic fs_is_cm_serial(input logic [23:0] qp, input logic [7:0] opcode);
    return (qp == CM_QP) && ((opcode == CM_REQ_ATTR) || (opcode == CM_REP_ATTR));
  endfunction

  // HASH
  // round 1: x = src ^ rotl(dst, 13) ^ rotl({8'h00, qp}, 23) ^ seed
  function automatic logic [31:0] fs_hash_x(input logic [23:0] qp, input logic [31:0] src,
                                            input logic [31:0] dst, input logic [31:0] seed);
    logic [31:0] qp_word;
    qp_word = {8'h00, qp};
    return src ^ {dst[18:0], dst[31:19]} ^ {qp_word[8:0], qp_word[31:9]} ^ seed;
  endfunction

  // round 2: y = x ^ (~rotl(x, 1) & rotl(x, 2)), bucket = xor of the four bytes of y
  function automatic logic [7:0] fs_hash_bucket(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (~{x[30:0], x[31]} & {x[29:0], x[31:30]});
    return y[7:0] ^ y[15:8] ^ y[23:16] ^ y[31:24];
  endfunction

  // REGISTER ADDRESSES
  localparam int REG_ADDR_W = 6;
  localparam logic [5:0] REG_ID            = 6'h00;
  localparam logic [5:0] REG_HASH_SEED     = 6'h01;
  localparam logic [5:0] REG_IDLE_TIMEOUT  = 6'h02;
  localparam logic [5:0] REG_REQ_TIMEOUT   = 6'h03;
  localparam logic [5:0] REG_COMMAND       = 6'h04;
  localparam logic [5:0] REG_STATUS        = 6'h05;
  localparam logic [5:0] REG_INSTALL_IP0   = 6'h06;
  localparam logic [5:0] REG_INSTALL_QP0   = 6'h07;
  localparam logic [5:0] REG_INSTALL_IP1   = 6'h08;
  localparam logic [5:0] REG_INSTALL_QP1   = 6'h09;
  localparam logic [5:0] REG_DESC_A        = 6'h10;
  localparam logic [5:0] REG_DESC_B        = 6'h11;
  localparam logic [5:0] REG_DROP_A        = 6'h12;
  localparam logic [5:0] REG_DROP_B        = 6'h13;
  localparam logic [5:0] REG_SEQERR_A      = 6'h14;
  localparam logic [5:0] REG_SEQERR_B      = 6'h15;
  localparam logic [5:0] REG_RECORDS       = 6'h16;
  localparam logic [5:0] REG_MISSES        = 6'h17;
  localparam logic [5:0] REG_CM_REQ        = 6'h18;
  localparam logic [5:0] REG_CM_RETRY      = 6'h19;
  localparam logic [5:0] REG_INSTALLS      = 6'h1A;
  localparam logic [5:0] REG_REFUSED       = 6'h1B;
  localparam logic [5:0] REG_REP_UNMATCHED = 6'h1C;
  localparam logic [5:0] REG_CM_OTHER      = 6'h1D;
  localparam logic [5:0] REG_GAPS          = 6'h1E;
  localparam logic [5:0] REG_BEHIND        = 6'h1F;

  // register reset values
  localparam logic [31:0] RESET_ID           = 32'h4653_0003;
  localparam logic [31:0] RESET_HASH_SEED    = 32'h9E37_79B9;
  localparam logic [7:0]  RESET_IDLE_TIMEOUT = 8'd108;
  localparam logic [7:0]  RESET_REQ_TIMEOUT  = 8'h80;
  localparam logic [4:0]  RESET_REQ_SHIFT    = 5'd20;

  // COMMAND and STATUS bits
  localparam int COMMAND_FLUSH_BIT   = 0;
  localparam int COMMAND_INSTALL_BIT = 1;
  localparam int STATUS_WALK_BIT     = 0;
  localparam int STATUS_REFUSED_BIT  = 1;
  localparam int STATUS_KEPT_BIT     = 2;
  localparam int STATUS_ID_LSB       = 12;
  localparam int STATUS_COUNT_LSB    = 22;

  // PIPELINE SIZES
  localparam int QUEUE_DEPTH     = 16;   // record queue including the output register
  localparam int WB_DEPTH        = 16;   // connection write buffer
  localparam int ADMIT_STAGES    = 9;    // M to C4
  localparam int REORDER_DEPTH   = 256;

endpackage
