// Lane capture at the pins and pairing of beats into descriptors.
module tap_capture (
  input  logic         clk,
  input  logic [95:0]  lane_data,
  input  logic         lane_valid,
  input  logic         lane_first,
  input  logic         open,          // FIFO write side out of reset and handshake
  output logic         desc_valid,
  output logic [191:0] desc,
  output logic         seq_error
);

  // CAPTURE FLOPS
  // Pins go straight into flops without reset, so the lane window sees one flop setup.
  logic [95:0] capture_data;
  logic        capture_valid;
  logic        capture_first;

  always_ff @(posedge clk) begin
    capture_data <= lane_data;
    capture_valid <= lane_valid;
    capture_first <= lane_first;
  end

  // BEAT PAIRING
  logic        first_beat;
  logic        second_beat;
  logic        held_valid;
  logic [95:0] held_data;

  assign first_beat = open && capture_valid && capture_first;
  assign second_beat = open && capture_valid && !capture_first;

  // A closed lane also covers its own reset.
  always_ff @(posedge clk) begin
    if (!open) begin
      held_valid <= 1'b0;
    end else if (first_beat) begin
      held_valid <= 1'b1;
    end else if (second_beat) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      held_data <= capture_data;
    end
  end

  // DESCRIPTOR
  assign desc_valid = second_beat && held_valid;
  assign desc = {held_data, capture_data};
  assign seq_error = (first_beat && held_valid) || (second_beat && !held_valid);

endmodule
