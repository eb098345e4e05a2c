// Capture window, line queue and capture output
module lane_capture
  import igr_lane_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [TS_BITS-1:0]     ts_now,

  // Settings
  input  logic                   capture_enable,
  input  logic [MATCH_TERMS-1:0] filter_select,
  input  logic                   filter_all,
  input  logic                   filter_aborted,

  // Framer
  input  logic                   sof_valid,
  input  logic [47:0]            sof_ts,
  input  logic [7:0]             sof_code,
  input  logic [3:0]             sof_codeword,
  input  logic                   word_valid,
  input  logic [63:0]            word_data,
  input  logic                   end_valid,
  input  logic [11:0]            end_length,
  input  logic                   end_crc_ok,
  input  logic                   end_abort,
  input  logic [1:0]             end_reason,
  input  logic [7:0]             end_eof_code,
  input  logic [3:0]             end_codeword,

  // Term hits of the last frame, three cycles after its end at the latest
  input  logic [MATCH_TERMS-1:0] hits,

  // Codeword status from the decoder
  input  logic                   stat_valid,
  input  logic [4:0]             stat_corrected,
  input  logic                   stat_marked,
  input  logic                   stat_root_miss,

  // Capture window macros
  output logic [3:0]             ram_ce,
  output logic [3:0]             ram_we,
  output logic [7:0]             ram_addr,
  output logic [63:0]            ram_wdata [4],
  input  logic [63:0]            ram_rdata [4],

  // Capture output
  input  logic                   cap_ready,
  output logic                   cap_valid,
  output logic [255:0]           cap_data,
  output logic                   cap_first,
  output logic                   cap_last,
  output logic [TS_BITS-1:0]     cap_watermark,

  // Counter events
  output logic                   frame_good,
  output logic                   frame_dropped
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int PENDING_DEPTH = 16;
  localparam int PENDING_BITS = $clog2(PENDING_DEPTH);
  localparam int PENDING_TIMEOUT = 255;

  localparam logic [1:0] FEC_CLEAN = 2'd0;
  localparam logic [1:0] FEC_CORRECTED = 2'd1;
  localparam logic [1:0] FEC_MARKED = 2'd2;
  localparam logic [1:0] FEC_ROOT_MISS = 2'd3;

  typedef struct packed {
    logic [47:0] ts;
    logic [7:0]  sof_code;
    logic [3:0]  first_codeword;
    logic [3:0]  last_codeword;
    logic [11:0] length;
    logic        crc_ok;
    logic        aborted;
    logic [1:0]  reason;
    logic [7:0]  eof_code;
    logic [8:0]  first_line;
    logic [6:0]  lines;
    logic        dropping;
  } ended_t;

  // Codeword status table
  logic [3:0]   stat_count;
  logic [1:0]   stat_table [8];
  logic [1:0]   stat_value;

  // Open frame
  logic         open_valid;
  logic [47:0]  open_ts;
  logic [7:0]   open_code;
  logic [3:0]   open_codeword;
  logic [8:0]   open_first_line;
  logic         open_allocated;
  logic         open_dropping;
  logic [6:0]   open_lines;
  logic [63:0]  gather [4];
  logic [1:0]   gather_position;

  // Line allocation
  logic [8:0]   write_pointer;
  logic [8:0]   base_line;
  logic [8:0]   lines_used;
  logic         room;
  logic         end_open;
  logic         start_open;
  logic         word_open;
  logic         line_full;
  logic         line_flush;
  logic         line_request;
  logic         line_allocate;
  logic         line_refused;
  logic         first_allocation;
  logic [8:0]   frame_first_line;
  logic         frame_dropping;

  // Gathered line, written to the macros in the next cycle
  logic         line_valid;
  logic [7:0]   line_address;

  // Ended frames waiting for their hits
  logic         ended_valid [3];
  ended_t       ended [3];
  ended_t       closing;
  logic         closing_valid;
  logic         terms_pass;
  logic         keep_filter;
  logic         keep_room;
  logic         keep;
  logic         drop;
  logic         drop_rewind;
  logic [8:0]   closing_after_line;

  // Descriptor, written through macros 0 and 1
  logic         desc_valid;
  logic         desc_write;
  logic [8:0]   desc_first_line;
  logic [6:0]   desc_lines;
  logic [47:0]  desc_ts;
  logic [11:0]  desc_length;
  logic [MATCH_TERMS-1:0] desc_hits;
  logic         desc_crc_ok;
  logic         desc_aborted;
  logic [1:0]   desc_reason;
  logic [7:0]   desc_sof_code;
  logic [7:0]   desc_eof_code;
  logic [3:0]   desc_first_codeword;
  logic [3:0]   desc_last_codeword;
  logic [63:0]  desc_word [2];

  // Line queue
  logic [8:0]   queue_first [QUEUE_DEPTH];
  logic [6:0]   queue_lines [QUEUE_DEPTH];
  logic [1:0]   queue_fec [QUEUE_DEPTH];
  logic [QUEUE_BITS:0] queue_count;
  logic [QUEUE_BITS:0] queue_untaken;
  logic [QUEUE_BITS:0] queue_read;
  logic [QUEUE_BITS:0] queue_final;
  logic [QUEUE_BITS:0] queue_ready;
  logic [QUEUE_BITS:0] queue_tail;
  logic         queue_push;
  logic         queue_pop;
  logic         queue_full;
  logic         pending_full;
  logic [PENDING_BITS:0] pending_count;
  logic [PENDING_DEPTH-1:0] pending_head;

  // Frames waiting for the status of their codewords
  logic [3:0]   pending_first_codeword [PENDING_DEPTH];
  logic [3:0]   pending_last_codeword [PENDING_DEPTH];
  logic [15:0]  pending_ts_low [PENDING_DEPTH];
  logic [7:0]   pending_wait;
  logic         pending_any;
  logic [3:0]   pending_first;
  logic [3:0]   pending_last;
  logic         pending_last_arrived;
  logic         pending_first_arrived;
  logic         pending_timeout;
  logic         pending_resolve;
  logic [2:0]   pending_span;
  logic [1:0]   pending_status;
  logic         resolve_valid;
  logic [QUEUE_BITS-1:0] resolve_index;
  logic [2:0]   resolve_first;
  logic [2:0]   resolve_span;
  logic         resolve_first_arrived;
  logic         resolve_last_arrived;
  logic [1:0]   resolve_table [8];
  logic         resolved_valid;
  logic [QUEUE_BITS-1:0] resolved_index;
  logic [1:0]   resolved_status;

  // Reader
  logic [QUEUE_BITS:0] read_following;
  logic [QUEUE_BITS-1:0] read_index;
  logic [8:0]   next_first;
  logic [6:0]   next_lines;
  logic [1:0]   next_fec;
  logic         read_active;
  logic [8:0]   read_line;
  logic [6:0]   read_left;
  logic [1:0]   read_fec;
  logic         read_first_line;
  logic         read_possible;
  logic         issue_idle;
  logic         issue_on_take;
  logic         read_issue;
  logic         read_is_last;
  logic         read_advance;
  logic [8:0]   issue_line;
  logic [6:0]   issue_left;
  logic [1:0]   issue_fec;
  logic         issue_first_line;
  logic [8:0]   idle_line;
  logic [6:0]   idle_left;
  logic [1:0]   idle_fec;
  logic         idle_first_line;
  logic         flight_valid;
  logic         flight_first;
  logic         flight_last;
  logic [1:0]   flight_fec;
  logic [255:0] arriving_data;

  // Output stage: cap_* and one line behind it
  logic         spare_valid;
  logic [255:0] spare_data;
  logic         spare_first;
  logic         spare_last;
  logic         take;
  logic         room_idle;
  logic         room_on_take;

  // Watermark
  logic         partial_valid;
  logic [47:0]  partial_ts;
  logic [6:0]   untaken_count;
  logic [47:0]  untaken_ts;
  logic [47:0]  untaken_candidate;
  logic [15:0]  pending_ts_head;
  logic [15:0]  pending_age;
  logic         pending_age_valid;
  logic [47:0]  pending_ts;
  logic         hold_valid;
  logic [47:0]  hold_ts;
  logic         held_valid;
  logic [47:0]  held_ts;
  logic [47:0]  floor_ts;

  // Record codeword status in arrival order
  // A threshold-marked codeword of the ECO revision can also miss roots, and its status is marked.
  always_comb begin
    if (stat_marked) begin
      stat_value = FEC_MARKED;
    end else if (stat_root_miss) begin
      stat_value = FEC_ROOT_MISS;
    end else if (stat_corrected != 5'd0) begin
      stat_value = FEC_CORRECTED;
    end else begin
      stat_value = FEC_CLEAN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_count <= 4'd0;
    end else if (stat_valid) begin
      stat_count <= stat_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stat_valid) begin
      stat_table[stat_count[2:0]] <= stat_value;
    end
  end

  // Follow the open frame, ignoring frames started with capture disabled
  assign end_open = end_valid && open_valid;
  assign start_open = sof_valid && capture_enable;
  assign word_open = word_valid && open_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (sof_valid) begin
      open_valid <= capture_enable;
    end else if (end_valid) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sof_valid) begin
      open_ts <= sof_ts;
      open_code <= sof_code;
      open_codeword <= sof_codeword;
    end
  end

  // Gather words into a line, the first line behind two descriptor words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_position <= 2'd0;
    end else if (start_open) begin
      gather_position <= 2'd2;
    end else if (word_open) begin
      gather_position <= gather_position + 2'd1;
    end
  end

  // The gathered words are written from their own registers, each position on a gated clock
  for (genvar p = 0; p < 4; p++) begin : g_gather
    logic        position_clock;
    logic [63:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_open && (gather_position == 2'(p))),
      .test_enable (scan_en),
      .gated_clk   (position_clock)
    );

    always_ff @(posedge position_clock) begin
      stored <= word_data;
    end

    assign gather[p] = stored;
  end

  // A full line goes at once; words after the frame's end in its last line are left as they were
  assign line_full = word_open && (gather_position == 2'd3);
  assign line_flush = end_open && !line_full && ((gather_position != 2'd0) || word_valid);
  assign line_request = (line_full || line_flush) && !open_dropping;

  // Allocate lines in ring order; a frame that finds no room is dropped and its lines rewound
  assign lines_used = write_pointer - base_line;
  assign room = lines_used != 9'(WINDOW_LINES);
  assign line_allocate = line_request && room;
  assign line_refused = line_request && !room;
  assign first_allocation = line_allocate && !open_allocated;

  always_ff @(posedge clk) begin
    if (start_open) begin
      open_allocated <= 1'b0;
      open_dropping <= 1'b0;
      open_lines <= 7'd0;
    end else begin
      if (line_refused) begin
        open_allocated <= 1'b0;
        open_dropping <= 1'b1;
      end else if (first_allocation) begin
        open_allocated <= 1'b1;
        open_first_line <= write_pointer;
      end
      if (line_allocate) begin
        open_lines <= open_lines + 7'd1;
      end
    end
  end

  assign drop_rewind = drop && (closing.lines != 7'd0) && (write_pointer == closing_after_line) && !line_allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
    end else if (line_refused && open_allocated) begin
      write_pointer <= open_first_line;
    end else if (drop_rewind) begin
      write_pointer <= closing.first_line;
    end else if (line_allocate) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= line_allocate;
    end
  end

  always_ff @(posedge clk) begin
    line_address <= write_pointer[7:0];
  end

  // Note the frame at its end and wait three cycles for its hits
  assign frame_first_line = open_allocated ? open_first_line : write_pointer;
  assign frame_dropping = open_dropping || line_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_valid[0] <= 1'b0;
      ended_valid[1] <= 1'b0;
      ended_valid[2] <= 1'b0;
    end else begin
      ended_valid[0] <= end_open;
      ended_valid[1] <= ended_valid[0];
      ended_valid[2] <= ended_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    ended[0].ts <= open_ts;
    ended[0].sof_code <= open_code;
    ended[0].first_codeword <= open_codeword;
    ended[0].last_codeword <= end_codeword;
    ended[0].length <= end_length;
    ended[0].crc_ok <= end_crc_ok;
    ended[0].aborted <= end_abort;
    ended[0].reason <= end_reason;
    ended[0].eof_code <= end_eof_code;
    ended[0].first_line <= frame_first_line;
    ended[0].lines <= frame_dropping ? 7'd0 : (open_lines + 7'(line_allocate));
    ended[0].dropping <= frame_dropping;
    ended[1] <= ended[0];
    ended[2] <= ended[1];
  end

  // Find the line after the closing frame a cycle ahead
  always_ff @(posedge clk) begin
    closing_after_line <= ended[1].first_line + 9'(ended[1].lines);
  end

  // Decide on the frame: filter, room in the queue and among the waiting frames
  assign closing = ended[2];
  assign closing_valid = ended_valid[2];
  assign terms_pass = filter_all || ((hits & filter_select) != '0);
  assign keep_filter = terms_pass && (!closing.aborted || filter_aborted);
  assign keep_room = !desc_valid && !queue_full && !pending_full;
  assign keep = closing_valid && !closing.dropping && keep_filter && keep_room;
  assign drop = closing_valid && !keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_good <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      frame_good <= keep;
      frame_dropped <= drop;
    end
  end

  // Hold the descriptor until a cycle without a line write
  assign desc_write = desc_valid && !line_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (keep) begin
      desc_valid <= 1'b1;
    end else if (desc_write) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      desc_first_line <= closing.first_line;
      desc_lines <= closing.lines;
      desc_ts <= closing.ts;
      desc_length <= closing.length;
      desc_hits <= hits;
      desc_crc_ok <= closing.crc_ok;
      desc_aborted <= closing.aborted;
      desc_reason <= closing.reason;
      desc_sof_code <= closing.sof_code;
      desc_eof_code <= closing.eof_code;
      desc_first_codeword <= closing.first_codeword;
      desc_last_codeword <= closing.last_codeword;
    end
  end

  // The codeword status goes in as the line is read
  assign desc_word[0] = {4'd1, desc_length, desc_ts};
  assign desc_word[1] = {2'd0, 11'd0, 1'b0, 15'(desc_hits), desc_crc_ok, desc_aborted, desc_reason,
                         FEC_CLEAN, desc_sof_code, desc_eof_code, 13'd0};

  // Queue the frame once its descriptor is in the window
  assign queue_push = desc_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_tail <= '0;
    end else if (queue_push) begin
      queue_tail <= queue_tail + 1'b1;
    end
  end

  // Each entry is written once a frame, so it sits on a gated clock
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic       entry_clock;
    logic [8:0] stored_first;
    logic [6:0] stored_lines;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && (queue_tail[QUEUE_BITS-1:0] == QUEUE_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_first <= desc_first_line;
      stored_lines <= desc_lines;
    end

    assign queue_first[e] = stored_first;
    assign queue_lines[e] = stored_lines;
  end

  for (genvar e = 0; e < PENDING_DEPTH; e++) begin : g_pending
    logic        entry_clock;
    logic [3:0]  stored_first;
    logic [3:0]  stored_last;
    logic [15:0] stored_ts;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && (queue_tail[PENDING_BITS-1:0] == PENDING_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_first <= desc_first_codeword;
      stored_last <= desc_last_codeword;
      stored_ts <= desc_ts[15:0];
    end

    assign pending_first_codeword[e] = stored_first;
    assign pending_last_codeword[e] = stored_last;
    assign pending_ts_low[e] = stored_ts;
  end

  // Count queued and waiting frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      pending_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_count <= queue_push ? queue_count : queue_count - 1'b1;
      end else begin
        queue_count <= queue_push ? queue_count + 1'b1 : queue_count;
      end
      if (pending_resolve) begin
        pending_count <= queue_push ? pending_count : pending_count - 1'b1;
      end else begin
        pending_count <= queue_push ? pending_count + 1'b1 : pending_count;
      end
    end
  end

  // Note a full queue, or a full set of waiting frames, for the next cycle's decision
  // Both are decoded from the counts first, so that cap_ready and the resolve decision only
  // steer the last gates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_full <= 1'b0;
      pending_full <= 1'b0;
    end else begin
      queue_full <= ((queue_count == (QUEUE_BITS + 1)'(QUEUE_DEPTH)) && (queue_push || !queue_pop))
                 || ((queue_count == (QUEUE_BITS + 1)'(QUEUE_DEPTH - 1)) && queue_push && !queue_pop);
      pending_full <= ((pending_count == (PENDING_BITS + 1)'(PENDING_DEPTH)) && (queue_push || !pending_resolve))
                   || ((pending_count == (PENDING_BITS + 1)'(PENDING_DEPTH - 1)) && queue_push && !pending_resolve);
    end
  end

  // Select the oldest waiting frame by a one-hot copy of its index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_head <= PENDING_DEPTH'(1);
    end else if (pending_resolve) begin
      pending_head <= {pending_head[PENDING_DEPTH-2:0], pending_head[PENDING_DEPTH-1]};
    end
  end

  always_comb begin
    pending_first = '0;
    pending_last = '0;
    pending_ts_head = '0;
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      pending_first = pending_first | (pending_first_codeword[e] & {4{pending_head[e]}});
      pending_last = pending_last | (pending_last_codeword[e] & {4{pending_head[e]}});
      pending_ts_head = pending_ts_head | (pending_ts_low[e] & {16{pending_head[e]}});
    end
  end

  // Resolve the oldest waiting frame once its last codeword's status is in
  assign pending_any = pending_count != '0;
  assign pending_last_arrived = arrived(stat_count, pending_last);
  assign pending_first_arrived = arrived(stat_count, pending_first);

  // A status that has not come in time belongs to a codeword cut by the PHY, which the decoder will mark
  assign pending_timeout = pending_wait == 8'(PENDING_TIMEOUT);
  assign pending_resolve = pending_any && (pending_last_arrived || pending_timeout);
  assign pending_span = pending_last_arrived ? 3'(pending_last - pending_first) : 3'(stat_count - 4'd1 - pending_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_final <= '0;
      pending_wait <= 8'd0;
    end else begin
      if (pending_resolve) begin
        queue_final <= queue_final + 1'b1;
      end
      if (pending_resolve || !pending_any) begin
        pending_wait <= 8'd0;
      end else if (!pending_timeout) begin
        pending_wait <= pending_wait + 8'd1;
      end
    end
  end

  // Take the frame's codeword range and the status table as they stood at the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= pending_resolve;
    end
  end

  always_ff @(posedge clk) begin
    resolve_index <= queue_final[QUEUE_BITS-1:0];
    resolve_first <= pending_first[2:0];
    resolve_span <= pending_span;
    resolve_first_arrived <= pending_first_arrived;
    resolve_last_arrived <= pending_last_arrived;
    resolve_table <= stat_table;
  end

  // Take the worst status over the frame's codewords
  always_comb begin
    logic [7:0] in_range;
    logic [7:0] has_root_miss;
    logic [7:0] has_marked;
    logic [7:0] has_corrected;
    for (int i = 0; i < 8; i++) begin
      in_range[i] = resolve_first_arrived && ((3'(i) - resolve_first) <= resolve_span);
      has_root_miss[i] = in_range[i] && (resolve_table[i] == FEC_ROOT_MISS);
      has_marked[i] = in_range[i] && (resolve_table[i] == FEC_MARKED);
      has_corrected[i] = in_range[i] && (resolve_table[i] == FEC_CORRECTED);
    end
    if (has_root_miss != 8'h00) begin
      pending_status = FEC_ROOT_MISS;
    end else if ((has_marked != 8'h00) || !resolve_last_arrived) begin
      pending_status = FEC_MARKED;
    end else if (has_corrected != 8'h00) begin
      pending_status = FEC_CORRECTED;
    end else begin
      pending_status = FEC_CLEAN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved_valid <= 1'b0;
    end else begin
      resolved_valid <= resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_valid) begin
      resolved_index <= resolve_index;
      resolved_status <= pending_status;
    end
  end

  // Write the status; the reader sees the frame in the next cycle
  always_ff @(posedge clk) begin
    if (resolved_valid) begin
      queue_fec[resolved_index] <= resolved_status;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_ready <= '0;
    end else if (resolved_valid) begin
      queue_ready <= queue_ready + 1'b1;
    end
  end

  // Read resolved frames ahead, in cycles without a write
  // Both outcomes of cap_ready are formed first, so that it only steers the last gates.
  assign take = cap_valid && cap_ready;
  assign read_possible = read_active && !line_valid && !desc_valid;
  assign room_idle = (2'(cap_valid) + 2'(spare_valid) + 2'(flight_valid)) <= 2'd1;
  assign room_on_take = cap_valid && (spare_valid != flight_valid);
  assign issue_idle = read_possible && room_idle;
  assign issue_on_take = read_possible && (room_idle || room_on_take);
  assign read_issue = cap_ready ? issue_on_take : issue_idle;
  assign read_is_last = read_left == 7'd1;
  assign read_advance = read_issue && read_is_last;
  assign read_following = queue_read + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      read_active <= 1'b0;
    end else if (read_advance) begin
      queue_read <= read_following;
      read_active <= read_following != queue_ready;
    end else if (!read_active) begin
      read_active <= queue_read != queue_ready;
    end
  end

  // Look up the entry the reader moves to, ahead of the decision to read
  assign read_index = read_active ? read_following[QUEUE_BITS-1:0] : queue_read[QUEUE_BITS-1:0];
  assign next_first = queue_first[read_index];
  assign next_lines = queue_lines[read_index];
  assign next_fec = queue_fec[read_index];

  // Form the reader's next line for a cycle with a read and for one without
  always_comb begin
    if (read_is_last) begin
      issue_line = next_first;
      issue_left = next_lines;
      issue_fec = next_fec;
      issue_first_line = 1'b1;
    end else begin
      issue_line = read_line + 9'd1;
      issue_left = read_left - 7'd1;
      issue_fec = read_fec;
      issue_first_line = 1'b0;
    end
    if (!read_active) begin
      idle_line = next_first;
      idle_left = next_lines;
      idle_fec = next_fec;
      idle_first_line = 1'b1;
    end else begin
      idle_line = read_line;
      idle_left = read_left;
      idle_fec = read_fec;
      idle_first_line = read_first_line;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_line <= issue_line;
      read_left <= issue_left;
      read_fec <= issue_fec;
      read_first_line <= issue_first_line;
    end else begin
      read_line <= idle_line;
      read_left <= idle_left;
      read_fec <= idle_fec;
      read_first_line <= idle_first_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      flight_first <= read_first_line;
      flight_last <= read_is_last;
      flight_fec <= read_fec;
    end
  end

  // Put the resolved status into the descriptor as the first line passes
  always_comb begin
    arriving_data = {ram_rdata[3], ram_rdata[2], ram_rdata[1], ram_rdata[0]};
    if (flight_first) begin
      arriving_data[64 + 30 -: 2] = flight_fec;
    end
  end

  // Output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (take || !cap_valid) begin
      if (spare_valid) begin
        cap_valid <= 1'b1;
        spare_valid <= flight_valid;
      end else begin
        cap_valid <= flight_valid;
        spare_valid <= 1'b0;
      end
    end else if (flight_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_first <= 1'b0;
      cap_last <= 1'b0;
    end else if (take || !cap_valid) begin
      if (spare_valid) begin
        cap_first <= spare_first;
        cap_last <= spare_last;
      end else if (flight_valid) begin
        cap_first <= flight_first;
        cap_last <= flight_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take || !cap_valid) begin
      if (spare_valid) begin
        cap_data <= spare_data;
      end else if (flight_valid) begin
        cap_data <= arriving_data;
      end
    end
    if (flight_valid && (spare_valid || (cap_valid && !take))) begin
      spare_data <= arriving_data;
      spare_first <= flight_first;
      spare_last <= flight_last;
    end
  end

  // Release the queue entry when the frame's last line is taken
  assign queue_pop = take && cap_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_untaken <= '0;
    end else begin
      if (take && cap_first) begin
        queue_untaken <= queue_untaken + 1'b1;
      end
    end
  end

  // Find the oldest line still needed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_line <= 9'd0;
    end else if (read_active) begin
      base_line <= read_line;
    end else if (queue_read != queue_tail) begin
      base_line <= next_first;
    end else if (desc_valid) begin
      base_line <= desc_first_line;
    end else if (ended_valid[2] && (ended[2].lines != 7'd0)) begin
      base_line <= ended[2].first_line;
    end else if (ended_valid[1] && (ended[1].lines != 7'd0)) begin
      base_line <= ended[1].first_line;
    end else if (ended_valid[0] && (ended[0].lines != 7'd0)) begin
      base_line <= ended[0].first_line;
    end else if (open_valid && open_allocated) begin
      base_line <= open_first_line;
    end else begin
      base_line <= write_pointer;
    end
  end

  // Frame whose first line the top has taken and whose last it has not
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else if (take) begin
      partial_valid <= !cap_last;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_valid && cap_first) begin
      partial_ts <= cap_data[47:0];
    end
  end

  // Age of the oldest waiting frame, a cycle late, so a bound below its timestamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_age_valid <= 1'b0;
    end else begin
      pending_age_valid <= pending_any;
    end
  end

  always_ff @(posedge clk) begin
    pending_age <= ts_now[15:0] - pending_ts_head;
  end

  assign pending_ts = ts_now + {32'hFFFF_FFFF, ~pending_age};

  // Oldest frame whose first line the top has not taken
  assign untaken_count = 7'(queue_tail - queue_untaken);

  always_comb begin
    if (cap_valid && cap_first) begin
      untaken_candidate = cap_data[47:0];
    end else if (spare_valid && spare_first) begin
      untaken_candidate = spare_data[47:0];
    end else if ((queue_untaken == queue_final) && pending_age_valid) begin
      untaken_candidate = pending_ts;
    end else begin
      untaken_candidate = untaken_ts;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push && (untaken_count == 7'd0)) begin
      untaken_ts <= desc_ts;
    end else if (untaken_count != 7'd0) begin
      untaken_ts <= untaken_candidate;
    end
  end

  // Watermark: the oldest frame not wholly taken, or the oldest that may still start
  always_comb begin
    hold_valid = 1'b1;
    if (partial_valid) begin
      hold_ts = partial_ts;
    end else if (untaken_count != 7'd0) begin
      hold_ts = untaken_candidate;
    end else if (desc_valid) begin
      hold_ts = desc_ts;
    end else if (ended_valid[2]) begin
      hold_ts = ended[2].ts;
    end else if (ended_valid[1]) begin
      hold_ts = ended[1].ts;
    end else if (ended_valid[0]) begin
      hold_ts = ended[0].ts;
    end else if (open_valid) begin
      hold_ts = open_ts;
    end else begin
      hold_valid = 1'b0;
      hold_ts = open_ts;
    end
  end

  // Compare in the next cycle; a bound two cycles old still lies below every frame to come
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_ts <= hold_ts;
    floor_ts <= ts_now - 48'(LANE_SOF_LATENCY);
  end

  always_ff @(posedge clk) begin
    if (held_valid && older(held_ts, floor_ts)) begin
      cap_watermark <= held_ts;
    end else begin
      cap_watermark <= floor_ts;
    end
  end

  // Capture window port: line writes first, then descriptors, then reads
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      ram_ce[m] = line_valid || read_issue || (desc_write && (m < 2));
      ram_we[m] = line_valid || (desc_write && (m < 2));
      ram_wdata[m] = line_valid ? gather[m] : desc_word[m % 2];
    end
    if (line_valid) begin
      ram_addr = line_address;
    end else if (desc_valid) begin
      ram_addr = desc_first_line[7:0];
    end else begin
      ram_addr = read_line[7:0];
    end
  end

  // A status has arrived when the count has passed its codeword
  function automatic logic arrived(input logic [3:0] count, input logic [3:0] codeword);
    logic [3:0] distance;
    distance = count - codeword;
    arrived = (distance != 4'd0) && (distance <= 4'd8);
  endfunction

  // Timestamp compare by the sign of the difference
  function automatic logic older(input logic [47:0] a, input logic [47:0] b);
    older = $signed(a - b) < 48'sd0;
  endfunction

  // Invariants
  // Hold them off until the first reset, since the state before it is arbitrary.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) queue_push |-> (queue_count < (QUEUE_BITS + 1)'(QUEUE_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) queue_push |-> (pending_count < (PENDING_BITS + 1)'(PENDING_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pending_count == (PENDING_BITS + 1)'(queue_tail - queue_final));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pending_head == (PENDING_DEPTH'(1) << queue_final[PENDING_BITS-1:0]));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(read_issue && (line_valid || desc_write)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) flight_valid |-> !(spare_valid && !take));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) line_allocate |-> room);
`endif

endmodule
