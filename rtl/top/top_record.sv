// Capture path: merge, tagging, trigger and record stream
module top_record (
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic [47:0]   ts_now,

  input  logic [3:0]    cap_valid,
  output logic [3:0]    cap_ready,
  input  logic [1023:0] cap_data,
  input  logic [3:0]    cap_first,
  input  logic [3:0]    cap_last,
  input  logic [191:0]  cap_watermark,

  input  logic          trig_in,
  output logic          trig_out,

  input  logic          cfg_xtag_enable,
  input  logic          cfg_merge_enable,
  input  logic [17:0]   cfg_age_limit,
  input  logic [15:0]   cfg_scrub_interval,
  input  logic          cfg_trig_arm,
  input  logic          cfg_trig_mode,
  input  logic          cfg_trig_stop,
  input  logic [15:0]   cfg_post_count,
  input  logic [20:0]   cfg_trig_stage0,
  input  logic [20:0]   cfg_trig_stage1,
  input  logic [20:0]   cfg_trig_stage2,

  output logic [1:0]    trig_state,
  output logic          trig_fired,
  output logic          trig_stopped,
  output logic          ev_exch_alloc,
  output logic          ev_exch_close,
  output logic          ev_exch_replaced,
  output logic          ev_exch_aged,
  output logic          ev_record_sent,
  output logic          ev_frame_not_captured,

  output logic          rec_valid,
  input  logic          rec_ready,
  output logic [255:0]  rec_data,
  output logic [2:0]    rec_words,
  output logic          rec_last,

  output logic          table_ready
);

  localparam int ITEM_BITS = 264;

  // A frame's first line waits in the writer for its tag, which arrives five cycles after the
  // second line is taken. Seven queued lines cover that wait at one line a cycle. With the line in
  // the writer they hold at most four frames with a tag due, since a tracked frame has two lines.
  localparam int LINE_DEPTH = 7;
  localparam int TAG_DEPTH = 4;
  localparam logic [11:0] TRACK_LENGTH = 12'd18;

  // Configuration, registered once at the boundary
  logic         xtag_enable_q;
  logic         merge_enable_q;
  logic [17:0]  age_limit_q;
  logic [15:0]  scrub_interval_q;
  logic         trig_arm_q;
  logic         trig_mode_q;
  logic         trig_stop_q;
  logic [15:0]  post_count_q;
  logic [20:0]  trig_stage0_q;
  logic [20:0]  trig_stage1_q;
  logic [20:0]  trig_stage2_q;

  // Merged stream
  logic         merge_valid;
  logic         merge_ready;
  logic         merge_trig;
  logic [1:0]   merge_lane;
  logic         merge_first;
  logic         merge_last;
  logic [255:0] merge_data;
  logic         accept;

  // Trigger decision
  logic         event_valid;
  logic         event_capture;
  logic         event_fire;

  // Frame context from its first line
  logic         frame_captured;
  logic         frame_lookup;
  logic         frame_second;
  logic [1:0]   frame_lane;
  logic         frame_responder;
  logic         frame_close;
  logic [23:0]  frame_sid;
  logic [23:0]  frame_did;

  // Header fields of a first line
  logic [23:0]  head_did;
  logic [23:0]  head_sid;
  logic [23:0]  head_fctl;
  logic [11:0]  head_length;
  logic [15:0]  oxid;

  // Exchange requests and results
  logic         req_valid;
  logic         req_ready;
  logic [65:0]  req_key;
  logic         res_valid;
  logic [10:0]  res_tag;
  logic         tag_queued;
  logic [10:0]  tag_queue_head;
  logic         tag_bypass;
  logic         tag_valid;
  logic [10:0]  tag_head;
  logic         tag_pop;

  // Record items
  logic                 item_push;
  logic                 item_replaced;
  logic                 item_lookup;
  logic [ITEM_BITS-1:0] item_in;
  logic                 item_valid;
  logic [ITEM_BITS-1:0] item_head;
  logic                 item_pop;
  logic                 item_full;

  // Register the settings, so that every unit sees a write in the same cycle
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      xtag_enable_q <= 1'b1;
      merge_enable_q <= 1'b1;
      age_limit_q <= 18'h3FFFF;
      scrub_interval_q <= 16'd64;
      trig_arm_q <= 1'b0;
      trig_mode_q <= 1'b0;
      trig_stop_q <= 1'b0;
      post_count_q <= 16'd0;
      trig_stage0_q <= 21'd0;
      trig_stage1_q <= 21'd0;
      trig_stage2_q <= 21'd0;
    end else begin
      xtag_enable_q <= cfg_xtag_enable;
      merge_enable_q <= cfg_merge_enable;
      age_limit_q <= cfg_age_limit;
      scrub_interval_q <= cfg_scrub_interval;
      trig_arm_q <= cfg_trig_arm;
      trig_mode_q <= cfg_trig_mode;
      trig_stop_q <= cfg_trig_stop;
      post_count_q <= cfg_post_count;
      trig_stage0_q <= cfg_trig_stage0;
      trig_stage1_q <= cfg_trig_stage1;
      trig_stage2_q <= cfg_trig_stage2;
    end
  end

  top_merge u_merge (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .ts_now           (ts_now),
    .table_ready      (table_ready),
    .cfg_merge_enable (merge_enable_q),
    .cap_valid        (cap_valid),
    .cap_ready        (cap_ready),
    .cap_data         (cap_data),
    .cap_first        (cap_first),
    .cap_last         (cap_last),
    .cap_watermark    (cap_watermark),
    .trig_in          (trig_in),
    .out_valid        (merge_valid),
    .out_ready        (merge_ready),
    .out_trig         (merge_trig),
    .out_lane         (merge_lane),
    .out_first        (merge_first),
    .out_last         (merge_last),
    .out_data         (merge_data)
  );

  // Take an item only when both the item queue and the request queue have room
  assign merge_ready = !item_full && req_ready;
  assign accept = merge_valid && merge_ready;

  // Evaluate every frame and trig_in event in merge order
  assign event_valid = accept && (merge_trig || merge_first);

  top_trigger u_trigger (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .cfg_trig_arm    (trig_arm_q),
    .cfg_trig_mode   (trig_mode_q),
    .cfg_trig_stop   (trig_stop_q),
    .cfg_post_count  (post_count_q),
    .cfg_trig_stage0 (trig_stage0_q),
    .cfg_trig_stage1 (trig_stage1_q),
    .cfg_trig_stage2 (trig_stage2_q),
    .event_valid     (event_valid),
    .event_trig      (merge_trig),
    .event_lane      (merge_lane),
    .event_hits      (merge_data[113:99]),
    .event_capture   (event_capture),
    .event_fire      (event_fire),
    .trig_state      (trig_state),
    .trig_fired      (trig_fired),
    .trig_stopped    (trig_stopped),
    .trig_out        (trig_out)
  );

  // Pick the header fields out of the first two lines
  assign head_length = merge_data[59:48];
  assign head_did = {merge_data[143:136], merge_data[151:144], merge_data[159:152]};
  assign head_sid = {merge_data[175:168], merge_data[183:176], merge_data[191:184]};
  assign head_fctl = {merge_data[207:200], merge_data[215:208], merge_data[223:216]};
  assign oxid = {merge_data[7:0], merge_data[15:8]};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      frame_captured <= 1'b0;
      frame_lookup <= 1'b0;
      frame_second <= 1'b0;
    end else if (accept && !merge_trig) begin
      frame_second <= merge_first;
      if (merge_first) begin
        frame_captured <= event_capture;
        frame_lookup <= item_lookup;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept && !merge_trig && merge_first) begin
      frame_lane <= merge_lane;
      frame_responder <= head_fctl[23];
      frame_close <= head_fctl[20] && head_fctl[19];
      frame_sid <= head_sid;
      frame_did <= head_did;
    end
  end

  // Look up the exchange when the second line brings OX_ID
  assign req_valid = accept && !merge_trig && !merge_first && frame_second && frame_lookup;

  always_comb begin
    if (frame_responder) begin
      req_key = {frame_lane, frame_did, frame_sid, oxid};
    end else begin
      req_key = {frame_lane, frame_sid, frame_did, oxid};
    end
  end

  top_xtag u_xtag (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .ts_now             (ts_now),
    .cfg_age_limit      (age_limit_q),
    .cfg_scrub_interval (scrub_interval_q),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_key            (req_key),
    .req_close          (frame_close),
    .req_result         (frame_captured),
    .res_valid          (res_valid),
    .res_tag            (res_tag),
    .ev_exch_alloc      (ev_exch_alloc),
    .ev_exch_close      (ev_exch_close),
    .ev_exch_replaced   (ev_exch_replaced),
    .ev_exch_aged       (ev_exch_aged),
    .table_ready        (table_ready)
  );

  // Hold the tags of captured frames until their descriptor leaves
  top_rec_fifo #(
    .WIDTH (11),
    .DEPTH (TAG_DEPTH)
  ) u_tags (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .store     (res_valid && !tag_bypass),
    .push      (res_valid && !tag_bypass),
    .push_data (res_tag),
    .pop       (tag_pop && tag_queued),
    .out_valid (tag_queued),
    .out_data  (tag_queue_head),
    .full      ()
  );

  // Hand a new tag straight to the writer when none is queued
  assign tag_valid = tag_queued || res_valid;
  assign tag_head = tag_queued ? tag_queue_head : res_tag;
  assign tag_bypass = res_valid && !tag_queued && tag_pop;

  // Store every accepted item, but keep only lines of captured frames and trigger records. A fired frame that is not captured keeps its first line, marked as the trigger record that takes its place.
  assign item_replaced = merge_first && !event_capture;
  assign item_in = {merge_trig, event_fire, item_lookup, merge_lane, merge_last || item_replaced, merge_first, merge_trig || item_replaced, merge_data};
  assign item_lookup = !merge_trig && xtag_enable_q && (head_length >= TRACK_LENGTH);

  always_comb begin
    if (merge_trig) begin
      item_push = accept;
    end else if (merge_first) begin
      item_push = accept && (event_capture || event_fire);
    end else begin
      item_push = accept && frame_captured;
    end
  end

  top_rec_fifo #(
    .WIDTH (ITEM_BITS),
    .DEPTH (LINE_DEPTH)
  ) u_items (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .store     (accept),
    .push      (item_push),
    .push_data (item_in),
    .pop       (item_pop),
    .out_valid (item_valid),
    .out_data  (item_head),
    .full      (item_full)
  );

  top_rec_writer u_writer (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .item_valid     (item_valid),
    .item           (item_head),
    .item_pop       (item_pop),
    .tag_valid      (tag_valid),
    .tag            (tag_head),
    .tag_pop        (tag_pop),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .rec_words      (rec_words),
    .rec_last       (rec_last),
    .ev_record_sent (ev_record_sent)
  );

  // Count frames that the capture rule discards
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ev_frame_not_captured <= 1'b0;
    end else begin
      ev_frame_not_captured <= accept && !merge_trig && merge_first && !event_capture;
    end
  end

endmodule
