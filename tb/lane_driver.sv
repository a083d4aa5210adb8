module lane_driver #(
  parameter bit LANE = 0
) (
  input  logic        fclk,
  input  longint      core_cycle,
  output logic [95:0] lane_data,
  output logic        lane_valid,
  output logic        lane_first
);
  import stitch_model_pkg::*;

  lane_queue   q;                // set by the bench before the first clock edge
  longint      completed;        // descriptors driven whole
  rng          noise;

  // current item
  lane_item_t  item;
  bit          active;
  int          phase;            // 0 idle before, 1 first beat, 2 idle between, 3 second beat
  int          wait_left;
  realtime     first_time;
  longint      first_cycle;

  // what is on the pins for the coming rising edge
  int          driven_kind;      // 0 idle, 1 first beat, 2 second beat
  bit          driven_complete;
  lane_item_t  driven_item;

  initial begin
    noise = new(LANE ? 64'hB0B0_0002 : 64'hA0A0_0001);
    completed = 0;
    active = 0;
    phase = 0;
    wait_left = 0;
    driven_kind = 0;
    driven_complete = 0;
    lane_valid = 0;
    lane_first = 0;
    lane_data = '0;
  end

  function automatic bit idle();
    return q.items.size() == 0 && !active && driven_kind == 0;
  endfunction

  function automatic bit [47:0] stamp_now(longint offset);
    longint ns;
    ns = longint'($realtime) + offset;
    if (q.ts_step > 1)
      ns = ns / q.ts_step * q.ts_step;
    return q.ts_base + 48'(ns);
  endfunction

  task automatic drive_idle();
    lane_valid <= 1'b0;
    lane_first <= noise.chance(50);
    lane_data <= {noise.next(), noise.next(), noise.next()};
    driven_kind = 0;
  endtask

  // BEATS

  // New values are launched on the falling edge, half a period from the sampling edge
  always @(negedge fclk) begin
    driven_complete = 0;
    if (!active && q.items.size() > 0) begin
      item = q.items.pop_front();
      active = 1;
      phase = 0;
      wait_left = item.idle_before;
    end
    if (!active) begin
      drive_idle();
    end else begin
      if (phase == 0 && wait_left == 0)
        phase = item.idle_only ? 4 : (item.second_only ? 3 : 1);
      if (phase == 2 && wait_left == 0)
        phase = 3;
      case (phase)
        0, 2: begin
          drive_idle();
          wait_left--;
        end
        1: begin
          if (item.stamp)
            item.desc.ts = stamp_now(item.stamp_offset);
          q.last_stamped_tag = item.tag;
          q.last_stamped_ts = item.desc.ts;
          lane_valid <= 1'b1;
          lane_first <= 1'b1;
          lane_data <= item.desc[191:96];
          driven_kind = 1;
          if (item.first_only) begin
            active = 0;
          end else begin
            phase = 2;
            wait_left = item.idle_between;
          end
        end
        3: begin
          if (item.second_only)
            q.last_stamped_tag = item.tag;
          lane_valid <= 1'b1;
          lane_first <= 1'b0;
          lane_data <= item.desc[95:0];
          driven_kind = 2;
          driven_complete = !item.second_only;
          driven_item = item;
          active = 0;
          if (!item.second_only)
            completed++;
        end
        default: begin
          drive_idle();
          q.last_stamped_tag = item.tag;
          active = 0;
        end
      endcase
    end
  end

  // SAMPLING EDGE

  always @(posedge fclk) begin
    if (driven_kind == 1) begin
      first_time = $realtime;
      first_cycle = core_cycle;
    end
    if (driven_kind == 2 && driven_complete) begin
      sent_desc_t s;
      s.desc = driven_item.desc;
      s.lane = LANE;
      s.tag = driven_item.tag;
      s.first_cycle = first_cycle;
      s.sent_cycle = core_cycle;
      s.first_time = first_time;
      s.sent_time = $realtime;
      q.sent.push_back(s);
      driven_complete = 0;
    end
    if (driven_kind == 2)
      driven_kind = 0;
  end

endmodule
