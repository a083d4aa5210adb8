`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int PATTERN_BITS = longest_chain() + 64;
  localparam int SHIFTS = longest_chain() + PATTERN_BITS;
  localparam real PERIOD = 10.0;   // shift runs every clock at 100 MHz

  // Walking one, walking zero, then hashed bits that differ from chain to chain
  function automatic bit pattern_bit(int chain, int index);
    int unsigned mix;
    if (index < 24) return index == 0;
    if (index < 48) return index != 24;
    mix = (chain + 1) * 32'h9E3779B9 ^ index * 32'h85EBCA6B ^ 32'hC2B2AE35;
    mix ^= mix >> 16;
    mix *= 32'h7FEB352D;
    mix ^= mix >> 15;
    mix *= 32'h846CA68B;
    mix ^= mix >> 16;
    return mix[0];
  endfunction

  // PORTS
  logic core_clk = 0, tapa_fclk = 0, tapb_fclk = 0, ring_clk = 0;
  logic [12:0] scan_in = '0;
  wire  [12:0] scan_out;
  wire  [39:0] pt_out_ctrl;
  wire  [511:0] pt_out_data;
  wire  [127:0] rec_data;
  wire  [7:0] ring_out_data;
  wire  rec_valid, ring_out_valid;

  flow_stitcher dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .tapa_fclk       (tapa_fclk),
    .tapa_rst_n      (1'b1),
    .tapa_lane_data  (96'd0),
    .tapa_lane_valid (1'b0),
    .tapa_lane_first (1'b0),
    .tapb_fclk       (tapb_fclk),
    .tapb_rst_n      (1'b1),
    .tapb_lane_data  (96'd0),
    .tapb_lane_valid (1'b0),
    .tapb_lane_first (1'b0),
    .pt_in_data      (512'd0),
    .pt_in_ctrl      (40'd0),
    .pt_out_data     (pt_out_data),
    .pt_out_ctrl     (pt_out_ctrl),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b1),
    .ring_in_data    (8'd0),
    .ring_in_valid   (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .rec_data        (rec_data),
    .rec_valid       (rec_valid),
    .rec_ready       (1'b0),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCKS
  // The four clocks are offset by a quarter period so that no two domains share an edge.
  initial begin
    #(PERIOD / 2);
    forever begin
      core_clk = 1;
      #(PERIOD / 2) core_clk = 0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(PERIOD * 3 / 4);
    forever begin
      tapa_fclk = 1;
      #(PERIOD / 2) tapa_fclk = 0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(PERIOD);
    forever begin
      tapb_fclk = 1;
      #(PERIOD / 2) tapb_fclk = 0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(PERIOD * 5 / 4);
    forever begin
      ring_clk = 1;
      #(PERIOD / 2) ring_clk = 0;
      #(PERIOD / 2);
    end
  end

  wire [3:0] clocks = {ring_clk, tapb_fclk, tapa_fclk, core_clk};
  string clock_names [4] = '{"core_clk", "tapa_fclk", "tapb_fclk", "ring_clk"};

  // SHIFT AND COMPARE
  int finished = 0;
  int failed = 0;

  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
    localparam int LENGTH = CHAIN_LENGTH[chain];
    localparam int DOMAIN = CHAIN_DOMAIN[chain];
    int compared = 0;
    int mismatches = 0;
    int first_bad = -1;
    logic seen;

    initial begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        scan_in[chain] = pattern_bit(chain, shift);
        @(posedge clocks[DOMAIN]);
        @(negedge clocks[DOMAIN]);
        if (shift + 1 >= LENGTH) begin
          compared++;
          if (scan_out[chain] !== (pattern_bit(chain, shift + 1 - LENGTH) ^ CHAIN_PARITY[chain])) begin
            mismatches++;
            if (first_bad < 0) begin
              first_bad = shift + 1 - LENGTH;
              seen = scan_out[chain];
            end
          end
        end
      end
      if (mismatches == 0 && compared >= PATTERN_BITS) begin
        $display("shift chain %0d clock %s length %0d parity %0d bits %0d PASS",
                 chain, clock_names[DOMAIN], LENGTH, CHAIN_PARITY[chain], compared);
      end else begin
        failed++;
        $display("shift chain %0d clock %s length %0d parity %0d bits %0d FAIL: %0d mismatches, first at bit %0d with scan_out %b",
                 chain, clock_names[DOMAIN], LENGTH, CHAIN_PARITY[chain], compared, mismatches, first_bad, seen);
      end
      finished++;
    end
  end

  initial begin
    wait (finished == CHAIN_COUNT);
    $display("shift done: %0d chains, %0d failed, %0d shifts of %0d pattern bits", CHAIN_COUNT, failed, SHIFTS, PATTERN_BITS);
    $finish;
  end

  initial begin
    #(PERIOD * (SHIFTS + 10));
    $display("shift timeout: %0d of %0d chains finished", finished, CHAIN_COUNT);
    $finish;
  end

endmodule
