// Trigger sequencer and capture decision
module top_trigger (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        cfg_trig_arm,
  input  logic        cfg_trig_mode,
  input  logic        cfg_trig_stop,
  input  logic [15:0] cfg_post_count,
  input  logic [20:0] cfg_trig_stage0,
  input  logic [20:0] cfg_trig_stage1,
  input  logic [20:0] cfg_trig_stage2,

  input  logic        event_valid,
  input  logic        event_trig,
  input  logic [1:0]  event_lane,
  input  logic [14:0] event_hits,
  output logic        event_capture,
  output logic        event_fire,

  output logic [1:0]  trig_state,
  output logic        trig_fired,
  output logic        trig_stopped,
  output logic        trig_out
);

  localparam logic [1:0] TRIGGERED = 2'd3;

  logic        arm_prev_q;
  logic [1:0]  state_q;
  logic        fired_q;
  logic        stopped_q;
  // Post count plus one, so that the stop compare needs no adder
  logic [16:0] post_plus_q;

  logic        rearm;
  logic [1:0]  state_now;
  logic        stopped_now;
  logic [16:0] post_plus_now;
  logic [20:0] condition [3];
  logic [3:0]  lane_mask [3];
  logic [2:0]  stage_match;
  logic        match;
  logic        step;
  logic [1:0]  state_after;
  logic        stop_on_entry;
  logic        stopped_before;
  logic        counted;

  // An arm write from 0 to 1 restarts the sequence. An event in that same cycle sees the new values.
  assign rearm = cfg_trig_arm && !arm_prev_q;
  assign state_now = rearm ? 2'd0 : state_q;
  assign stopped_now = rearm ? 1'b0 : stopped_q;
  assign post_plus_now = rearm ? 17'd1 : post_plus_q;

  // Match all three stage conditions, then take the present one
  assign condition[0] = cfg_trig_stage0;
  assign condition[1] = cfg_trig_stage1;
  assign condition[2] = cfg_trig_stage2;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      lane_mask[s] = condition[s][3:0];
      if (event_trig) begin
        stage_match[s] = condition[s][20] || condition[s][19];
      end else begin
        stage_match[s] = condition[s][20] || (lane_mask[s][event_lane] && ((event_hits & condition[s][18:4]) != 15'd0));
      end
    end
  end

  assign match = (state_now == 2'd0) ? stage_match[0] : ((state_now == 2'd1) ? stage_match[1] : stage_match[2]);

  // Step first, then decide the capture
  assign step = event_valid && cfg_trig_arm && (state_now != TRIGGERED) && match;
  assign state_after = state_now + {1'b0, step};
  assign event_fire = step && (state_now == 2'd2);
  assign stop_on_entry = event_fire && cfg_trig_stop && (cfg_post_count == 16'd0);
  assign stopped_before = stopped_now || stop_on_entry;

  always_comb begin
    if (cfg_trig_mode) begin
      event_capture = !event_trig && (state_after == TRIGGERED) && !stopped_before;
    end else begin
      event_capture = !event_trig && !stopped_before;
    end
  end

  assign counted = event_valid && event_capture && cfg_trig_stop && (state_after == TRIGGERED);

  // Update sequencer state
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      arm_prev_q <= 1'b0;
      state_q <= 2'd0;
      fired_q <= 1'b0;
      stopped_q <= 1'b0;
      post_plus_q <= 17'd1;
      trig_out <= 1'b0;
    end else begin
      arm_prev_q <= cfg_trig_arm;
      trig_out <= event_valid && event_fire;
      if (!cfg_trig_arm) begin
        state_q <= 2'd0;
      end else if (event_valid) begin
        state_q <= state_after;
      end else begin
        state_q <= state_now;
      end
      if (event_valid && event_fire) begin
        fired_q <= 1'b1;
      end else if (rearm) begin
        fired_q <= 1'b0;
      end
      if (counted) begin
        post_plus_q <= post_plus_now + 17'd1;
      end else begin
        post_plus_q <= post_plus_now;
      end
      if (event_valid && stop_on_entry) begin
        stopped_q <= 1'b1;
      end else if (counted && (post_plus_now >= {1'b0, cfg_post_count})) begin
        stopped_q <= 1'b1;
      end else begin
        stopped_q <= stopped_now;
      end
    end
  end

  assign trig_state = state_q;
  assign trig_fired = fired_q;
  assign trig_stopped = stopped_q;

endmodule
