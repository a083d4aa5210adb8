// Connection record update with forwarding and a write-back buffer.
module conn_update
  import fs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // stage K2 of the key table
  input  logic         hit_valid,
  input  logic [8:0]   hit_id,
  input  logic         hit_endpoint,
  input  logic         hit_lane,
  input  logic [23:0]  hit_psn,
  input  logic [7:0]   hit_opcode,
  input  logic [47:0]  hit_timestamp,
  input  logic         init_valid,     // zero record, only while c_empty
  input  logic [8:0]   init_id,
  output logic         c_empty,
  output logic [4:0]   wb_count,

  // stage C4 record to the queue
  output logic         record_valid,
  output logic [127:0] record_data
);

  localparam int DEPTH = WB_DEPTH;

  localparam logic [1:0] SOURCE_BANK = 2'd0;
  localparam logic [1:0] SOURCE_COPY = 2'd1;   // C4 result or buffer entry seen at C1
  localparam logic [1:0] SOURCE_C4   = 2'd2;
  localparam logic [1:0] SOURCE_LOOP = 2'd3;   // previous C3 result

  // STAGE REGISTERS
  logic         c1_valid;
  logic [8:0]   c1_id;
  logic         c1_endpoint;
  logic         c1_lane;
  logic [23:0]  c1_psn;
  logic [7:0]   c1_opcode;
  logic [47:0]  c1_timestamp;
  logic         c1_match_c2;        // newer copies of the C1 connection, found at K2
  logic         c1_match_c3;
  logic         c1_match_c4;
  logic         c1_match_written;   // the entry that C4 wrote holds it
  logic [DEPTH-1:0] c1_wb_written;
  logic [DEPTH-1:0] c1_wb_hit;

  logic         c2_valid;
  logic [8:0]   c2_id;
  logic         c2_endpoint;
  logic         c2_lane;
  logic [23:0]  c2_psn;
  logic [7:0]   c2_opcode;
  logic [47:0]  c2_timestamp;
  logic [1:0]   c2_source;
  logic [127:0] c2_copy;

  logic         c3_valid;
  logic [8:0]   c3_id;
  logic         c3_endpoint;
  logic         c3_lane;
  logic [23:0]  c3_psn;
  logic [23:0]  c3_psn_next;
  logic [7:0]   c3_opcode;
  op_class_t    c3_class;
  logic [47:0]  c3_timestamp;
  logic         c3_loop;
  logic [127:0] c3_data;

  logic         c4_valid;
  logic [8:0]   c4_id;
  logic         c4_endpoint;
  logic         c4_lane;
  logic [23:0]  c4_psn;
  logic [7:0]   c4_opcode;
  logic [47:0]  c4_timestamp;
  logic [1:0]   c4_status;
  logic [7:0]   c4_gap;
  logic         c4_latency_valid;
  logic [19:0]  c4_latency;
  logic [127:0] c4_result;

  // WRITE BUFFER
  logic [DEPTH-1:0]          wb_valid;
  logic [DEPTH-1:0][8:0]     wb_id;
  logic [DEPTH-1:0][127:0]   wb_data;
  logic [DEPTH-1:0][DEPTH-1:0] wb_older;    // [i][j]: entry i was allocated before entry j

  // BANKS
  logic         bank0_ce;
  logic         bank0_we;
  logic [7:0]   bank0_addr;
  logic [127:0] bank0_rdata;
  logic         bank1_ce;
  logic         bank1_we;
  logic [7:0]   bank1_addr;
  logic [127:0] bank1_rdata;

  // SEARCH AT K2
  // The K2 ID is compared with the copies that C2, C3, C4 and the write buffer will hold in the next
  // cycle, so that the C1 bank port and write buffer see registered results only. C1, C2 and C3 move
  // on to C2, C3 and C4. The buffer keeps its entries except the one drained or cleared by an init,
  // and takes the C4 result, whose entry is registered apart so that the compare does not wait for
  // the entry choice.
  logic [DEPTH-1:0] buffer_write;
  logic [DEPTH-1:0] drain;
  logic [DEPTH-1:0] init_match;
  logic             next_match_c2;
  logic             next_match_c3;
  logic             next_match_c4;
  logic [DEPTH-1:0] next_wb_hit;
  logic             c4_match_hit;

  assign next_match_c2 = c1_valid && (c1_id == hit_id);
  assign next_match_c3 = c2_valid && (c2_id == hit_id);
  assign next_match_c4 = c3_valid && (c3_id == hit_id);
  assign c4_match_hit = c4_valid && (c4_id == hit_id);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_wb_hit[i] = wb_valid[i] && (wb_id[i] == hit_id) && !drain[i] && !init_match[i];
    end
  end

  // STAGE C1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid) begin
      c1_id <= hit_id;
      c1_endpoint <= hit_endpoint;
      c1_lane <= hit_lane;
      c1_psn <= hit_psn;
      c1_opcode <= hit_opcode;
      c1_timestamp <= hit_timestamp;
      c1_match_c2 <= next_match_c2;
      c1_match_c3 <= next_match_c3;
      c1_match_c4 <= next_match_c4;
      c1_match_written <= c4_match_hit;
      c1_wb_written <= buffer_write;
      c1_wb_hit <= next_wb_hit;
    end
  end

  // C1 SOURCE
  logic [DEPTH-1:0] c1_wb_select;
  logic [127:0]     wb_hit_data;
  logic             c1_newer;
  logic             bank_read;
  logic [1:0]       c1_source;

  assign c1_wb_select = c1_wb_hit | (c1_match_written ? c1_wb_written : '0);
  assign c1_newer = c1_match_c2 || c1_match_c3 || c1_match_c4 || c1_match_written || (|c1_wb_hit);

  always_comb begin
    wb_hit_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      wb_hit_data = wb_hit_data | ({128{c1_wb_select[i]}} & wb_data[i]);
    end
  end

  // Newest copy first: distance 1, 2, 3, then the buffer, then the bank.
  always_comb begin
    if (c1_match_c2) begin
      c1_source = SOURCE_LOOP;
    end else if (c1_match_c3) begin
      c1_source = SOURCE_C4;
    end else if (c1_newer) begin
      c1_source = SOURCE_COPY;
    end else begin
      c1_source = SOURCE_BANK;
    end
  end

  assign bank_read = c1_valid && !c1_newer;

  // STAGE C2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      c2_id <= c1_id;
      c2_endpoint <= c1_endpoint;
      c2_lane <= c1_lane;
      c2_psn <= c1_psn;
      c2_opcode <= c1_opcode;
      c2_timestamp <= c1_timestamp;
      c2_source <= c1_source;
      c2_copy <= c1_match_c4 ? c4_result : wb_hit_data;
    end
  end

  // STAGE C3
  logic [127:0] bank_rdata;

  assign bank_rdata = c2_id[0] ? bank1_rdata : bank0_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      c3_id <= c2_id;
      c3_endpoint <= c2_endpoint;
      c3_lane <= c2_lane;
      c3_psn <= c2_psn;
      c3_psn_next <= c2_psn + 24'd1;
      c3_opcode <= c2_opcode;
      c3_class <= fs_op_class(c2_opcode);
      c3_timestamp <= c2_timestamp;
      c3_loop <= (c2_source == SOURCE_LOOP);
      case (c2_source)
        SOURCE_C4:   c3_data <= c4_result;
        SOURCE_COPY: c3_data <= c2_copy;
        default:     c3_data <= bank_rdata;
      endcase
    end
  end

  // READ-MODIFY-WRITE
  logic [127:0] record_in;
  half_t        own_in;
  half_t        other_in;
  half_t        own_out;
  half_t        other_out;
  logic [1:0]   status;
  logic         latency_valid;
  logic [19:0]  latency;
  logic [23:0]  psn_distance;
  logic         ack_in_window;
  logic         is_first;
  logic         is_only;
  logic         is_middle;
  logic         is_last;
  logic         is_request;
  logic         is_response;

  assign record_in = c3_loop ? c4_result : c3_data;
  assign own_in = c3_endpoint ? record_in[127:64] : record_in[63:0];
  assign other_in = c3_endpoint ? record_in[63:0] : record_in[127:64];

  assign is_first = (c3_class == CLASS_FIRST);
  assign is_middle = (c3_class == CLASS_MIDDLE);
  assign is_last = (c3_class == CLASS_LAST);
  assign is_only = (c3_class == CLASS_ONLY);
  assign is_request = fs_is_request(c3_class);
  assign is_response = (c3_class == CLASS_RESPONSE);

  assign psn_distance = c3_psn - own_in.expected;
  assign ack_in_window = (c3_psn[9:0] - other_in.tracked_psn) < 10'd512;

  always_comb begin
    own_out = own_in;
    other_out = other_in;
    status = STATUS_IN_ORDER;
    latency_valid = 1'b0;
    latency = '0;

    if (is_request) begin
      if (own_in.tracker == TRACK_NONE) begin
        status = STATUS_FIRST;
        own_out.expected = c3_psn_next;
        own_out.tracker = TRACK_IDLE;
      end else if (psn_distance == 24'd0) begin
        status = STATUS_IN_ORDER;
        own_out.expected = c3_psn_next;
      end else if (!psn_distance[23]) begin
        status = STATUS_GAP;
        own_out.expected = c3_psn_next;
        if (own_in.gap != 8'hFF) begin
          own_out.gap = own_in.gap + 8'd1;
        end
      end else begin
        status = STATUS_BEHIND;
      end

      // tracker moves on every request that is not BEHIND
      if (status != STATUS_BEHIND) begin
        if (is_first && (own_in.tracker != TRACK_WHOLE)) begin
          own_out.tracker = TRACK_OPEN;
          own_out.tracked_psn = c3_psn[9:0];
          own_out.tracked_ts = c3_timestamp[19:0];
        end else if (is_only && (own_in.tracker != TRACK_WHOLE)) begin
          own_out.tracker = TRACK_WHOLE;
          own_out.tracked_psn = c3_psn[9:0];
          own_out.tracked_ts = c3_timestamp[19:0];
        end else if (is_middle && (own_in.tracker == TRACK_OPEN)) begin
          own_out.tracked_psn = c3_psn[9:0];
        end else if (is_last && (own_in.tracker == TRACK_OPEN)) begin
          own_out.tracker = TRACK_WHOLE;
          own_out.tracked_psn = c3_psn[9:0];
        end
      end
    end

    if (is_response && (other_in.tracker == TRACK_WHOLE) && ack_in_window) begin
      latency_valid = 1'b1;
      latency = c3_timestamp[19:0] - other_in.tracked_ts;
      other_out.tracker = TRACK_IDLE;
    end
  end

  // STAGE C4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid) begin
      c4_id <= c3_id;
      c4_endpoint <= c3_endpoint;
      c4_lane <= c3_lane;
      c4_psn <= c3_psn;
      c4_opcode <= c3_opcode;
      c4_timestamp <= c3_timestamp;
      c4_status <= status;
      c4_gap <= own_out.gap;
      c4_latency_valid <= latency_valid;
      c4_latency <= latency;
      c4_result <= c3_endpoint ? {own_out, other_out} : {other_out, own_out};
    end
  end

  assign record_valid = c4_valid;
  assign record_data = {c4_id, c4_endpoint, c4_lane, c4_status, c4_psn, c4_gap, c4_latency_valid,
                        c4_latency, c4_opcode, 6'd0, c4_timestamp};

  assign c_empty = !(c1_valid || c2_valid || c3_valid || c4_valid);

  // BUFFER WRITE AT C4
  logic [DEPTH-1:0] c4_match;
  logic             c4_match_any;
  logic [DEPTH-1:0] allocate;
  logic             allocating;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      c4_match[i] = wb_valid[i] && (wb_id[i] == c4_id);
    end
  end

  assign c4_match_any = |c4_match;

  // lowest free entry
  always_comb begin
    allocate = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!wb_valid[i]) begin
        allocate = '0;
        allocate[i] = 1'b1;
      end
    end
  end

  assign allocating = c4_valid && !c4_match_any;
  assign buffer_write = c4_valid ? (c4_match_any ? c4_match : allocate) : '0;

  // DRAIN
  // A drain never uses the bank of the descriptor in C1, whether or not that descriptor reads it.
  // The oldest entry of each bank and of the whole buffer are found from the buffer registers alone,
  // and the C1 bank only selects among them.
  function automatic logic [DEPTH-1:0] oldest_of(input logic [DEPTH-1:0] candidate,
                                                 input logic [DEPTH-1:0][DEPTH-1:0] older);
    logic [DEPTH-1:0] result;
    for (int i = 0; i < DEPTH; i++) begin
      result[i] = candidate[i];
      for (int j = 0; j < DEPTH; j++) begin
        if ((j != i) && candidate[j] && !older[i][j]) begin
          result[i] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  logic [DEPTH-1:0] in_bank1;
  logic [DEPTH-1:0] oldest_bank0;
  logic [DEPTH-1:0] oldest_bank1;
  logic [DEPTH-1:0] oldest_any;
  logic [8:0]       bank0_drain_id;
  logic [8:0]       bank1_drain_id;
  logic             bank0_drain_ready;
  logic             bank1_drain_ready;
  logic             any_drain_bank1;
  logic             drain_bank0;
  logic             drain_bank1;
  logic             drain_any;
  logic [127:0]     drain_data;
  logic             drain_removes;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      in_bank1[i] = wb_id[i][0];
    end
  end

  assign oldest_bank0 = oldest_of(wb_valid & ~in_bank1, wb_older);
  assign oldest_bank1 = oldest_of(wb_valid & in_bank1, wb_older);
  assign oldest_any = oldest_of(wb_valid, wb_older);

  always_comb begin
    bank0_drain_id = '0;
    bank1_drain_id = '0;
    for (int i = 0; i < DEPTH; i++) begin
      bank0_drain_id = bank0_drain_id | ({9{oldest_bank0[i]}} & wb_id[i]);
      bank1_drain_id = bank1_drain_id | ({9{oldest_bank1[i]}} & wb_id[i]);
    end
  end

  assign bank0_drain_ready = |(wb_valid & ~in_bank1);
  assign bank1_drain_ready = |(wb_valid & in_bank1);
  assign any_drain_bank1 = |(oldest_any & in_bank1);

  always_comb begin
    if (init_valid) begin
      drain = '0;
      drain_bank0 = 1'b0;
      drain_bank1 = 1'b0;
    end else if (!c1_valid) begin
      drain = oldest_any;
      drain_bank0 = bank0_drain_ready && !any_drain_bank1;
      drain_bank1 = bank1_drain_ready && any_drain_bank1;
    end else if (c1_id[0]) begin
      drain = oldest_bank0;
      drain_bank0 = bank0_drain_ready;
      drain_bank1 = 1'b0;
    end else begin
      drain = oldest_bank1;
      drain_bank0 = 1'b0;
      drain_bank1 = bank1_drain_ready;
    end
  end

  always_comb begin
    drain_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      drain_data = drain_data | ({128{drain[i]}} & wb_data[i]);
    end
  end

  assign drain_any = drain_bank0 || drain_bank1;
  assign drain_removes = drain_any && !(|(drain & buffer_write));

  // INIT
  logic             init_removes;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      init_match[i] = init_valid && wb_valid[i] && (wb_id[i] == init_id);
    end
  end

  assign init_removes = |init_match;

  // BUFFER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (buffer_write[i]) begin
          wb_valid[i] <= 1'b1;
        end else if (drain[i] || init_match[i]) begin
          wb_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (buffer_write[i]) begin
        wb_id[i] <= c4_id;
        wb_data[i] <= c4_result;
      end
    end
  end

  // A new entry is younger than every other.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (allocating && allocate[i] && (i != j)) begin
          wb_older[i][j] <= 1'b0;
        end else if (allocating && allocate[j] && (i != j)) begin
          wb_older[i][j] <= 1'b1;
        end
      end
    end
  end

  logic [4:0] wb_count_up;
  logic [4:0] wb_count_down;

  assign wb_count_up = wb_count + 5'd1;
  assign wb_count_down = wb_count - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_count <= '0;
    end else begin
      if (allocating && !(drain_removes || init_removes)) begin
        wb_count <= wb_count_up;
      end else if (!allocating && (drain_removes || init_removes)) begin
        wb_count <= wb_count_down;
      end
    end
  end

  // BANK PORTS
  // The bank of the C1 descriptor takes its address whether or not it reads, because no drain or
  // init uses that bank in the cycle.
  logic c1_bank0;
  logic c1_bank1;
  logic read_bank0;
  logic read_bank1;
  logic write_bank0;
  logic write_bank1;

  assign c1_bank0 = c1_valid && !c1_id[0];
  assign c1_bank1 = c1_valid && c1_id[0];
  assign read_bank0 = bank_read && !c1_id[0];
  assign read_bank1 = bank_read && c1_id[0];
  assign write_bank0 = (init_valid && !init_id[0]) || drain_bank0;
  assign write_bank1 = (init_valid && init_id[0]) || drain_bank1;

  assign bank0_ce = read_bank0 || write_bank0;
  assign bank0_we = write_bank0;
  assign bank1_ce = read_bank1 || write_bank1;
  assign bank1_we = write_bank1;

  always_comb begin
    if (c1_bank0) begin
      bank0_addr = c1_id[8:1];
    end else if (init_valid) begin
      bank0_addr = init_id[8:1];
    end else begin
      bank0_addr = bank0_drain_id[8:1];
    end
  end

  always_comb begin
    if (c1_bank1) begin
      bank1_addr = c1_id[8:1];
    end else if (init_valid) begin
      bank1_addr = init_id[8:1];
    end else begin
      bank1_addr = bank1_drain_id[8:1];
    end
  end

  logic [127:0] bank_wdata;

  // An init writes zeros. No entry drains in that cycle, so the drain data is 0.
  assign bank_wdata = drain_data;

  sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank0_ce),
    .we    (bank0_we),
    .addr  (bank0_addr),
    .wdata (bank_wdata),
    .rdata (bank0_rdata)
  );

  sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank1_ce),
    .we    (bank1_we),
    .addr  (bank1_addr),
    .wdata (bank_wdata),
    .rdata (bank1_rdata)
  );

  // ASSERTIONS
  function automatic logic duplicate_ids(input logic [DEPTH-1:0] valid, input logic [DEPTH-1:0][8:0] ids);
    logic found;
    found = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (valid[i] && valid[j] && (ids[i] == ids[j])) begin
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  function automatic logic [8:0] selected_id(input logic [DEPTH-1:0] select, input logic [DEPTH-1:0][8:0] ids);
    logic [8:0] result;
    result = '0;
    for (int i = 0; i < DEPTH; i++) begin
      result = result | ({9{select[i]}} & ids[i]);
    end
    return result;
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n) wb_count <= 5'd16);
  assert property (@(posedge clk) disable iff (!rst_n) $countones(wb_valid) == 32'(wb_count));
  assert property (@(posedge clk) disable iff (!rst_n) !duplicate_ids(wb_valid, wb_id));
  assert property (@(posedge clk) disable iff (!rst_n) !(allocating && (&wb_valid)));
  assert property (@(posedge clk) disable iff (!rst_n) !(init_valid && !c_empty));
  assert property (@(posedge clk) disable iff (!rst_n) !(c1_bank0 && write_bank0));
  assert property (@(posedge clk) disable iff (!rst_n) !(c1_bank1 && write_bank1));
  assert property (@(posedge clk) disable iff (!rst_n) !(init_valid && hit_valid));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(drain));
  assert property (@(posedge clk) disable iff (!rst_n) c1_valid |-> $onehot0(c1_wb_select));
  assert property (@(posedge clk) disable iff (!rst_n) (c1_valid && c1_match_written) |-> $onehot(c1_wb_written));
  assert property (@(posedge clk) disable iff (!rst_n) drain_any == (|drain));
  assert property (@(posedge clk) disable iff (!rst_n) drain_bank0 |-> (bank0_drain_id == selected_id(drain, wb_id)));
  assert property (@(posedge clk) disable iff (!rst_n) drain_bank1 |-> (bank1_drain_id == selected_id(drain, wb_id)));

endmodule
