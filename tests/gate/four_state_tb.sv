`timescale 1ns / 1fs

module four_state_tb;

  localparam real CORE_PERIOD = 0.94118;
  localparam real TAP_PERIOD = 1.6;
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_SETTLED = 40.0;   // four ring_clk cycles, the shortest power-on reset
  localparam real RESET_RELEASE = 80.3;   // all four resets low together for eight ring_clk cycles
  localparam real RUN_AFTER = 2000.0;     // past the 256-cycle table clear and the lane handshakes

  // PORTS
  logic core_clk = 0, tapa_fclk = 0, tapb_fclk = 0, ring_clk = 0;
  logic core_rst_n, tapa_rst_n, tapb_rst_n, ring_rst_n;
  wire [12:0] scan_out;
  wire [39:0] pt_out_ctrl;
  wire [511:0] pt_out_data;
  wire [127:0] rec_data;
  wire [7:0] ring_out_data;
  wire rec_valid, ring_out_valid;

  flow_stitcher dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tapa_fclk       (tapa_fclk),
    .tapa_rst_n      (tapa_rst_n),
    .tapa_lane_data  (96'd0),
    .tapa_lane_valid (1'b0),
    .tapa_lane_first (1'b0),
    .tapb_fclk       (tapb_fclk),
    .tapb_rst_n      (tapb_rst_n),
    .tapb_lane_data  (96'd0),
    .tapb_lane_valid (1'b0),
    .tapb_lane_first (1'b0),
    .pt_in_data      (512'd0),
    .pt_in_ctrl      (40'd0),
    .pt_out_data     (pt_out_data),
    .pt_out_ctrl     (pt_out_ctrl),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (8'd0),
    .ring_in_valid   (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .rec_data        (rec_data),
    .rec_valid       (rec_valid),
    .rec_ready       (1'b1),
    .scan_en         (1'b0),
    .scan_in         (13'd0),
    .scan_out        (scan_out)
  );

  // CLOCKS
  // The phases differ so that no two domains share an edge.
  initial begin
    #0.2;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #0.35;
    forever #(TAP_PERIOD / 2) tapa_fclk = ~tapa_fclk;
  end

  initial begin
    #0.55;
    forever #(TAP_PERIOD / 2) tapb_fclk = ~tapb_fclk;
  end

  initial begin
    #1.1;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // RESETS
  int phase = 0;   // 0 asserting, 1 in reset, 2 released

  initial begin
    {core_rst_n, tapa_rst_n, tapb_rst_n, ring_rst_n} = 4'b0000;
    #(RESET_SETTLED) phase = 1;
    #(RESET_RELEASE - RESET_SETTLED);
    {core_rst_n, tapa_rst_n, tapb_rst_n, ring_rst_n} = 4'b1111;
    phase = 2;
  end

  // CONTROL OUTPUTS
  // In reset the three outputs that the interface names must read 0. After release every control
  // output must stay known.
  logic [39:0] pt_out_ctrl_in_reset;
  logic rec_valid_in_reset, ring_out_valid_in_reset;
  logic [7:0] ring_out_data_in_reset;
  real rec_valid_bad = -1, pt_out_ctrl_bad = -1, ring_out_valid_bad = -1, ring_out_data_bad = -1;

  always @(negedge core_clk) begin
    if (phase == 1) begin
      rec_valid_in_reset = rec_valid;
      pt_out_ctrl_in_reset = pt_out_ctrl;
      if (rec_valid !== 1'b0 && rec_valid_bad < 0) rec_valid_bad = $realtime;
      if (pt_out_ctrl !== 40'd0 && pt_out_ctrl_bad < 0) pt_out_ctrl_bad = $realtime;
    end else if (phase == 2) begin
      if ($isunknown(rec_valid) && rec_valid_bad < 0) rec_valid_bad = $realtime;
      if ($isunknown(pt_out_ctrl) && pt_out_ctrl_bad < 0) pt_out_ctrl_bad = $realtime;
    end
  end

  always @(negedge ring_clk) begin
    if (phase == 1) begin
      ring_out_valid_in_reset = ring_out_valid;
      ring_out_data_in_reset = ring_out_data;
      if (ring_out_valid !== 1'b0 && ring_out_valid_bad < 0) ring_out_valid_bad = $realtime;
    end else if (phase == 2) begin
      if ($isunknown(ring_out_valid) && ring_out_valid_bad < 0) ring_out_valid_bad = $realtime;
      if ($isunknown(ring_out_data) && ring_out_data_bad < 0) ring_out_data_bad = $realtime;
    end
  end

  // RECORD SEQUENCE BIT
  // From release 1.3 rec_data[48] comes from a spare flop without a reset pin, which the core reset
  // clears synchronously. With +sequence_bit it must read 0 at the last sample before release and
  // stay known after it. On earlier releases the bit is data without a reset.
  bit check_sequence;
  logic sequence_in_reset;
  real sequence_bad = -1, sequence_reset_bad = -1;

  initial check_sequence = $test$plusargs("sequence_bit");

  always @(negedge core_clk) begin
    if (phase == 1) begin
      sequence_in_reset = rec_data[48];
      sequence_reset_bad = rec_data[48] === 1'b0 ? -1 : $realtime;
    end else if (phase == 2) begin
      if ($isunknown(rec_data[48]) && sequence_bad < 0) sequence_bad = $realtime;
    end
  end

  // REPORT
  int failed = 0;

  task automatic report(string name, int width, logic [63:0] in_reset, logic [63:0] after, real bad,
                        string fault = "unknown or not 0 from");
    string verdict = bad < 0 ? "PASS" : $sformatf("FAIL: %s %0.3f ns", fault, bad);
    if (bad >= 0) failed++;
    $display("control %s width %0d in reset %0h after reset %0h %s", name, width, in_reset, after, verdict);
  endtask

  function automatic int unknown_bits(logic [511:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  initial begin
    #(RESET_RELEASE + RUN_AFTER);
    report("rec_valid", 1, 64'(rec_valid_in_reset), 64'(rec_valid), rec_valid_bad);
    report("ring_out_valid", 1, 64'(ring_out_valid_in_reset), 64'(ring_out_valid), ring_out_valid_bad);
    report("ring_out_data", 8, 64'(ring_out_data_in_reset), 64'(ring_out_data), ring_out_data_bad);
    report("pt_out_ctrl", 40, 64'(pt_out_ctrl_in_reset), 64'(pt_out_ctrl), pt_out_ctrl_bad);
    if (check_sequence) begin
      if (sequence_reset_bad >= 0) begin
        report("rec_data[48]", 1, 64'(sequence_in_reset), 64'(rec_data[48]), sequence_reset_bad,
               "not 0 at the end of reset, last sampled at");
      end else begin
        report("rec_data[48]", 1, 64'(sequence_in_reset), 64'(rec_data[48]), sequence_bad, "unknown from");
      end
    end
    $display("data rec_data width 128 unknown bits %0d", unknown_bits(512'(rec_data), 128));
    $display("data pt_out_data width 512 unknown bits %0d", unknown_bits(pt_out_data, 512));
    $display("four state done: %0d control outputs, %0d failed, released at %0.1f ns, sampled to %0.1f ns",
             check_sequence ? 5 : 4, failed, RESET_RELEASE, RESET_RELEASE + RUN_AFTER);
    $finish;
  end

endmodule
