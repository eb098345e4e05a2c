// Record writer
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
  output logic [255:0] rec_data,
  output logic [2:0]   rec_words,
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
  logic         item_end;
  logic         item_tagged;
  logic         item_fire;
  logic         item_event1;
  logic [1:0]   item_lane;
  logic [11:0]  length;

  // First line of a frame
  logic         head_last;
  logic         head_one;
  logic         head_two;

  // Record state
  logic         in_frame;
  logic [8:0]   remaining;
  logic         last_line;
  logic [2:0]   tail_bytes;
  logic         frame_fire;
  logic         fired_pending;
  logic [47:0]  event_ts;

  // Transfer chosen this cycle
  logic         load;
  logic         send;
  logic [2:0]   words;
  logic         words_last;
  logic [3:0]   tail_word;
  logic [2:0]   tail_size;
  logic [63:0]  tail_mask;
  logic [63:0]  first_word;
  logic [63:0]  second_word;
  logic [255:0] data;

  assign item_data = line_q[255:0];
  assign item_trig = line_q[256];
  assign item_first = line_q[257];
  assign item_end = line_q[258];
  assign item_lane = line_q[260:259];
  assign item_tagged = line_q[261];
  assign item_fire = line_q[262];
  assign item_event1 = line_q[263];
  assign length = item_data[59:48];

  // Size up the first line, which holds the descriptor and up to two data words
  assign head_last = (length <= 12'd16);
  assign head_one = (length != 12'd0) && (length <= 12'd8);
  assign head_two = (length > 12'd8) && (length <= 12'd16);

  // Find the word that holds the frame's last bytes
  always_comb begin
    tail_word = 4'd0;
    if (!in_frame) begin
      tail_word = {head_two, head_one, 2'b00};
    end else if (last_line) begin
      tail_word = 4'b0001 << (remaining[1:0] - 2'd1);
    end
  end

  assign tail_size = in_frame ? tail_bytes : length[2:0];

  // Keep the frame bytes of a final partial word
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      tail_mask[8*b +: 8] = {8{(tail_size == 3'd0) || (b[2:0] < tail_size)}};
    end
  end

  assign load = !rec_valid || rec_ready;

  // Choose the next transfer
  always_comb begin
    send = 1'b0;
    words = 3'd4;
    words_last = 1'b0;
    line_done = 1'b0;
    tag_pop = 1'b0;
    if (fired_pending) begin
      send = 1'b1;
      words = 3'd1;
      words_last = 1'b1;
    end else if (line_valid && item_trig) begin
      send = 1'b1;
      words = 3'd1;
      words_last = 1'b1;
      line_done = 1'b1;
    end else if (line_valid && !in_frame) begin
      send = !item_tagged || tag_valid;
      tag_pop = item_tagged && tag_valid;
      if (head_two || !head_last) begin
        words = 3'd4;
      end else if (head_one) begin
        words = 3'd3;
      end else begin
        words = 3'd2;
      end
      words_last = head_last;
      line_done = send;
    end else if (line_valid) begin
      send = 1'b1;
      words = last_line ? remaining[2:0] : 3'd4;
      words_last = last_line;
      line_done = 1'b1;
    end
    if (!load) begin
      line_done = 1'b0;
      tag_pop = 1'b0;
    end
  end

  // Build the record words
  always_comb begin
    if (fired_pending) begin
      first_word = {TRIGGER_RECORD, 2'd0, EVENT_FIRED, 8'd0, event_ts};
    end else if (item_trig) begin
      first_word = {TRIGGER_RECORD, 2'd0, item_event1 ? EVENT_TRIG_IN : EVENT_FIRED, 8'd0, item_data[47:0]};
    end else begin
      first_word = item_data[63:0];
    end
  end

  always_comb begin
    if (in_frame) begin
      second_word = item_data[127:64];
    end else if (item_tagged) begin
      second_word = {item_lane, tag, 1'b1, item_data[113:64]};
    end else begin
      second_word = {item_lane, UNTRACKED, 1'b0, item_data[113:64]};
    end
  end

  always_comb begin
    data = {item_data[255:128], second_word, first_word};
    for (int k = 0; k < 4; k++) begin
      if (tail_word[k]) begin
        data[64*k +: 64] = data[64*k +: 64] & tail_mask;
      end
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
      fired_pending <= 1'b0;
    end else if (load && send) begin
      if (fired_pending) begin
        fired_pending <= 1'b0;
      end else if (item_trig) begin
        fired_pending <= item_event1 && item_fire;
      end else if (!in_frame) begin
        in_frame <= !head_last;
        fired_pending <= head_last && item_fire;
      end else if (last_line) begin
        in_frame <= 1'b0;
        fired_pending <= frame_fire;
      end
    end
  end

  // Count the data words left after the first line, ceil((length - 16) / 8)
  always_ff @(posedge clk_core) begin
    if (load && send && !fired_pending) begin
      if (item_trig) begin
        event_ts <= item_data[47:0];
      end else if (!in_frame) begin
        event_ts <= item_data[47:0];
        remaining <= 9'((length - 12'd9) >> 3);
        last_line <= (length <= 12'd48);
        tail_bytes <= length[2:0];
        frame_fire <= item_fire;
      end else begin
        remaining <= remaining - 9'd4;
        last_line <= (remaining <= 9'd8);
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
      rec_data <= data;
      rec_words <= words;
      rec_last <= words_last;
    end
  end

`ifndef SYNTHESIS
  // A record starts on the first line of a frame
  property p_record_start;
    @(posedge clk_core) disable iff (!rst_n) (line_valid && !item_trig && !in_frame && !fired_pending) |-> item_first;
  endproperty
  a_record_start: assert property (p_record_start);

  // The word count ends the record on the frame's last line, and only there
  property p_record_end;
    @(posedge clk_core) disable iff (!rst_n) (load && send && line_valid && !fired_pending && !item_trig) |-> (words_last == item_end);
  endproperty
  a_record_end: assert property (p_record_end);

  // A transfer holds one to four words
  property p_words;
    @(posedge clk_core) disable iff (!rst_n) rec_valid |-> ((rec_words != 3'd0) && (rec_words <= 3'd4));
  endproperty
  a_words: assert property (p_words);
`endif

endmodule
