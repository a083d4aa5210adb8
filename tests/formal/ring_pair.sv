// The ring node and the core side of its handshake, once as the RTL and once with a mutated node.
module ring_pair #(
  parameter int CORE_EDGES = 1     // least core rising edges between two ring rising edges
) (
  input logic        ring_clk,
  input logic        core_clk,
  input logic        ring_rst_n,
  input logic        core_rst_n,
  input logic [7:0]  in_data,
  input logic        in_valid,
  input logic        flush_started,
  input logic        install_started,
  input logic        walk_pending,
  input logic        install_refused,
  input logic        install_kept,
  input logic [8:0]  install_id,
  input logic [9:0]  id_count,
  input logic [15:0] events
);

  // RESET SYNCHRONIZERS
  logic ring_reset_n;
  logic core_reset_n;

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .rst_n_sync  (ring_reset_n)
  );

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n_sync  (core_reset_n)
  );

  // RTL PAIR
  logic [7:0]   rtl_out_data;
  logic         rtl_out_valid;
  logic         rtl_req;
  logic         rtl_write;
  logic [5:0]   rtl_address;
  logic [31:0]  rtl_wdata;
  logic         rtl_ack;
  logic [31:0]  rtl_rdata;
  logic [219:0] rtl_core;

  ring_node u_rtl_node (
    .clk         (ring_clk),
    .rst_n       (ring_reset_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .out_data    (rtl_out_data),
    .out_valid   (rtl_out_valid),
    .req         (rtl_req),
    .req_write   (rtl_write),
    .req_address (rtl_address),
    .req_wdata   (rtl_wdata),
    .ack         (rtl_ack),
    .rdata       (rtl_rdata),
    .core_rst_n  (core_reset_n)
  );

  control_regs u_rtl_core (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .ring_rst_n       (ring_reset_n),
    .ring_req         (rtl_req),
    .ring_write       (rtl_write),
    .ring_address     (rtl_address),
    .ring_wdata       (rtl_wdata),
    .ring_ack         (rtl_ack),
    .ring_rdata       (rtl_rdata),
    .hash_seed        (rtl_core[31:0]),
    .idle_timeout     (rtl_core[39:32]),
    .req_timeout      (rtl_core[47:40]),
    .req_shift        (rtl_core[52:48]),
    .install_ip0      (rtl_core[84:53]),
    .install_qp0      (rtl_core[108:85]),
    .install_ip1      (rtl_core[140:109]),
    .install_qp1      (rtl_core[164:141]),
    .cycle_count      (rtl_core[196:165]),
    .flush_request    (rtl_core[197]),
    .flush_started    (flush_started),
    .install_request  (rtl_core[198]),
    .install_started  (install_started),
    .walk_pending     (walk_pending),
    .install_refused  (install_refused),
    .install_kept     (install_kept),
    .install_id       (install_id),
    .id_count         (id_count),
    .ev_desc_a        (events[0]),
    .ev_desc_b        (events[1]),
    .ev_drop_a        (events[2]),
    .ev_drop_b        (events[3]),
    .ev_seqerr_a      (events[4]),
    .ev_seqerr_b      (events[5]),
    .ev_record        (events[6]),
    .ev_miss          (events[7]),
    .ev_cm_req        (events[8]),
    .ev_cm_retry      (events[9]),
    .ev_install       (events[10]),
    .ev_refused       (events[11]),
    .ev_rep_unmatched (events[12]),
    .ev_cm_other      (events[13]),
    .ev_gap           (events[14]),
    .ev_behind        (events[15])
  );

  assign rtl_core[219:199] = '0;

  // MUTANT PAIR
  logic [7:0]   mutant_out_data;
  logic         mutant_out_valid;
  logic         mutant_req;
  logic         mutant_write;
  logic [5:0]   mutant_address;
  logic [31:0]  mutant_wdata;
  logic         mutant_ack;
  logic [31:0]  mutant_rdata;
  logic [219:0] mutant_core;

  ring_node_mutant u_mutant_node (
    .clk         (ring_clk),
    .rst_n       (ring_reset_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .out_data    (mutant_out_data),
    .out_valid   (mutant_out_valid),
    .req         (mutant_req),
    .req_write   (mutant_write),
    .req_address (mutant_address),
    .req_wdata   (mutant_wdata),
    .ack         (mutant_ack),
    .rdata       (mutant_rdata),
    .core_rst_n  (core_reset_n)
  );

  control_regs u_mutant_core (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .ring_rst_n       (ring_reset_n),
    .ring_req         (mutant_req),
    .ring_write       (mutant_write),
    .ring_address     (mutant_address),
    .ring_wdata       (mutant_wdata),
    .ring_ack         (mutant_ack),
    .ring_rdata       (mutant_rdata),
    .hash_seed        (mutant_core[31:0]),
    .idle_timeout     (mutant_core[39:32]),
    .req_timeout      (mutant_core[47:40]),
    .req_shift        (mutant_core[52:48]),
    .install_ip0      (mutant_core[84:53]),
    .install_qp0      (mutant_core[108:85]),
    .install_ip1      (mutant_core[140:109]),
    .install_qp1      (mutant_core[164:141]),
    .cycle_count      (mutant_core[196:165]),
    .flush_request    (mutant_core[197]),
    .flush_started    (flush_started),
    .install_request  (mutant_core[198]),
    .install_started  (install_started),
    .walk_pending     (walk_pending),
    .install_refused  (install_refused),
    .install_kept     (install_kept),
    .install_id       (install_id),
    .id_count         (id_count),
    .ev_desc_a        (events[0]),
    .ev_desc_b        (events[1]),
    .ev_drop_a        (events[2]),
    .ev_drop_b        (events[3]),
    .ev_seqerr_a      (events[4]),
    .ev_seqerr_b      (events[5]),
    .ev_record        (events[6]),
    .ev_miss          (events[7]),
    .ev_cm_req        (events[8]),
    .ev_cm_retry      (events[9]),
    .ev_install       (events[10]),
    .ev_refused       (events[11]),
    .ev_rep_unmatched (events[12]),
    .ev_cm_other      (events[13]),
    .ev_gap           (events[14]),
    .ev_behind        (events[15])
  );

  assign mutant_core[219:199] = '0;

  // CLOCK EDGES
  logic ring_clk_was = 1'b0;
  logic core_clk_was = 1'b0;
  logic ring_rise;
  logic core_rise;

  assign ring_rise = ring_clk && !ring_clk_was;
  assign core_rise = core_clk && !core_clk_was;

  always @($global_clock) begin
    ring_clk_was <= ring_clk;
    core_clk_was <= core_clk;
  end

  // Core edges seen since the last ring edge, saturating.
  logic [3:0] core_edges = 4'd0;

  always @($global_clock) begin
    if (ring_rise) begin
      core_edges <= {3'd0, core_rise};
    end else if (core_rise && (core_edges != 4'd15)) begin
      core_edges <= core_edges + 4'd1;
    end
  end

  always @* begin
    if (ring_rise) begin
      assume (core_edges >= CORE_EDGES);
    end
  end

  // RESET LENGTHS
  // Each reset input stays low for four edges of its own clock, and at power-on both
  // stay low together for four ring edges.
  logic       ring_rst_was = 1'b0;
  logic       core_rst_was = 1'b0;
  logic [2:0] ring_low_edges = 3'd0;
  logic [2:0] core_low_edges = 3'd0;
  logic [2:0] power_edges = 3'd0;
  logic       powered = 1'b0;

  always @($global_clock) begin
    ring_rst_was <= ring_rst_n;
    core_rst_was <= core_rst_n;
    if (ring_rst_n) begin
      ring_low_edges <= 3'd0;
    end else if (ring_rise && (ring_low_edges != 3'd7)) begin
      ring_low_edges <= ring_low_edges + 3'd1;
    end
    if (core_rst_n) begin
      core_low_edges <= 3'd0;
    end else if (core_rise && (core_low_edges != 3'd7)) begin
      core_low_edges <= core_low_edges + 3'd1;
    end
    if (ring_rise && !powered) begin
      power_edges <= power_edges + 3'd1;
    end
    if (power_edges >= 3'd4) begin
      powered <= 1'b1;
    end
  end

  always @* begin
    if (!powered) begin
      assume (!ring_rst_n && !core_rst_n);
    end
    if (ring_rst_n && !ring_rst_was) begin
      assume (ring_low_edges >= 3'd4);
    end
    if (core_rst_n && !core_rst_was) begin
      assume (core_low_edges >= 3'd4);
    end
  end

  // OUTPUTS COMPARED
  always @* begin
    if (powered) begin
      assert (rtl_out_valid == mutant_out_valid);
      if (rtl_out_valid) begin
        assert (rtl_out_data == mutant_out_data);
      end
      assert (rtl_core == mutant_core);
    end
  end

  // REACHED
  // A run of output bytes whose first byte had no input byte before it is a response.
  logic       in_valid_was = 1'b0;
  logic [2:0] out_index = 3'd0;
  logic       response = 1'b0;

  always @($global_clock) begin
    in_valid_was <= in_valid;
    if (ring_rise) begin
      if (rtl_out_valid && (out_index == 3'd0)) begin
        response <= !in_valid_was;
      end
      if (rtl_out_valid && (out_index != 3'd5)) begin
        out_index <= out_index + 3'd1;
      end else begin
        out_index <= 3'd0;
      end
    end
  end

  always @* begin
    if (powered) begin
      cover (rtl_req != mutant_req);
      cover (ring_rise && rtl_out_valid && response && (out_index == 3'd1) && (rtl_out_data[7:6] == 2'b00));
    end
  end

endmodule
