// Two register stages of the capture-buffer write bus.
module pass_through (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] in_data,
  input  logic [39:0]  in_ctrl,
  output logic [511:0] out_data,
  output logic [39:0]  out_ctrl
);

  // The floorplan places the stages by these register names.
  logic [511:0] pt_stage1_data;
  logic [39:0]  pt_stage1_ctrl;
  logic [511:0] pt_stage2_data;
  logic [39:0]  pt_stage2_ctrl;

  // DATA
  always_ff @(posedge clk) begin
    pt_stage1_data <= in_data;
    pt_stage2_data <= pt_stage1_data;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_stage1_ctrl <= '0;
      pt_stage2_ctrl <= '0;
    end else begin
      pt_stage1_ctrl <= in_ctrl;
      pt_stage2_ctrl <= pt_stage1_ctrl;
    end
  end

  assign out_data = pt_stage2_data;
  assign out_ctrl = pt_stage2_ctrl;

endmodule
