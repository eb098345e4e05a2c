// Timestamp merge of the lanes and trig_in
module top_merge (
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic [47:0]   ts_now,
  input  logic          table_ready,
  input  logic          cfg_merge_enable,

  input  logic [3:0]    cap_valid,
  output logic [3:0]    cap_ready,
  input  logic [1023:0] cap_data,
  input  logic [3:0]    cap_first,
  input  logic [3:0]    cap_last,
  input  logic [191:0]  cap_watermark,

  input  logic          trig_in,

  output logic          out_valid,
  input  logic          out_ready,
  output logic          out_trig,
  output logic [1:0]    out_lane,
  output logic          out_first,
  output logic          out_last,
  output logic [255:0]  out_data
);

  localparam int LANES = 4;
  localparam int SOURCES = 5;
  localparam int DEPTH = 3;
  localparam int TRIG_DEPTH = 8;
  localparam int TRIG = 4;

  // Lane line buffers, entry 0 is the head
  // The first and last flags are one packed word per lane. As single-bit elements of a
  // two-dimensional array, sign-off's register comparison with the RTL could not prove them (run r11).
  logic [255:0]     buf_data   [LANES][DEPTH];
  logic [DEPTH-1:0] buf_first  [LANES];
  logic [DEPTH-1:0] buf_last   [LANES];
  logic [1:0]       buf_count  [LANES];
  logic [255:0]     next_data  [LANES][DEPTH];
  logic [DEPTH-1:0] next_first [LANES];
  logic [DEPTH-1:0] next_last  [LANES];
  logic [1:0]       next_count [LANES];
  logic [3:0]   ready_q;
  logic [3:0]   head_valid;
  logic [3:0]   head_first;
  logic [3:0]   head_last;
  logic [3:0]   lane_pop;
  logic [3:0]   lane_push;

  // trig_in port and pending events
  logic         trig_pin_q;
  logic         trig_prev_q;
  logic [1:0]   started_q;
  logic [47:0]  ts_prev_q;
  logic [47:0]  trig_ts [TRIG_DEPTH];
  logic [47:0]  next_trig_ts [TRIG_DEPTH];
  logic [3:0]   trig_count;
  logic [3:0]   next_trig_count;
  logic         trig_event;
  logic         trig_push;
  logic         trig_pop;

  // Each source's candidate and bound, for its head and for the entry behind it
  logic [SOURCES-1:0] head_candidate_q;
  logic [SOURCES-1:0] second_candidate_q;
  logic [47:0]        head_bound_q   [SOURCES];
  logic [47:0]        second_bound_q [SOURCES];
  logic [3:0]         next_head_candidate;
  logic [3:0]         next_second_candidate;
  logic [47:0]        next_head_bound   [LANES];
  logic [47:0]        next_second_bound [LANES];
  logic               next_trig_head_candidate;
  logic               next_trig_second_candidate;
  logic [47:0]        next_trig_head_bound;
  logic [47:0]        next_trig_second_bound;

  // Source that owns the output: its frame is being sent or starts next
  logic [SOURCES-1:0] owner_q;
  logic [SOURCES-1:0] owner_next;

  // Emission of this cycle
  logic         advance;
  logic         emit;
  logic         emit_last;
  logic         busy_after;
  logic [255:0] emit_data;

  // Candidates and bounds as they stand after this cycle's emission
  logic [SOURCES-1:0] candidate;
  logic [47:0]        bound [SOURCES];
  logic [SOURCES-1:0] eligible;
  logic [47:0]        difference;
  logic               decide;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      head_valid[j] = (buf_count[j] != 2'd0);
      head_first[j] = buf_first[j][0];
      head_last[j] = buf_last[j][0];
    end
  end

  // Send the owner's head line
  assign advance = !out_valid || out_ready;
  assign emit = owner_q[TRIG] || ((owner_q[3:0] & head_valid) != 4'd0);
  assign emit_last = owner_q[TRIG] || ((owner_q[3:0] & head_valid & head_last) != 4'd0);
  assign busy_after = emit ? !emit_last : (owner_q != '0);

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_pop[j] = advance && owner_q[j] && head_valid[j];
      lane_push[j] = cap_valid[j] && ready_q[j];
    end
  end

  assign trig_pop = advance && owner_q[TRIG];

  // Look past the head of the owner, whose line leaves in this cycle
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      if (owner_q[s]) begin
        candidate[s] = second_candidate_q[s];
        bound[s] = second_bound_q[s];
      end else begin
        candidate[s] = head_candidate_q[s];
        bound[s] = head_bound_q[s];
      end
    end
  end

  // Compare every pair of sources once. The later source wins only when strictly older, so at most one stays eligible.
  always_comb begin
    eligible = candidate;
    difference = '0;
    for (int a = 0; a < SOURCES; a++) begin
      for (int b = a + 1; b < SOURCES; b++) begin
        difference = bound[b] - bound[a];
        if (difference[47]) begin
          eligible[a] = 1'b0;
        end else begin
          eligible[b] = 1'b0;
        end
      end
    end
  end

  assign decide = !busy_after && cfg_merge_enable && table_ready && (eligible != '0);

  always_comb begin
    if (decide) begin
      owner_next = eligible;
    end else if (busy_after) begin
      owner_next = owner_q;
    end else begin
      owner_next = '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      owner_q <= '0;
    end else if (advance) begin
      owner_q <= owner_next;
    end
  end

  // Select the owner's line
  always_comb begin
    emit_data = {256{owner_q[TRIG]}} & {208'd0, trig_ts[0]};
    for (int j = 0; j < LANES; j++) begin
      emit_data = emit_data | ({256{owner_q[j]}} & buf_data[j][0]);
    end
  end

  // Load output register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= emit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance && emit) begin
      out_trig <= owner_q[TRIG];
      out_last <= emit_last;
      out_lane <= {owner_q[2] || owner_q[3], owner_q[1] || owner_q[3]};
      out_first <= owner_q[TRIG] || ((owner_q[3:0] & head_first) != 4'd0);
      out_data <= emit_data;
    end
  end

  // Move lines down as the head leaves and load the port into the first free entry. The load does not wait for cap_valid, so that the port's valid gates only the count and not the wide load.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      next_count[j] = buf_count[j] + {1'b0, lane_push[j]} - {1'b0, lane_pop[j]};
      for (int e = 0; e < DEPTH; e++) begin
        next_data[j][e] = buf_data[j][e];
        next_first[j][e] = buf_first[j][e];
        next_last[j][e] = buf_last[j][e];
        if (lane_pop[j] && (e < DEPTH - 1) && (buf_count[j] > 2'(e + 1))) begin
          next_data[j][e] = buf_data[j][(e + 1) % DEPTH];
          next_first[j][e] = buf_first[j][(e + 1) % DEPTH];
          next_last[j][e] = buf_last[j][(e + 1) % DEPTH];
        end else if (buf_count[j] - {1'b0, lane_pop[j]} == 2'(e)) begin
          next_data[j][e] = cap_data[256*j +: 256];
          next_first[j][e] = cap_first[j];
          next_last[j][e] = cap_last[j];
        end
      end
      next_head_candidate[j] = (next_count[j] != 2'd0) && next_first[j][0];
      next_second_candidate[j] = (next_count[j] >= 2'd2) && next_first[j][1];
      next_head_bound[j] = next_head_candidate[j] ? next_data[j][0][47:0] : cap_watermark[48*j +: 48];
      next_second_bound[j] = next_second_candidate[j] ? next_data[j][1][47:0] : cap_watermark[48*j +: 48];
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        buf_count[j] <= 2'd0;
        ready_q[j] <= 1'b0;
      end else begin
        buf_count[j] <= next_count[j];
        ready_q[j] <= table_ready && (next_count[j] != 2'd3);
      end
    end

    always_ff @(posedge clk_core) begin
      for (int e = 0; e < DEPTH; e++) begin
        buf_data[j][e] <= next_data[j][e];
        buf_first[j][e] <= next_first[j][e];
        buf_last[j][e] <= next_last[j][e];
      end
    end
  end

  assign cap_ready = ready_q;

  // Register trig_in without reset, so that a level held through reset is no event
  always_ff @(posedge clk_core) begin
    trig_pin_q <= trig_in;
    trig_prev_q <= trig_pin_q;
  end

  // Ignore edges seen before the first timestamped cycle
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      started_q <= 2'b00;
      ts_prev_q <= '0;
    end else begin
      started_q <= {started_q[0], 1'b1};
      ts_prev_q <= ts_now;
    end
  end

  // An event is stamped with the count of the cycle in which the pin first read high
  assign trig_event = trig_pin_q && !trig_prev_q && started_q[1];
  assign trig_push = trig_event && (trig_count != 4'd8);

  // Queue pending events, dropping one that finds the queue full
  always_comb begin
    next_trig_count = trig_count + {3'd0, trig_push} - {3'd0, trig_pop};
    for (int i = 0; i < TRIG_DEPTH; i++) begin
      next_trig_ts[i] = trig_ts[i];
      if (trig_pop) begin
        if (trig_push && (trig_count == 4'(i + 1))) begin
          next_trig_ts[i] = ts_prev_q;
        end else if (i < TRIG_DEPTH - 1) begin
          next_trig_ts[i] = trig_ts[(i + 1) % TRIG_DEPTH];
        end
      end else if (trig_push && (trig_count == 4'(i))) begin
        next_trig_ts[i] = ts_prev_q;
      end
    end
    next_trig_head_candidate = (next_trig_count != 4'd0);
    next_trig_second_candidate = (next_trig_count >= 4'd2);
    next_trig_head_bound = next_trig_head_candidate ? next_trig_ts[0] : ts_now;
    next_trig_second_bound = next_trig_second_candidate ? next_trig_ts[1] : ts_now;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      trig_count <= 4'd0;
    end else begin
      trig_count <= next_trig_count;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < TRIG_DEPTH; i++) begin
      trig_ts[i] <= next_trig_ts[i];
    end
  end

  // Register the bounds for the next selection. An empty source is bounded by its watermark.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_candidate_q <= '0;
      second_candidate_q <= '0;
    end else begin
      head_candidate_q <= {next_trig_head_candidate, next_head_candidate};
      second_candidate_q <= {next_trig_second_candidate, next_second_candidate};
    end
  end

  always_ff @(posedge clk_core) begin
    for (int j = 0; j < LANES; j++) begin
      head_bound_q[j] <= next_head_bound[j];
      second_bound_q[j] <= next_second_bound[j];
    end
    head_bound_q[TRIG] <= next_trig_head_bound;
    second_bound_q[TRIG] <= next_trig_second_bound;
  end

`ifndef SYNTHESIS
  // Track the last frame or event sent, to check the order
  logic        sent_valid_q;
  logic [47:0] sent_ts_q;
  logic [2:0]  sent_source_q;
  logic        start_now;
  logic [47:0] start_ts;
  logic [2:0]  start_source;
  logic [47:0] order_difference;
  logic        count_moved;

  assign start_now = advance && emit && (owner_q[TRIG] || ((owner_q[3:0] & head_first) != 4'd0));
  assign start_ts = emit_data[47:0];
  assign start_source = owner_q[TRIG] ? 3'd4 : {1'b0, owner_q[2] || owner_q[3], owner_q[1] || owner_q[3]};
  assign order_difference = start_ts - sent_ts_q;

  // Restart the check when a preset moves the count, which it may move back
  assign count_moved = started_q[0] && (ts_now != ts_prev_q + 48'd1);

  always_ff @(posedge clk_core) begin
    if (!rst_n || count_moved) begin
      sent_valid_q <= 1'b0;
    end else if (start_now) begin
      sent_valid_q <= 1'b1;
      sent_ts_q <= start_ts;
      sent_source_q <= start_source;
    end
  end

  // Frames and events leave in timestamp order, ties in source order
  property p_merge_order;
    @(posedge clk_core) disable iff (!rst_n) (start_now && sent_valid_q && !count_moved) |-> (!order_difference[47] && ((order_difference != '0) || (start_source > sent_source_q)));
  endproperty
  a_merge_order: assert property (p_merge_order);

  // Invariants
  property p_one_eligible;
    @(posedge clk_core) disable iff (!rst_n) $onehot0(eligible);
  endproperty
  a_one_eligible: assert property (p_one_eligible);

  property p_one_owner;
    @(posedge clk_core) disable iff (!rst_n) $onehot0(owner_q);
  endproperty
  a_one_owner: assert property (p_one_owner);

  // Every lane head outside the owner's frame starts a frame
  property p_heads_first;
    @(posedge clk_core) disable iff (!rst_n) ((head_valid & ~owner_q[3:0] & ~head_first) == 4'd0);
  endproperty
  a_heads_first: assert property (p_heads_first);

  property p_no_overflow;
    @(posedge clk_core) disable iff (!rst_n) ((buf_count[0] != 2'd3) || !lane_push[0]) && ((buf_count[1] != 2'd3) || !lane_push[1]) && ((buf_count[2] != 2'd3) || !lane_push[2]) && ((buf_count[3] != 2'd3) || !lane_push[3]);
  endproperty
  a_no_overflow: assert property (p_no_overflow);
`endif

endmodule
