// Merge-to-pins and lane-to-merge latency probe, bound into the stitcher beside the bench.
module latency_probe (
  input logic         core_clk,
  input logic         core_reset_n,
  input logic         tapa_fclk,
  input logic         tapa_lane_valid,
  input logic         tapa_lane_first,
  input logic [95:0]  tapa_lane_data,
  input logic         tapb_fclk,
  input logic         tapb_lane_valid,
  input logic         tapb_lane_first,
  input logic [95:0]  tapb_lane_data,
  input logic         m_valid,
  input logic [191:0] m_desc,
  input logic         m_lane,
  input logic         record_valid,
  input logic [127:0] record_data,
  input logic [4:0]   queue_count,
  input logic         rec_valid,
  input logic [127:0] rec_data,
  input logic         rec_ready
);

  typedef struct {
    logic [47:0] ts;
    longint      cycle;
  } stamp_t;

  typedef struct {
    logic        lane;
    logic [47:0] ts;
    longint      cycle;
    bit          clear;       // no record ahead of it in the queue and rec_ready high since the merge
  } merged_t;

  // SETTINGS
  int limit;
  int bench_lane_to_merge;

  initial begin
    if (!$value$plusargs("latency_limit=%d", limit))
      limit = -1;
    bench_lane_to_merge = flow_stitcher_tb.LANE_TO_MERGE_CYCLES;
  end

  // LANE PINS
  // A descriptor is sent at the rising edge of its lane clock that takes its second beat. Its cycle is
  // the bench's core cycle count at that edge, as the bench itself takes it.
  stamp_t      sent[2][$];
  logic [47:0] first_ts[2];
  bit          first_seen[2] = '{0, 0};

  function automatic void lane_beat(bit lane, logic valid, logic first, logic [95:0] data);
    if (valid !== 1'b1)
      return;
    if (first) begin
      first_ts[lane] = data[95:48];
      first_seen[lane] = 1;
    end else if (first_seen[lane]) begin
      sent[lane].push_back('{ts: first_ts[lane], cycle: flow_stitcher_tb.core_cycle});
      first_seen[lane] = 0;
    end
  endfunction

  always @(posedge tapa_fclk)
    lane_beat(1'b0, tapa_lane_valid, tapa_lane_first, tapa_lane_data);

  always @(posedge tapb_fclk)
    lane_beat(1'b1, tapb_lane_valid, tapb_lane_first, tapb_lane_data);

  // CORE SIDE
  // Each cycle is numbered by the bench's count of rising edges before it, read at its falling edge,
  // and judged at the rising edge that ends it, where rec_ready has its final value.
  merged_t merged[$];
  longint  lane_to_merge_least = -1;
  longint  lane_to_merge_most = -1;
  longint  lane_to_merge_count = 0;
  longint  latency_most = -1;
  longint  latency_most_all = -1;
  longint  latency_counted = 0;
  longint  latency_histogram[16];
  longint  records_seen = 0;
  longint  unmatched_records = 0;
  longint  unmatched_merges = 0;
  longint  cycles = 0;
  bit      record_last = 0;
  bit      taken_last = 0;
  bit      ready_since_merge = 1;

  initial
    foreach (latency_histogram[i])
      latency_histogram[i] = 0;

  longint now = -1;

  always @(negedge core_clk)
    now = flow_stitcher_tb.core_cycle;

  always @(posedge core_clk) begin
    if (now < 0 || core_reset_n !== 1'b1) begin
      merged.delete();
      record_last = 0;
      taken_last = 0;
    end else begin
      cycles++;

      // every merge output against its lane's sent descriptors, oldest first
      if (m_valid === 1'b1) begin
        merged_t m;
        bit      found;
        m.lane = m_lane;
        m.ts = m_desc[191:144];
        m.cycle = now;
        m.clear = 1;
        found = 0;
        while (sent[m.lane].size() > 0 && !found) begin
          stamp_t s;
          s = sent[m.lane].pop_front();
          if (s.ts == m.ts) begin
            found = 1;
            if (lane_to_merge_least < 0 || now - s.cycle < lane_to_merge_least)
              lane_to_merge_least = now - s.cycle;
            if (now - s.cycle > lane_to_merge_most)
              lane_to_merge_most = now - s.cycle;
            lane_to_merge_count++;
          end
        end
        if (!found)
          unmatched_merges++;
        merged.push_back(m);
      end

      // Backpressure only adds time in the record queue, so a record counts when rec_ready stayed high
      // from its merge cycle on and it found no record ahead of it that stays in the queue.
      if (rec_ready !== 1'b1)
        foreach (merged[i])
          merged[i].clear = 0;
      if (record_valid === 1'b1 && int'(queue_count) - int'(rec_valid === 1'b1 && rec_ready === 1'b1) > 0) begin
        foreach (merged[i]) begin
          if (merged[i].lane == record_data[117] && merged[i].ts == record_data[47:0]) begin
            merged[i].clear = 0;
            break;
          end
        end
      end

      // a record is first presented when rec_valid rises or the record before it was taken
      if (rec_valid === 1'b1 && (!record_last || taken_last)) begin
        bit found;
        records_seen++;
        found = 0;
        while (merged.size() > 0 && !found) begin
          merged_t m;
          m = merged.pop_front();
          if (m.lane == rec_data[117] && m.ts == rec_data[47:0]) begin
            found = 1;
            if (now - m.cycle > latency_most_all)
              latency_most_all = now - m.cycle;
            if (m.clear) begin
              longint latency;
              latency = now - m.cycle;
              latency_counted++;
              if (latency > latency_most)
                latency_most = latency;
              latency_histogram[latency > 15 ? 15 : latency]++;
            end
          end
        end
        if (!found)
          unmatched_records++;
      end
      record_last = rec_valid === 1'b1;
      taken_last = rec_valid === 1'b1 && rec_ready === 1'b1;
    end
  end

  // VERDICT
  final begin
    string verdict;
    verdict = "PASS";
    $display("LATENCY PROBE cycles %0d records %0d counted %0d merge_to_pins_most %0d limit %0d with_backpressure_most %0d",
             cycles, records_seen, latency_counted, latency_most, limit, latency_most_all);
    for (int i = 0; i < 16; i++)
      if (latency_histogram[i] > 0)
        $display("LATENCY PROBE merge_to_pins %0d%s cycles: %0d records", i, i == 15 ? " or more" : "", latency_histogram[i]);
    $display("LATENCY PROBE lane_to_merge %0d to %0d over %0d descriptors, bench constant %0d",
             lane_to_merge_least, lane_to_merge_most, lane_to_merge_count, bench_lane_to_merge);
    if (limit < 0) begin
      $display("LATENCY PROBE FAULT setup: no +latency_limit given");
      verdict = "FAIL";
    end else if (latency_most > limit) begin
      $display("LATENCY PROBE FAULT limit: a record reached the pins %0d cycles after its merge, above the limit of %0d", latency_most, limit);
      verdict = "FAIL";
    end
    if (latency_counted == 0) begin
      $display("LATENCY PROBE FAULT records: no record without backpressure");
      verdict = "FAIL";
    end
    // A run may lack a descriptor that goes straight through, so equality is judged over all runs.
    if (lane_to_merge_least < 0 || lane_to_merge_least < bench_lane_to_merge) begin
      $display("LATENCY PROBE FAULT lane: the fewest cycles from lane to merge are %0d, below the bench's LANE_TO_MERGE_CYCLES of %0d",
               lane_to_merge_least, bench_lane_to_merge);
      verdict = "FAIL";
    end
    if (unmatched_records > 0 || unmatched_merges > 0) begin
      $display("LATENCY PROBE FAULT match: %0d records matched no merged descriptor and %0d merged descriptors no sent one",
               unmatched_records, unmatched_merges);
      verdict = "FAIL";
    end
    $display("LATENCY PROBE %s", verdict);
  end

endmodule

bind flow_stitcher latency_probe u_latency_probe (
  .core_clk        (core_clk),
  .core_reset_n    (core_reset_n),
  .tapa_fclk       (tapa_fclk),
  .tapa_lane_valid (tapa_lane_valid),
  .tapa_lane_first (tapa_lane_first),
  .tapa_lane_data  (tapa_lane_data),
  .tapb_fclk       (tapb_fclk),
  .tapb_lane_valid (tapb_lane_valid),
  .tapb_lane_first (tapb_lane_first),
  .tapb_lane_data  (tapb_lane_data),
  .m_valid         (m_valid),
  .m_desc          (m_desc),
  .m_lane          (m_lane),
  .record_valid    (record_valid),
  .record_data     (record_data),
  .queue_count     (queue_count),
  .rec_valid       (rec_valid),
  .rec_data        (rec_data),
  .rec_ready       (rec_ready)
);
