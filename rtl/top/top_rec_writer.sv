// Record word writer
module top_rec_writer (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         item_valid,
  input  logic [263:0] item,
  output logic         item_pop,

  input  logic         tag_valid,
  input  logic [10:0]  tag,
  output logic         tag_pop,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,
  output logic         rec_last,
  output logic         ev_record_sent
);

  localparam logic [3:0] TRIGGER_RECORD = 4'd4;
  localparam logic [1:0] EVENT_TRIG_IN = 2'd1;
  localparam logic [1:0] EVENT_FIRED = 2'd2;
  localparam logic [10:0] UNTRACKED = 11'h7FF;

  // Line being written out
  logic         line_valid;
  logic [263:0] line_q;
  logic         line_done;

  // Line fields
  logic [255:0] item_data;
  logic         item_trig;
  logic         item_first;
  logic         item_tagged;
  logic         item_fire;
  logic         item_event1;
  logic [1:0]   item_lane;
  logic [63:0]  item_word;

  // Record state
  logic         in_frame;
  logic [1:0]   word_index;
  logic [8:0]   remaining;
  logic         remaining_none;
  logic         remaining_one;
  logic [2:0]   tail_bytes;
  logic         frame_tagged;
  logic         frame_fire;
  logic [1:0]   frame_lane;
  logic         fired_pending;
  logic [47:0]  event_ts;

  // Word chosen this cycle
  logic         load;
  logic         send;
  logic [63:0]  word;
  logic         word_last;
  logic         end_frame;
  logic [63:0]  tail_mask;
  logic [11:0]  length;

  assign item_data = line_q[255:0];
  assign item_trig = line_q[256];
  assign item_first = line_q[257];
  assign item_lane = line_q[260:259];
  assign item_tagged = line_q[261];
  assign item_fire = line_q[262];
  assign item_event1 = line_q[263];
  assign item_word = item_data[64*word_index +: 64];
  assign length = item_data[59:48];

  // Keep the frame bytes of a final partial word
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      tail_mask[8*b +: 8] = {8{(tail_bytes == 3'd0) || (b[2:0] < tail_bytes)}};
    end
  end

  assign load = !rec_valid || rec_ready;

  // Choose the next word
  always_comb begin
    send = 1'b0;
    word = '0;
    word_last = 1'b0;
    line_done = 1'b0;
    tag_pop = 1'b0;
    end_frame = 1'b0;
    if (fired_pending) begin
      send = 1'b1;
      word = {TRIGGER_RECORD, 2'd0, EVENT_FIRED, 8'd0, event_ts};
      word_last = 1'b1;
    end else if (line_valid && item_trig) begin
      send = 1'b1;
      word = {TRIGGER_RECORD, 2'd0, item_event1 ? EVENT_TRIG_IN : EVENT_FIRED, 8'd0, item_data[47:0]};
      word_last = 1'b1;
      line_done = 1'b1;
    end else if (line_valid && !in_frame) begin
      send = 1'b1;
      word = item_data[63:0];
    end else if (line_valid && item_first && (word_index == 2'd1)) begin
      send = !frame_tagged || tag_valid;
      tag_pop = frame_tagged && tag_valid;
      if (frame_tagged) begin
        word = {frame_lane, tag, 1'b1, item_data[113:64]};
      end else begin
        word = {frame_lane, UNTRACKED, 1'b0, item_data[113:64]};
      end
      word_last = remaining_none;
      end_frame = word_last;
      line_done = send && word_last;
    end else if (line_valid) begin
      send = 1'b1;
      if (remaining_one) begin
        word = item_word & tail_mask;
      end else begin
        word = item_word;
      end
      word_last = remaining_one;
      end_frame = word_last;
      line_done = word_last || (word_index == 2'd3);
    end
    if (!load) begin
      line_done = 1'b0;
      tag_pop = 1'b0;
    end
  end

  // Take the next queued item when the line register frees up
  assign item_pop = item_valid && (!line_valid || line_done);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else if (!line_valid || line_done) begin
      line_valid <= item_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (item_pop) begin
      line_q <= item;
    end
  end

  // Track the record
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      word_index <= 2'd0;
      fired_pending <= 1'b0;
    end else if (load && send) begin
      if (fired_pending) begin
        fired_pending <= 1'b0;
      end else if (item_trig) begin
        fired_pending <= item_event1 && item_fire;
      end else if (!in_frame) begin
        in_frame <= 1'b1;
        word_index <= 2'd1;
      end else if (end_frame) begin
        in_frame <= 1'b0;
        word_index <= 2'd0;
        fired_pending <= frame_fire;
      end else begin
        word_index <= word_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (load && send && !fired_pending) begin
      if (item_trig) begin
        event_ts <= item_data[47:0];
      end else if (!in_frame) begin
        event_ts <= item_data[47:0];
        remaining <= 9'(({1'b0, length} + 13'd7) >> 3);
        remaining_none <= (length == 12'd0);
        remaining_one <= (length != 12'd0) && (length <= 12'd8);
        tail_bytes <= length[2:0];
        frame_tagged <= item_tagged;
        frame_fire <= item_fire;
        frame_lane <= item_lane;
      end else if (!item_first || (word_index != 2'd1)) begin
        remaining <= remaining - 9'd1;
        remaining_one <= (remaining == 9'd2);
      end
    end
  end

  // Output register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      ev_record_sent <= 1'b0;
    end else begin
      if (load) begin
        rec_valid <= send;
      end
      ev_record_sent <= rec_valid && rec_ready && rec_last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load && send) begin
      rec_data <= word;
      rec_last <= word_last;
    end
  end

`ifndef SYNTHESIS
  // A record starts on the first line of a frame
  property p_record_start;
    @(posedge clk_core) disable iff (!rst_n) (line_valid && !item_trig && !in_frame && !fired_pending) |-> item_first;
  endproperty
  a_record_start: assert property (p_record_start);

  // The word count ends on the frame's last line
  property p_record_end;
    @(posedge clk_core) disable iff (!rst_n) (load && send && end_frame) |-> line_q[258];
  endproperty
  a_record_end: assert property (p_record_end);
`endif

endmodule
