// Register map, counters and the core side of the ring access handshake.
module control_regs
  import fs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // ring node, ring clock
  input  logic         ring_rst_n,      // synchronized ring reset
  input  logic         ring_req,
  input  logic         ring_write,
  input  logic [5:0]   ring_address,
  input  logic [31:0]  ring_wdata,
  output logic         ring_ack,
  output logic [31:0]  ring_rdata,

  // configuration
  output logic [31:0]  hash_seed,
  output logic [7:0]   idle_timeout,
  output logic [7:0]   req_timeout,
  output logic [4:0]   req_shift,
  output logic [31:0]  install_ip0,
  output logic [23:0]  install_qp0,
  output logic [31:0]  install_ip1,
  output logic [23:0]  install_qp1,
  output logic [31:0]  cycle_count,

  // commands
  output logic         flush_request,
  input  logic         flush_started,
  output logic         install_request,
  input  logic         install_started,

  // status
  input  logic         walk_pending,
  input  logic         install_refused,
  input  logic         install_kept,
  input  logic [8:0]   install_id,
  input  logic [9:0]   id_count,

  // counter events
  input  logic         ev_desc_a,
  input  logic         ev_desc_b,
  input  logic         ev_drop_a,
  input  logic         ev_drop_b,
  input  logic         ev_seqerr_a,
  input  logic         ev_seqerr_b,
  input  logic         ev_record,
  input  logic         ev_miss,
  input  logic         ev_cm_req,
  input  logic         ev_cm_retry,
  input  logic         ev_install,
  input  logic         ev_refused,
  input  logic         ev_rep_unmatched,
  input  logic         ev_cm_other,
  input  logic         ev_gap,
  input  logic         ev_behind
);

  localparam int COUNTERS = 16;

  // RING HANDSHAKE
  logic        req_sync;
  logic        ring_running;       // ring node out of reset
  logic        captured;
  logic        access_write;
  logic [5:0]  access_address;
  logic [31:0] access_wdata;
  logic        capture;
  logic        execute;
  logic        is_command;
  logic        command_raised;
  logic        can_execute;

  sync_bit #(.WIDTH(2)) u_ring_sync (
    .clk      (clk),
    .data_in  ({ring_req, ring_rst_n}),
    .data_out ({req_sync, ring_running})
  );

  assign capture = rst_n && req_sync && !ring_ack && !captured;
  assign is_command = access_write && (access_address == REG_COMMAND);
  assign can_execute = !is_command || (command_raised && !flush_request && !install_request);
  assign execute = rst_n && captured && req_sync && can_execute;

  // The acknowledge is not reset. A reset of one side realigns it or holds it, so an
  // access handed over is made exactly once unless both sides were in reset together.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!ring_running) begin
        ring_ack <= req_sync;
      end else begin
        ring_ack <= ring_ack && req_sync;
      end
    end else if (!req_sync) begin
      ring_ack <= 1'b0;
    end else if (execute) begin
      ring_ack <= 1'b1;
    end
  end

  // The ring node withdraws its request when it sees both sides in reset. Its view of
  // the core reset lags, so a command can already be captured again after the core
  // reset, and it is then abandoned.
  always_ff @(posedge clk) begin
    if (!rst_n || !req_sync) begin
      captured <= 1'b0;
    end else if (capture) begin
      captured <= 1'b1;
    end else if (execute) begin
      captured <= 1'b0;
    end
  end

  // payload held by the ring node while its request is up
  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= ring_write;
      access_address <= ring_address;
      access_wdata <= ring_wdata;
    end
  end

  // COMMANDS
  // A flush and an install written together run in that order, because the
  // table starts an install only without a flush request. The requests of an
  // abandoned command still run, and a new command waits for them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_raised <= 1'b0;
      flush_request <= 1'b0;
      install_request <= 1'b0;
    end else begin
      if (captured && is_command && !command_raised && !flush_request && !install_request) begin
        command_raised <= 1'b1;
        flush_request <= access_wdata[COMMAND_FLUSH_BIT];
        install_request <= access_wdata[COMMAND_INSTALL_BIT];
      end else if (execute || !req_sync) begin
        command_raised <= 1'b0;
      end
      if (flush_started) begin
        flush_request <= 1'b0;
      end
      if (install_started) begin
        install_request <= 1'b0;
      end
    end
  end

  // CONFIGURATION
  logic write_access;

  assign write_access = execute && access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_seed <= RESET_HASH_SEED;
      idle_timeout <= RESET_IDLE_TIMEOUT;
      req_timeout <= RESET_REQ_TIMEOUT;
      req_shift <= RESET_REQ_SHIFT;
      install_ip0 <= '0;
      install_qp0 <= '0;
      install_ip1 <= '0;
      install_qp1 <= '0;
    end else if (write_access) begin
      case (access_address)
        REG_HASH_SEED: begin
          hash_seed <= access_wdata;
        end
        REG_IDLE_TIMEOUT: begin
          idle_timeout <= access_wdata[7:0];
        end
        REG_REQ_TIMEOUT: begin
          req_timeout <= access_wdata[7:0];
          req_shift <= access_wdata[20:16];
        end
        REG_INSTALL_IP0: begin
          install_ip0 <= access_wdata;
        end
        REG_INSTALL_QP0: begin
          install_qp0 <= access_wdata[23:0];
        end
        REG_INSTALL_IP1: begin
          install_ip1 <= access_wdata;
        end
        REG_INSTALL_QP1: begin
          install_qp1 <= access_wdata[23:0];
        end
        default: begin
        end
      endcase
    end
  end

  // COUNTERS
  // Each counter steps its upper half on a registered flag that the lower half is
  // all ones, so no carry runs through 32 bits in one cycle.
  logic [COUNTERS-1:0]       events;
  logic [COUNTERS-1:0][31:0] counters;
  logic [COUNTERS-1:0]       low_full;

  assign events = {ev_behind, ev_gap, ev_cm_other, ev_rep_unmatched, ev_refused, ev_install, ev_cm_retry, ev_cm_req, ev_miss,
                   ev_record, ev_seqerr_b, ev_seqerr_a, ev_drop_b, ev_drop_a, ev_desc_b, ev_desc_a};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counters[i] <= '0;
        low_full[i] <= 1'b0;
      end else if (events[i]) begin
        counters[i][15:0] <= counters[i][15:0] + 16'd1;
        counters[i][31:16] <= counters[i][31:16] + {15'd0, low_full[i]};
        low_full[i] <= (counters[i][15:0] == 16'hFFFE);
      end
    end
  end

  logic cycle_low_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      cycle_low_full <= 1'b0;
    end else begin
      cycle_count[15:0] <= cycle_count[15:0] + 16'd1;
      cycle_count[31:16] <= cycle_count[31:16] + {15'd0, cycle_low_full};
      cycle_low_full <= (cycle_count[15:0] == 16'hFFFE);
    end
  end

  // READ DATA
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {id_count, 1'b0, install_id, 9'd0, install_kept, install_refused, walk_pending};

  always_comb begin
    case (access_address)
      REG_ID: begin
        read_value = RESET_ID;
      end
      REG_HASH_SEED: begin
        read_value = hash_seed;
      end
      REG_IDLE_TIMEOUT: begin
        read_value = {24'd0, idle_timeout};
      end
      REG_REQ_TIMEOUT: begin
        read_value = {11'd0, req_shift, 8'd0, req_timeout};
      end
      REG_STATUS: begin
        read_value = status;
      end
      REG_INSTALL_IP0: begin
        read_value = install_ip0;
      end
      REG_INSTALL_QP0: begin
        read_value = {8'd0, install_qp0};
      end
      REG_INSTALL_IP1: begin
        read_value = install_ip1;
      end
      REG_INSTALL_QP1: begin
        read_value = {8'd0, install_qp1};
      end
      REG_DESC_A: begin
        read_value = counters[0];
      end
      REG_DESC_B: begin
        read_value = counters[1];
      end
      REG_DROP_A: begin
        read_value = counters[2];
      end
      REG_DROP_B: begin
        read_value = counters[3];
      end
      REG_SEQERR_A: begin
        read_value = counters[4];
      end
      REG_SEQERR_B: begin
        read_value = counters[5];
      end
      REG_RECORDS: begin
        read_value = counters[6];
      end
      REG_MISSES: begin
        read_value = counters[7];
      end
      REG_CM_REQ: begin
        read_value = counters[8];
      end
      REG_CM_RETRY: begin
        read_value = counters[9];
      end
      REG_INSTALLS: begin
        read_value = counters[10];
      end
      REG_REFUSED: begin
        read_value = counters[11];
      end
      REG_REP_UNMATCHED: begin
        read_value = counters[12];
      end
      REG_CM_OTHER: begin
        read_value = counters[13];
      end
      REG_GAPS: begin
        read_value = counters[14];
      end
      REG_BEHIND: begin
        read_value = counters[15];
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // A write is answered with the data written.
  always_ff @(posedge clk) begin
    if (execute) begin
      ring_rdata <= access_write ? access_wdata : read_value;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) execute |-> req_sync && !ring_ack);
  assert property (@(posedge clk) disable iff (!rst_n) !(flush_started && !flush_request));
  assert property (@(posedge clk) disable iff (!rst_n) !(install_started && !install_request));

endmodule
