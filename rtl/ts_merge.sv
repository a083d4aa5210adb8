// Timestamp merge of the two reorder-buffer heads into the core pipeline.
module ts_merge
  import fs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // reorder buffer heads
  input  logic         a_head_valid,
  input  logic [191:0] a_head_desc,
  input  logic         a_full,
  input  logic         a_waiting,       // lane A holds a descriptor, head or not
  output logic         a_head_pop,
  input  logic         b_head_valid,
  input  logic [191:0] b_head_desc,
  input  logic         b_full,
  input  logic         b_waiting,
  output logic         b_head_pop,

  // configuration
  input  logic [7:0]   idle_timeout,
  input  logic [7:0]   now_eighths,     // core cycle count bits 10:3

  // admission holds
  input  logic [4:0]   queue_count,
  input  logic [4:0]   wb_count,
  input  logic         cm_done,
  input  logic         merge_hold,

  // merge output register
  output logic         m_valid,
  output logic [191:0] m_desc,
  output logic         m_lane          // 0 for lane A
);

  desc_t a_head;
  desc_t b_head;

  assign a_head = a_head_desc;
  assign b_head = b_head_desc;

  // ORDER
  logic [47:0] ts_difference;
  logic        a_before_b;
  logic        a_aged;
  logic        b_aged;
  logic        pick_a;
  logic        pick_b;

  // equal timestamps go to lane A
  assign ts_difference = a_head.timestamp - b_head.timestamp;
  assign a_before_b = ts_difference[47] || (ts_difference == 48'd0);

  // AGE WINDOW
  // A head is young while its arrival lies in the window (now - idle_timeout, now], taken modulo 256,
  // which is empty for an idle timeout of 0. The window is registered one cycle ahead for both values
  // that now_eighths can take next, so the admit decision starts from flops and not from the
  // configuration register. A step shows as a change of now_eighths bit 0.
  logic            now_last_lsb;
  logic            now_stepped;
  logic [1:0][7:0] now_ahead;
  logic [1:0][8:0] low_ahead;
  logic [1:0]      window_wraps;
  logic [1:0][7:0] window_low;
  logic [1:0][7:0] window_high;

  assign now_ahead[0] = now_eighths;
  assign now_ahead[1] = now_eighths + 8'd1;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      low_ahead[s] = {1'b0, now_ahead[s]} - {1'b0, idle_timeout};
    end
  end

  always_ff @(posedge clk) begin
    now_last_lsb <= now_eighths[0];
    for (int s = 0; s < 2; s++) begin
      window_wraps[s] <= low_ahead[s][8];
      window_low[s] <= low_ahead[s][7:0];
      window_high[s] <= now_ahead[s];
    end
  end

  assign now_stepped = now_eighths[0] ^ now_last_lsb;

  function automatic logic young(input logic [7:0] arrival, input logic wraps, input logic [7:0] low,
                                 input logic [7:0] high);
    logic above_low;
    logic below_high;
    above_low = (arrival > low);
    below_high = (arrival <= high);
    return wraps ? (above_low || below_high) : (above_low && below_high);
  endfunction

  logic [1:0] a_young;
  logic [1:0] b_young;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      a_young[s] = young(a_head.arrival, window_wraps[s], window_low[s], window_high[s]);
      b_young[s] = young(b_head.arrival, window_wraps[s], window_low[s], window_high[s]);
    end
  end

  assign a_aged = !a_young[now_stepped];
  assign b_aged = !b_young[now_stepped];

  // A lane whose head is still being refilled counts as waiting, so the other lane holds.
  assign pick_a = a_head_valid && (b_head_valid ? a_before_b : (!b_waiting && (a_aged || a_full)));
  assign pick_b = b_head_valid && (a_head_valid ? !a_before_b : (!a_waiting && (b_aged || b_full)));

  // HOLDS
  desc_t      m_next;
  logic [3:0] in_flight;          // admitted descriptors in M to C4
  logic [8:0] admit_history;      // bit n: admitted n + 1 cycles ago
  logic       cm_inflight;
  logic       credits_ok;
  logic       buffer_ok;
  logic       hold;
  logic       admit;

  assign credits_ok = ({1'b0, in_flight} + queue_count) <= 5'd15;
  assign buffer_ok = ({1'b0, in_flight} + wb_count) <= 5'd15;
  assign hold = merge_hold || cm_inflight || !credits_ok || !buffer_ok;
  assign admit = !hold && (pick_a || pick_b);

  assign a_head_pop = admit && pick_a;
  assign b_head_pop = admit && pick_b;

  // CM hold, decoded per lane ahead of the pick
  logic a_cm_serial;
  logic b_cm_serial;

  assign a_cm_serial = fs_is_cm_serial(a_head.qp, a_head.opcode);
  assign b_cm_serial = fs_is_cm_serial(b_head.qp, b_head.opcode);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_history <= '0;
      in_flight <= '0;
      cm_inflight <= 1'b0;
    end else begin
      admit_history <= {admit_history[7:0], admit};
      in_flight <= in_flight + {3'd0, admit} - {3'd0, admit_history[8]};
      if (cm_done) begin
        cm_inflight <= 1'b0;
      end else if ((a_head_pop && a_cm_serial) || (b_head_pop && b_cm_serial)) begin
        cm_inflight <= 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  assign m_next = pick_a ? a_head : b_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      m_desc <= m_next;
      m_lane <= !pick_a;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(admit && (merge_hold || cm_inflight || !credits_ok || !buffer_ok)));
  assert property (@(posedge clk) disable iff (!rst_n) !(pick_a && pick_b));
  assert property (@(posedge clk) disable iff (!rst_n) !(cm_done && !cm_inflight));
  assert property (@(posedge clk) disable iff (!rst_n) in_flight == 4'($countones(admit_history)));
  assert property (@(posedge clk) disable iff (!rst_n) (now_eighths - $past(now_eighths)) <= 8'd1);
  assert property (@(posedge clk) disable iff (!rst_n) a_head_valid |-> (a_aged == (8'(now_eighths - a_head.arrival) >= $past(idle_timeout))));
  assert property (@(posedge clk) disable iff (!rst_n) b_head_valid |-> (b_aged == (8'(now_eighths - b_head.arrival) >= $past(idle_timeout))));

endmodule
