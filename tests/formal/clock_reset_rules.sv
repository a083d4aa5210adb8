// Clock and reset rules of the lane and core domains, counted in steps of the global clock.
module clock_reset_rules (
  input logic tapb_fclk,
  input logic tapb_rst_n,
  input logic core_clk,
  input logic core_rst_n
);

  (* gclk *) logic global_clock;

  // CLOCK EDGES
  logic tapb_fclk_before = 1'b1;
  logic core_clk_before = 1'b1;
  logic tapb_rst_n_before = 1'b0;
  logic core_rst_n_before = 1'b0;
  logic tapb_edge;
  logic core_edge;

  always_ff @(posedge global_clock) begin
    tapb_fclk_before <= tapb_fclk;
    core_clk_before <= core_clk;
    tapb_rst_n_before <= tapb_rst_n;
    core_rst_n_before <= core_rst_n;
  end

  assign tapb_edge = tapb_fclk && !tapb_fclk_before;
  assign core_edge = core_clk && !core_clk_before;

  // CLOCK RATIO
  // A lane period of 1.6 ns holds at most two core edges of 941 ps, and a core period at most one
  // lane edge. Phase and duty cycle are left free.
  logic [1:0] core_edges_since_tapb = '0;
  logic       tapb_edges_since_core = 1'b0;

  always_ff @(posedge global_clock) begin
    if (tapb_edge) begin
      core_edges_since_tapb <= {1'b0, core_edge};
    end else if (core_edge) begin
      core_edges_since_tapb <= core_edges_since_tapb + 2'd1;
    end
    if (core_edge) begin
      tapb_edges_since_core <= tapb_edge;
    end else if (tapb_edge) begin
      tapb_edges_since_core <= 1'b1;
    end
  end

  always_comb begin
    if (core_edge && !tapb_edge) begin
      assume (core_edges_since_tapb < 2'd2);
    end
    if (tapb_edge && !core_edge) begin
      assume (!tapb_edges_since_core);
    end
  end

  // RESET RULES
  // Power-on holds both resets low for 40 ns, which is at least 24 lane and 42 core edges. Every
  // later reset stays low for at least four edges of its own clock. The counts saturate.
  logic       power_on = 1'b1;
  logic [5:0] power_on_tapb_edges = '0;
  logic [5:0] power_on_core_edges = '0;
  logic [2:0] tapb_reset_edges = '0;
  logic [2:0] core_reset_edges = '0;

  always_ff @(posedge global_clock) begin
    if (tapb_edge && power_on_tapb_edges != 6'd63) begin
      power_on_tapb_edges <= power_on_tapb_edges + 6'd1;
    end
    if (core_edge && power_on_core_edges != 6'd63) begin
      power_on_core_edges <= power_on_core_edges + 6'd1;
    end
    if (power_on_tapb_edges >= 6'd24 && power_on_core_edges >= 6'd42) begin
      power_on <= 1'b0;
    end
    if (tapb_rst_n) begin
      tapb_reset_edges <= '0;
    end else if (tapb_edge && tapb_reset_edges != 3'd7) begin
      tapb_reset_edges <= tapb_reset_edges + 3'd1;
    end
    if (core_rst_n) begin
      core_reset_edges <= '0;
    end else if (core_edge && core_reset_edges != 3'd7) begin
      core_reset_edges <= core_reset_edges + 3'd1;
    end
  end

  always_comb begin
    if (power_on) begin
      assume (!tapb_rst_n && !core_rst_n);
    end
    if (!tapb_rst_n_before && tapb_rst_n) begin
      assume (tapb_reset_edges >= 3'd4);
    end
    if (!core_rst_n_before && core_rst_n) begin
      assume (core_reset_edges >= 3'd4);
    end
  end

endmodule
