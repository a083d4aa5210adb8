// Lane B's input FIFO from the power-on reset, under the interface's clock and reset rules.
module gate_proof (
  input  logic        tapb_fclk,
  input  logic        tapb_rst_n,
  input  logic [95:0] tapb_lane_data,
  input  logic        tapb_lane_valid,
  input  logic        tapb_lane_first,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rd_pop
);

  localparam int DEPTH = 6;
  localparam int WIDTH = 2;       // one bit from each beat

  // DESIGN
  logic         tapb_reset_n;
  logic         core_reset_n;
  logic         tapb_open;
  logic         tapb_desc_valid;
  logic [191:0] tapb_desc;
  logic         tapb_seq_error;
  logic         rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic         drop_event;
  logic         seq_error_event;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n_sync  (core_reset_n)
  );

  reset_sync u_tapb_reset_sync (
    .clk         (tapb_fclk),
    .async_rst_n (tapb_rst_n),
    .rst_n_sync  (tapb_reset_n)
  );

  tap_capture u_tapb_capture (
    .clk        (tapb_fclk),
    .lane_data  (tapb_lane_data),
    .lane_valid (tapb_lane_valid),
    .lane_first (tapb_lane_first),
    .open       (tapb_open),
    .desc_valid (tapb_desc_valid),
    .desc       (tapb_desc),
    .seq_error  (tapb_seq_error)
  );

  async_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_tapb_fifo (
    .test_enable     (1'b0),
    .wr_clk          (tapb_fclk),
    .wr_rst_n        (tapb_reset_n),
    .wr_valid        (tapb_desc_valid),
    .wr_data         ({tapb_desc[96], tapb_desc[8]}),
    .wr_seq_error    (tapb_seq_error),
    .wr_open         (tapb_open),
    .rd_clk          (core_clk),
    .rd_rst_n        (core_reset_n),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_pop          (rd_pop),
    .drop_event      (drop_event),
    .seq_error_event (seq_error_event)
  );

  // CLOCKS AND RESETS
  clock_reset_rules u_rules (
    .tapb_fclk  (tapb_fclk),
    .tapb_rst_n (tapb_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n)
  );

endmodule
