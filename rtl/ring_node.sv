// Register ring node that forwards frames and hands register requests to the core.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // ring bytes
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,

  // register access handed to the core
  output logic        req,
  output logic        req_write,
  output logic [5:0]  req_address,
  output logic [31:0] req_wdata,
  input  logic        ack,            // core clock
  input  logic [31:0] rdata,          // core clock, held while ack is up
  input  logic        core_rst_n      // core clock, from the core reset synchronizer
);

  localparam logic [1:0] FRAME_DROP    = 2'd0;
  localparam logic [1:0] FRAME_FORWARD = 2'd1;
  localparam logic [1:0] FRAME_REQUEST = 2'd2;
  localparam logic [1:0] FRAME_BUSY    = 2'd3;

  // STATE
  logic [2:0]  in_index;          // bytes of the current frame already taken
  logic [1:0]  in_kind;
  logic        waiting;           // request complete, not yet handed over
  logic        handed;            // request handed over, response not started
  logic        busy_pending;
  logic        responding;
  logic        response_busy;
  logic [2:0]  response_index;
  logic        frame_write;
  logic [5:0]  frame_address;
  logic [31:0] frame_data;
  logic        busy_write;
  logic [5:0]  busy_address;
  logic [31:0] busy_data;
  logic [31:0] answer_data;
  logic        ack_sync;
  logic        core_running;      // core out of reset

  sync_bit #(.WIDTH(2)) u_ack_sync (
    .clk      (clk),
    .data_in  ({ack, core_rst_n}),
    .data_out ({ack_sync, core_running})
  );

  // RESPONSE START
  // A response waits for a forwarded frame to pass. A new frame yields to it. The gap
  // that cuts a forwarded frame still counts as forwarding, so the cut frame keeps
  // its gap on the way out and the response follows one cycle later.
  logic forwarding;
  logic answer_ready;
  logic start;
  logic start_busy;

  assign forwarding = (in_index != 3'd0) && (in_kind == FRAME_FORWARD);
  assign answer_ready = req && ack_sync && handed;
  assign start = rst_n && (busy_pending || answer_ready) && !responding && !forwarding;
  assign start_busy = start && busy_pending;

  // INPUT FRAMES
  logic       first_byte;
  logic       last_byte;
  logic       request_frame;
  logic [1:0] new_kind;
  logic [1:0] kind;

  assign first_byte = in_valid && (in_index == 3'd0);
  assign last_byte = in_valid && (in_index == 3'd5);
  assign request_frame = !in_data[7] && (in_data[6:0] == 7'd0);

  // A frame that meets a response being sent is dropped, whole or from there on.
  always_comb begin
    if (responding || start) begin
      new_kind = FRAME_DROP;
    end else if (!request_frame) begin
      new_kind = FRAME_FORWARD;
    end else if (waiting || handed) begin
      new_kind = FRAME_BUSY;
    end else begin
      new_kind = FRAME_REQUEST;
    end
  end

  always_comb begin
    if (first_byte) begin
      kind = new_kind;
    end else if ((responding || start) && (in_kind != FRAME_FORWARD)) begin
      kind = FRAME_DROP;
    end else begin
      kind = in_kind;
    end
  end

  // A gap ends the frame.
  always_ff @(posedge clk) begin
    if (!rst_n || !in_valid || last_byte) begin
      in_index <= 3'd0;
    end else begin
      in_index <= in_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      in_kind <= kind;
    end
  end

  // request bytes
  always_ff @(posedge clk) begin
    if (in_valid && (kind == FRAME_REQUEST)) begin
      case (in_index)
        3'd1: begin
          frame_write <= in_data[7];
          frame_address <= in_data[5:0];
        end
        3'd2: begin
          frame_data[31:24] <= in_data;
        end
        3'd3: begin
          frame_data[23:16] <= in_data;
        end
        3'd4: begin
          frame_data[15:8] <= in_data;
        end
        3'd5: begin
          frame_data[7:0] <= in_data;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && (kind == FRAME_BUSY)) begin
      case (in_index)
        3'd1: begin
          busy_write <= in_data[7];
          busy_address <= in_data[5:0];
        end
        3'd2: begin
          busy_data[31:24] <= in_data;
        end
        3'd3: begin
          busy_data[23:16] <= in_data;
        end
        3'd4: begin
          busy_data[15:8] <= in_data;
        end
        3'd5: begin
          busy_data[7:0] <= in_data;
        end
        default: begin
        end
      endcase
    end
  end

  // HANDSHAKE
  logic hand_over;

  assign hand_over = rst_n && waiting && !req && !ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      handed <= 1'b0;
      busy_pending <= 1'b0;
    end else begin
      if (last_byte && (kind == FRAME_REQUEST)) begin
        waiting <= 1'b1;
      end else if (hand_over) begin
        waiting <= 1'b0;
      end
      if (hand_over) begin
        handed <= 1'b1;
      end else if (start && !start_busy) begin
        handed <= 1'b0;
      end
      if (last_byte && (kind == FRAME_BUSY)) begin
        busy_pending <= 1'b1;
      end else if (start_busy) begin
        busy_pending <= 1'b0;
      end
    end
  end

  // A request handed over before a ring reset stays up until the core acknowledges it,
  // and its answer is then dropped. With the core in reset as well the request is
  // withdrawn, which also gives the handshake a known start from unknown flops.
  always_ff @(posedge clk) begin
    if (!rst_n && !core_running) begin
      req <= 1'b0;
    end else if (hand_over) begin
      req <= 1'b1;
    end else if (ack_sync && (!handed || (start && !start_busy))) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_over) begin
      req_write <= frame_write;
      req_address <= frame_address;
      req_wdata <= frame_data;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !start_busy) begin
      answer_data <= rdata;
    end
  end

  // OUTPUT
  logic        response_write;
  logic [5:0]  response_address;
  logic [31:0] response_data;
  logic [7:0]  response_byte;

  assign response_write = response_busy ? busy_write : req_write;
  assign response_address = response_busy ? busy_address : req_address;
  assign response_data = response_busy ? busy_data : answer_data;

  always_comb begin
    case (response_index)
      3'd1: begin
        response_byte = {response_write, response_busy, response_address};
      end
      3'd2: begin
        response_byte = response_data[31:24];
      end
      3'd3: begin
        response_byte = response_data[23:16];
      end
      3'd4: begin
        response_byte = response_data[15:8];
      end
      default: begin
        response_byte = response_data[7:0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      responding <= 1'b0;
      response_index <= 3'd0;
    end else if (start) begin
      responding <= 1'b1;
      response_index <= 3'd1;
    end else if (responding) begin
      responding <= (response_index != 3'd5);
      response_index <= response_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      response_busy <= start_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= start || responding || (in_valid && (kind == FRAME_FORWARD));
    end
  end

  // a request passed on loses one hop
  always_ff @(posedge clk) begin
    if (start) begin
      out_data <= 8'h80;
    end else if (responding) begin
      out_data <= response_byte;
    end else if (first_byte && !in_data[7]) begin
      out_data <= {1'b0, in_data[6:0] - 7'd1};
    end else begin
      out_data <= in_data;
    end
  end

endmodule
