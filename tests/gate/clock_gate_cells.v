// Clock gate cells of the kit for two-state simulation, whose Liberty view gives no usable function.

// Latch open while CLK is low, gated clock behind it
module clock_gate_model (output GCLK, input ENA, SE, CLK);
  reg enable_held;
  always @(CLK or ENA or SE)
    if (!CLK) enable_held = ENA | SE;
  assign GCLK = CLK & enable_held;
endmodule

// CELL NAMES
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); clock_gate_model u_model (GCLK, ENA, SE, CLK); endmodule
module ICGx2_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); clock_gate_model u_model (GCLK, ENA, SE, CLK); endmodule
module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); clock_gate_model u_model (GCLK, ENA, SE, CLK); endmodule
module ICGx3_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); clock_gate_model u_model (GCLK, ENA, SE, CLK); endmodule
module ICGx4_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); clock_gate_model u_model (GCLK, ENA, SE, CLK); endmodule
module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); clock_gate_model u_model (GCLK, ENA, SE, CLK); endmodule
module ICGx5_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); clock_gate_model u_model (GCLK, ENA, SE, CLK); endmodule
module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); clock_gate_model u_model (GCLK, ENA, SE, CLK); endmodule
module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); clock_gate_model u_model (GCLK, ENA, SE, CLK); endmodule
module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK); clock_gate_model u_model (GCLK, ENA, SE, CLK); endmodule
