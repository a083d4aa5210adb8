module ring_master (
  input  logic       ring_clk,
  input  longint     core_cycle,
  output logic [7:0] in_data,
  output logic       in_valid,
  input  logic [7:0] out_data,
  input  logic       out_valid
);
  import stitch_model_pkg::*;

  ring_frame_t frames[$];        // frames seen on ring_out
  bit [7:0]    partial[$];
  longint      partial_cycle;
  longint      partial_core_cycle;
  longint      edge_core_cycle;  // core cycle count at the previous rising edge
  longint      cycle;
  int          broken;           // output frames cut short
  bit          in_reset;         // bench view of the ring reset, set by the top
  bit          trace;
  rng          noise;

  initial begin
    noise = new(64'hC0C0_0003);
    in_data = 0;
    in_valid = 0;
    cycle = 0;
    edge_core_cycle = 0;
    broken = 0;
    in_reset = 1;
    trace = $test$plusargs("ring_trace");
  end

  // OUTPUT MONITOR

  always @(posedge ring_clk) begin
    cycle++;
    if (trace && (in_valid || out_valid))
      $display("ring cycle %0d: in %b %h out %b %h", cycle, in_valid, in_data, out_valid, out_data);
    if (out_valid === 1'b1) begin
      if (partial.size() == 0) begin
        partial_cycle = cycle;
        partial_core_cycle = edge_core_cycle;
      end
      partial.push_back(out_data);
      if (partial.size() == 6) begin
        ring_frame_t f;
        foreach (f.bytes[i])
          f.bytes[i] = partial[i];
        f.cycle = partial_cycle;
        f.core_cycle = partial_core_cycle;
        frames.push_back(f);
        partial.delete();
      end
    end else if (partial.size() > 0) begin
      if (!in_reset) begin
        broken++;
        $display("ring_out: a frame stopped after %0d bytes at ring cycle %0d (%0.1f ns)", partial.size(), cycle, $realtime);
      end
      partial.delete();
    end
    edge_core_cycle = core_cycle;
  end

  // SENDING

  // Bytes to drive, one per cycle; -1 stands for an idle cycle
  int outgoing[$];

  always @(negedge ring_clk) begin
    if (outgoing.size() > 0) begin
      int value;
      value = outgoing.pop_front();
      in_valid <= value >= 0;
      in_data <= value >= 0 ? 8'(value) : noise.next();
    end else begin
      in_valid <= 1'b0;
    end
  end

  // Queues bytes and returns at once
  function automatic void post_bytes(bit [7:0] bytes[$], int idle_after = 1);
    foreach (bytes[i])
      outgoing.push_back(bytes[i]);
    repeat (idle_after)
      outgoing.push_back(-1);
  endfunction

  // Returns once every queued byte has been driven
  task automatic wait_sent();
    while (outgoing.size() > 0) begin
      @(negedge ring_clk);
      #0.1;
    end
  endtask

  task automatic send_bytes(bit [7:0] bytes[$], int idle_after = 1);
    post_bytes(bytes, idle_after);
    wait_sent();
  endtask

  function automatic void make_frame(output bit [7:0] bytes[$], input bit done, input bit [6:0] hop,
                                     input bit write, input bit busy, input bit [5:0] address,
                                     input bit [31:0] data);
    bytes.delete();
    bytes.push_back({done, hop});
    bytes.push_back({write, busy, address});
    bytes.push_back(data[31:24]);
    bytes.push_back(data[23:16]);
    bytes.push_back(data[15:8]);
    bytes.push_back(data[7:0]);
  endfunction

  function automatic void post_frame(bit done, bit [6:0] hop, bit write, bit busy, bit [5:0] address,
                                     bit [31:0] data, int idle_after = 1);
    bit [7:0] bytes[$];
    make_frame(bytes, done, hop, write, busy, address, data);
    post_bytes(bytes, idle_after);
  endfunction

  task automatic send_frame(bit done, bit [6:0] hop, bit write, bit busy, bit [5:0] address,
                            bit [31:0] data, int idle_after = 1);
    post_frame(done, hop, write, busy, address, data, idle_after);
    wait_sent();
  endtask

  // Waits for the next frame on ring_out; returns 0 on time-out
  task automatic receive(output ring_frame_t f, input int limit = 2000);
    int waited;
    waited = 0;
    while (frames.size() == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    #0.1;
    if (frames.size() == 0) begin
      f.cycle = -1;
      f.core_cycle = -1;
      return;
    end
    f = frames.pop_front();
  endtask

endmodule
