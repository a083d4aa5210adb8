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
  output logic         a_head_pop,
  input  logic         b_head_valid,
  input  logic [191:0] b_head_desc,
  input  logic         b_full,
  output logic         b_head_pop,

  // configuration
  input  logic [7:0]   idle_timeout,
  input  logic [7:0]   now_eighths,     // core cycle count bits 10:3

  // issue holds
  input  logic [4:0]   queue_count,
  input  logic [4:0]   wb_count,
  input  logic         cm_done,
  input  logic         hold_issue,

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
  logic [7:0]  a_age;
  logic [7:0]  b_age;
  logic        a_aged;
  logic        b_aged;
  logic        pick_a;
  logic        pick_b;

  // equal timestamps go to lane A
  assign ts_difference = a_head.timestamp - b_head.timestamp;
  assign a_before_b = ts_difference[47] || (ts_difference == 48'd0);

  assign a_age = now_eighths - a_head.arrival;
  assign b_age = now_eighths - b_head.arrival;
  assign a_aged = (a_age >= idle_timeout);
  assign b_aged = (b_age >= idle_timeout);

  assign pick_a = a_head_valid && (b_head_valid ? a_before_b : (a_aged || a_full));
  assign pick_b = b_head_valid && (a_head_valid ? !a_before_b : (b_aged || b_full));

  // HOLDS
  desc_t      m_next;
  logic [3:0] in_flight;          // issued descriptors in M to C4
  logic [8:0] issue_history;      // bit n: issued n + 1 cycles ago
  logic       cm_inflight;
  logic       credits_ok;
  logic       buffer_ok;
  logic       hold;
  logic       issue;

  assign credits_ok = ({1'b0, in_flight} + queue_count) <= 5'd15;
  assign buffer_ok = ({1'b0, in_flight} + wb_count) <= 5'd15;
  assign hold = hold_issue || cm_inflight || !credits_ok || !buffer_ok;
  assign issue = !hold && (pick_a || pick_b);

  assign a_head_pop = issue && pick_a;
  assign b_head_pop = issue && pick_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_history <= '0;
      in_flight <= '0;
      cm_inflight <= 1'b0;
    end else begin
      issue_history <= {issue_history[7:0], issue};
      in_flight <= in_flight + {3'd0, issue} - {3'd0, issue_history[8]};
      if (cm_done) begin
        cm_inflight <= 1'b0;
      end else if (issue && fs_is_cm_serial(m_next.qp, m_next.opcode)) begin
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
      m_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      m_desc <= m_next;
      m_lane <= !pick_a;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(issue && (hold_issue || cm_inflight || !credits_ok || !buffer_ok)));
  assert property (@(posedge clk) disable iff (!rst_n) !(pick_a && pick_b));
  assert property (@(posedge clk) disable iff (!rst_n) !(cm_done && !cm_inflight));
  assert property (@(posedge clk) disable iff (!rst_n) in_flight == 4'($countones(issue_history)));

endmodule
