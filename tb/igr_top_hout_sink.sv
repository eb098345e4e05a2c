// Host output sink, record parser and scoreboard
module igr_top_hout_sink (
  input  logic         clk_host,
  input  logic         rst_host_n,
  input  logic         rst_core_n,
  input  logic [255:0] hout_data,
  input  logic         hout_valid,
  output logic         hout_ready
);

  import igr_top_bench_pkg::*;

  // Expected records: {meta[63:0], word[63:0]} a line
  logic [127:0] expected [EXPECT_WORDS];
  int unsigned record_first [EXPECT_RECORDS];
  int unsigned record_words [EXPECT_RECORDS];
  int unsigned record_phase [EXPECT_RECORDS];
  int unsigned record_lane [EXPECT_RECORDS];
  bit record_frame [EXPECT_RECORDS];
  int unsigned records;
  int unsigned head;

  // Expected responses in request order
  typedef struct {
    logic [2:0]  station;
    logic [10:0] address;
    logic [13:0] tag;
    logic [31:0] value;
    logic [31:0] mask;
    bit          optional;
    bit          capture;
    int unsigned slot_index;
  } response_t;
  response_t responses [$];

  // Record in progress
  logic [63:0] words [300];
  int unsigned word_count;
  int unsigned word_need;
  bit in_record;
  int unsigned record_beat;

  // Last frame record, held until the next record shows it was not aborted
  bit pending;
  bit pending_ok;
  string pending_reason;
  int unsigned pending_head;
  int unsigned pending_dropped [4];
  logic [63:0] pending_words [300];
  int unsigned pending_count;

  // Drop rules
  int unsigned drop_mode;
  int unsigned droppable_phase;
  int unsigned current_phase;
  int unsigned dropped [4];

  // Core cycles from a frame's SOF at the lane input to its record's last word at hout
  longint unsigned latency_limit;
  longint unsigned latency_largest;
  longint unsigned pending_latency;

  // Order of committed records, compared only within one stretch between core resets and presets
  bit have_last;
  longint unsigned last_stamp;
  int unsigned last_rank;
  int unsigned last_epoch;
  int unsigned presets;
  int unsigned epoch;
  int unsigned epochs_after_beat;
  int unsigned pending_epoch;
  bit abort_allowed;
  int core_lost_phase;

  // Ready pattern
  int unsigned ready_mode;
  int unsigned ready_value;
  int unsigned ready_hold;
  int unsigned burst_count;
  bit ready_phase;

  // Beat-triggered stall
  bit beat_armed;
  int unsigned beat_target;
  bit beat_hit;

  // Statistics
  int unsigned beats;
  int unsigned null_words;
  int unsigned frame_records;
  int unsigned trigger_records;
  int unsigned response_records;
  int unsigned abort_records;
  longint unsigned last_word_host_edge;
  bit reset_seen;

  initial begin
    hout_ready = 1'b0;
    records = 0;
    head = 0;
    word_count = 0;
    word_need = 0;
    in_record = 1'b0;
    record_beat = 0;
    pending = 1'b0;
    pending_ok = 1'b0;
    pending_count = 0;
    drop_mode = DROPS_NONE;
    droppable_phase = 0;
    current_phase = 0;
    have_last = 1'b0;
    last_epoch = 0;
    presets = 0;
    epoch = 0;
    epochs_after_beat = 0;
    pending_epoch = 0;
    abort_allowed = 1'b0;
    core_lost_phase = -1;
    ready_mode = READY_ALWAYS;
    ready_value = 0;
    ready_hold = 0;
    burst_count = 0;
    ready_phase = 1'b1;
    beat_armed = 1'b0;
    beat_hit = 1'b0;
    beats = 0;
    null_words = 0;
    frame_records = 0;
    trigger_records = 0;
    response_records = 0;
    abort_records = 0;
    last_word_host_edge = 0;
    reset_seen = 1'b0;
    latency_limit = 0;
    latency_largest = 0;
    pending_latency = 0;
    for (int lane = 0; lane < 4; lane++) begin
      dropped[lane] = 0;
      pending_dropped[lane] = 0;
    end
  end

  // Read the expected records and index them
  task automatic load(input string path);
    int unsigned index;
    for (int line = 0; line < EXPECT_WORDS; line++) begin
      expected[line] = '0;
    end
    $readmemh(path, expected);
    records = 0;
    index = 0;
    while (expected[index][64 + META_START]) begin
      logic [63:0] word;
      word = expected[index][63:0];
      record_first[records] = index;
      record_phase[records] = expected[index][64 + 55 -: 8];
      record_frame[records] = (word[63:60] == 4'd1);
      if (word[63:60] == 4'd1) begin
        record_words[records] = 2 + (int'(word[59:48]) + 7) / 8;
        record_lane[records] = expected[index + 1][63:62];
      end else begin
        record_words[records] = 1;
        record_lane[records] = 4;
      end
      index = index + record_words[records];
      records = records + 1;
      if (index >= EXPECT_WORDS || records >= EXPECT_RECORDS) begin
        bench_fail("expected record table overflows");
      end
    end
    $display("bench: %0d expected records in %0d words", records, index);
  endtask

  // Script controls
  task automatic expect_response(input logic [63:0] packet, input logic [31:0] value, input logic [31:0] mask,
                                 input bit optional, input bit capture, input int unsigned slot_index);
    response_t response;
    response.station = packet[61:59];
    response.address = packet[58:48];
    response.tag = packet[45:32];
    response.value = value;
    response.mask = mask;
    response.optional = optional;
    response.capture = capture;
    response.slot_index = slot_index;
    responses.push_back(response);
  endtask

  function automatic int unsigned responses_due();
    int unsigned due;
    due = 0;
    foreach (responses[i]) begin
      if (!responses[i].optional) begin
        due = due + 1;
      end
    end
    return due;
  endfunction

  function automatic void set_ready(input int unsigned mode, input int unsigned value, input int unsigned hold);
    ready_mode = mode;
    ready_value = value;
    ready_hold = hold;
    burst_count = 0;
  endfunction

  function automatic void set_drops(input int unsigned mode);
    drop_mode = mode;
    droppable_phase = current_phase;
  endfunction

  function automatic void set_phase(input int unsigned phase);
    current_phase = phase;
  endfunction

  function automatic void note_preset();
    presets = presets + 1;
  endfunction

  function automatic void arm_beat(input int unsigned target);
    beat_target = target;
    beat_hit = 1'b0;
    beat_armed = 1'b1;
  endfunction

  // Records of phases up to the given one that are still to come
  function automatic int unsigned records_left(input int unsigned phase);
    int unsigned left;
    left = 0;
    for (int unsigned r = head; r < records; r++) begin
      if (record_phase[r] <= phase) begin
        left = left + 1;
      end
    end
    return left;
  endfunction

  // Give up the rest of a phase after a quiet period, where drops are allowed
  task automatic drop_rest(input int unsigned phase);
    finalize_pending();
    while (head < records && record_phase[head] <= phase) begin
      if (!droppable(head)) begin
        bench_fail($sformatf("record %0d (phase %0d, lane %0d) never arrived", head, record_phase[head],
                             record_lane[head]));
      end
      count_drop(head);
      head = head + 1;
    end
  endtask

  function automatic bit droppable(input int unsigned r);
    // A core reset loses every record still to come from its segment
    if (int'(record_phase[r]) <= core_lost_phase) begin
      return 1'b1;
    end
    if (drop_mode == DROPS_ALWAYS) begin
      return record_frame[r];
    end
    if (drop_mode == DROPS_UNTIL_MATCH) begin
      return record_phase[r] <= droppable_phase;
    end
    return 1'b0;
  endfunction

  function automatic void count_drop(input int unsigned r);
    if (record_frame[r]) begin
      dropped[record_lane[r]] = dropped[record_lane[r]] + 1;
    end
  endfunction

  // Compare the record in progress with expected record r
  function automatic bit record_matches(input int unsigned r, output string reason);
    int unsigned first;
    logic [63:0] meta;
    first = record_first[r];
    meta = expected[first][127:64];
    reason = "";
    if (record_words[r] != word_count) begin
      reason = $sformatf("%0d words %016h %016h, expected %0d words %016h %016h", word_count, words[0], words[1],
                         record_words[r], expected[first][63:0], expected[first + 1][63:0]);
      return 1'b0;
    end
    for (int unsigned i = 0; i < word_count; i++) begin
      logic [63:0] want;
      logic [63:0] mask;
      want = expected[first + i][63:0];
      mask = '1;
      if (i == 0 && meta[META_STAMP]) begin
        want[47:0] = line_stamp(meta[31:0]);
      end
      if (i == 0 && meta[META_CALIBRATE]) begin
        mask[47:0] = '0;
      end
      if (((words[i] ^ want) & mask) != 0) begin
        reason = $sformatf("word %0d is %016h, expected %016h", i, words[i], want);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Find the record in progress among the expected ones and move past it
  function automatic bit take_expected(output string reason, output int unsigned found);
    string why;
    string first_reason;
    int unsigned limit;
    first_reason = "";
    found = 0;
    limit = head + 4096;
    if (limit > records) begin
      limit = records;
    end
    for (int unsigned r = head; r < limit; r++) begin
      if (record_matches(r, why)) begin
        for (int unsigned skipped = head; skipped < r; skipped++) begin
          count_drop(skipped);
        end
        found = r;
        head = r + 1;
        if (drop_mode == DROPS_UNTIL_MATCH) begin
          drop_mode = DROPS_NONE;
        end
        return 1'b1;
      end
      if (r == head) begin
        first_reason = why;
      end
      if (!droppable(r)) begin
        break;
      end
    end
    if (head >= records) begin
      reason = "record beyond the expected ones";
    end else begin
      reason = $sformatf("record %0d (phase %0d, lane %0d): %s", head, record_phase[head], record_lane[head],
                         first_reason);
    end
    return 1'b0;
  endfunction

  // Check that committed records keep timestamp order
  function automatic void check_order(input logic [63:0] first_word, input logic [63:0] second_word,
                                      input bit frame, input int unsigned record_epoch);
    longint unsigned stamp;
    int unsigned rank;
    bit fired;
    stamp = first_word[47:0];
    fired = !frame && first_word[57:56] == 2'd2;
    rank = frame ? int'(second_word[63:62]) : 4;
    if (have_last && last_epoch == record_epoch) begin
      if (stamp_difference(stamp, last_stamp) < 0) begin
        bench_fail($sformatf("record at %012h follows one at %012h", stamp, last_stamp));
      end
      if (stamp == last_stamp && !fired && rank < last_rank) begin
        bench_fail($sformatf("tie at %012h: rank %0d after rank %0d", stamp, rank, last_rank));
      end
    end
    have_last = 1'b1;
    last_epoch = record_epoch;
    last_stamp = stamp;
    if (!fired) begin
      last_rank = rank;
    end
  endfunction

  // With +continue, move past the expected record whose first word matches a wrong record
  function automatic void resynchronize();
    for (int unsigned r = head; r < records && r < head + 64; r++) begin
      logic [63:0] want;
      want = expected[record_first[r]][63:0];
      if (expected[record_first[r]][64 + META_STAMP]) begin
        want[47:0] = line_stamp(expected[record_first[r]][95:64]);
      end
      if (want == words[0]) begin
        head = r + 1;
        return;
      end
    end
  endfunction

  // Settle the held frame record
  function automatic void finalize_pending();
    if (!pending) begin
      return;
    end
    pending = 1'b0;
    if (!pending_ok) begin
      bench_fail($sformatf("frame record mismatch at %s", pending_reason));
    end

    // Check the tag's form: a way below 3 when tracked, else 0x7FF, and never tracked under 18 bytes
    assert (pending_words[1][50] ? (pending_words[1][52:51] != 2'b11) : (pending_words[1][61:51] == 11'h7FF))
      else bench_fail($sformatf("frame record %016h has tag %03h with tracked %0d", pending_words[0],
                                pending_words[1][61:51], pending_words[1][50]));
    assert (pending_words[0][59:48] >= 12'd18 || !pending_words[1][50])
      else bench_fail($sformatf("frame record %016h of %0d bytes is tracked", pending_words[0],
                                pending_words[0][59:48]));
    check_order(pending_words[0], pending_words[1], 1'b1, pending_epoch);
    if (pending_latency > latency_largest) begin
      latency_largest = pending_latency;
    end
    if (latency_limit != 0 && pending_latency > latency_limit) begin
      bench_fail($sformatf("frame record %016h left hout %0d core cycles after its SOF, limit %0d",
                           pending_words[0], pending_latency, latency_limit));
    end
  endfunction

  // Cancel the held frame record
  function automatic void cancel_pending();
    bit prefix_ok;
    int unsigned first;
    if (!pending) begin
      bench_fail("abort record without a record before it");
    end
    if (!abort_allowed) begin
      bench_fail("abort record without a core reset alone before it");
    end
    abort_allowed = 1'b0;
    pending = 1'b0;
    head = pending_head;
    for (int lane = 0; lane < 4; lane++) begin
      dropped[lane] = pending_dropped[lane];
    end

    // Check genuine words, then zero fill, against the expected record of the same header
    prefix_ok = 1'b0;
    for (int unsigned r = head; r < records && r < head + 4096; r++) begin
      first = record_first[r];
      if (record_frame[r] && record_words[r] == pending_count &&
          pending_words[0][63:48] == expected[first][63:48] &&
          (!expected[first][64 + META_STAMP] || pending_words[0][47:0] == line_stamp(expected[first][95:64]))) begin
        bit zero_fill;
        prefix_ok = 1'b1;
        zero_fill = 1'b0;
        for (int unsigned i = 1; i < pending_count; i++) begin
          if (!zero_fill && pending_words[i] == expected[first + i][63:0]) begin
            continue;
          end
          if (pending_words[i] != 0) begin
            prefix_ok = 1'b0;
            break;
          end
          zero_fill = 1'b1;
        end
        if (prefix_ok) begin
          break;
        end
      end
    end
    if (!prefix_ok) begin
      bench_fail($sformatf("aborted record %016h is no expected record followed by zero fill", pending_words[0]));
    end
  endfunction

  // Act on a record whose words are complete
  function automatic void complete_record();
    logic [3:0] kind;
    string reason;
    int unsigned found;
    kind = words[0][63:60];

    if (kind == 4'd1) begin
      frame_records = frame_records + 1;
      pending = 1'b1;
      pending_head = head;
      for (int lane = 0; lane < 4; lane++) begin
        pending_dropped[lane] = dropped[lane];
      end
      pending_count = word_count;
      for (int unsigned i = 0; i < word_count; i++) begin
        pending_words[i] = words[i];
      end
      pending_ok = take_expected(reason, found);
      pending_reason = reason;
      pending_epoch = epoch + presets;
      pending_latency = 0;
      if (pending_ok && expected[record_first[found]][64 + META_STAMP] && epochs_after_beat == 0) begin
        pending_latency = core_edge - driven_at[expected[record_first[found]][95:64]];
      end
      if (!pending_ok && keep_going) begin
        resynchronize();
      end
    end

    if (kind == 4'd4) begin
      trigger_records = trigger_records + 1;
      if (!take_expected(reason, found)) begin
        bench_fail($sformatf("trigger record %016h mismatch at %s", words[0], reason));
      end
      if (expected[record_first[found]][64 + META_CALIBRATE]) begin
        calibrate(found);
      end
      check_order(words[0], 64'd0, 1'b0, epoch + presets);
    end

    if (kind == 4'd2) begin
      response_records = response_records + 1;
      take_response(words[0]);
    end

  endfunction

  // Set the timestamp offset from the trigger record that follows a preset
  function automatic void calibrate(input int unsigned r);
    int unsigned line;
    longint unsigned offset;
    longint unsigned preset_cycle;
    line = expected[record_first[r]][95:64];
    offset = (longint'(words[0][47:0]) - (driven_at[line] - 2)) & TS_MASK;
    preset_cycle = (preset_value + 3 - offset) & TS_MASK;
    if (preset_cycle <= preset_edge || preset_cycle > preset_edge + 200) begin
      bench_fail($sformatf("preset to %012h took effect at core edge %0d, packet taken at %0d",
                           preset_value, preset_cycle, preset_edge));
    end
    $display("bench: preset %012h in effect from core edge %0d (packet taken at %0d)", preset_value,
             preset_cycle, preset_edge);
    ts_offset = offset;
    ts_calibrating = 1'b0;
  endfunction

  // Match a response with the oldest outstanding read
  function automatic void take_response(input logic [63:0] word);
    while (responses.size() != 0) begin
      response_t want;
      want = responses[0];
      if (word[59:57] == want.station && word[56:46] == want.address && word[45:32] == want.tag) begin
        if (((word[31:0] ^ want.value) & want.mask) != 0) begin
          bench_fail($sformatf("station %0d register %03h reads %08h, expected %08h under mask %08h", want.station,
                               want.address, word[31:0], want.value, want.mask));
        end
        if (want.capture) begin
          slot[want.slot_index] = word[31:0];
        end
        void'(responses.pop_front());
        return;
      end
      if (!want.optional) begin
        bench_fail($sformatf("response %016h, expected station %0d register %03h tag %04h", word, want.station,
                             want.address, want.tag));
      end
      void'(responses.pop_front());
    end
    bench_fail($sformatf("response %016h with no read outstanding", word));
  endfunction

  // Parse one word of the link
  function automatic void take_word(input logic [63:0] word, inout bit filling);
    logic [3:0] kind;
    if (in_record) begin
      words[word_count] = word;
      word_count = word_count + 1;
      if (word_count == word_need) begin
        in_record = 1'b0;
        complete_record();
      end
      return;
    end

    kind = word[63:60];
    if (kind == 4'd0) begin
      if (word != 0) begin
        bench_fail($sformatf("null word %016h is not zero", word));
      end
      null_words = null_words + 1;
      filling = 1'b1;
      return;
    end
    if (filling) begin
      bench_fail($sformatf("record word %016h after null fill in the same beat", word));
    end
    last_word_host_edge = host_edge;

    if (kind == 4'd3) begin
      if (word[59:0] != 0) begin
        bench_fail($sformatf("abort record %016h has bits set", word));
      end
      abort_records = abort_records + 1;
      cancel_pending();
      return;
    end

    finalize_pending();
    words[0] = word;
    word_count = 1;
    record_beat = 0;
    case (kind)
      4'd1: begin
        if (word[59:48] > 2176) begin
          bench_fail($sformatf("frame record header %016h has length %0d", word, word[59:48]));
        end
        word_need = 2 + (int'(word[59:48]) + 7) / 8;
      end
      4'd2, 4'd4: begin
        word_need = 1;
      end
      default: begin
        bench_fail($sformatf("word %016h at a record boundary has record type %0d", word, kind));
      end
    endcase
    if (word_count == word_need) begin
      complete_record();
    end else begin
      in_record = 1'b1;
    end
  endfunction

  // Settle everything at the end of a run
  task automatic finish_checks();
    finalize_pending();
    if (in_record) begin
      bench_fail($sformatf("record %016h cut off at word %0d of %0d", words[0], word_count, word_need));
    end
    if (head != records) begin
      bench_fail($sformatf("%0d expected records never arrived, first: record %0d phase %0d lane %0d",
                           records - head, head, record_phase[head], record_lane[head]));
    end
    if (responses_due() != 0) begin
      bench_fail($sformatf("%0d register responses never arrived", responses_due()));
    end
  endtask

  // Called just before the bench asserts resets: what the reset may lose becomes optional
  function automatic void note_reset(input logic [1:0] which);
    if (which[RESET_HOST]) begin
      finalize_pending();
      in_record = 1'b0;
      word_count = 0;
      epoch = epoch + epochs_after_beat;
      epochs_after_beat = 0;
    end
    if (which[RESET_CORE]) begin
      abort_allowed = !which[RESET_HOST];
      core_lost_phase = current_phase;

      // Count records that end in the beat on offer in the stretch before a core reset alone
      if (!which[RESET_HOST] && hout_valid === 1'b1) begin
        epochs_after_beat = epochs_after_beat + 1;
      end else begin
        epoch = epoch + 1;
      end
    end
    drop_mode = DROPS_UNTIL_MATCH;
    droppable_phase = current_phase;
    foreach (responses[i]) begin
      responses[i].optional = 1'b1;
    end
  endfunction

  // Take beats and drive the ready pattern
  bit host_reset_held;
  initial host_reset_held = 1'b0;

  always @(posedge clk_host) begin
    bit filling;
    bit next_ready;

    if (!rst_host_n || !rst_core_n) begin
      reset_seen = 1'b1;
    end
    if (reset_seen && rst_host_n && $isunknown(hout_valid)) begin
      bench_fail("hout_valid is unknown");
    end
    if (host_reset_held && hout_valid) begin
      bench_fail("hout_valid is high while rst_host_n is asserted");
    end
    host_reset_held = !rst_host_n;

    if (hout_valid === 1'b1 && hout_ready && rst_host_n) begin
      if ($isunknown(hout_data)) begin
        bench_fail("hout_data is unknown in a beat");
      end
      beats = beats + 1;
      filling = 1'b0;
      if (!in_record && hout_data[63:0] == 64'd0) begin
        bench_fail("a beat of null words only");
      end
      if (in_record) begin
        record_beat = record_beat + 1;
      end
      for (int unsigned position = 0; position < 4; position++) begin
        take_word(hout_data[64 * position +: 64], filling);
      end
      epoch = epoch + epochs_after_beat;
      epochs_after_beat = 0;
      if (beat_armed && in_record && words[0][63:60] == 4'd1 && record_beat == beat_target) begin
        beat_armed = 1'b0;
        beat_hit = 1'b1;
      end
    end

    // Choose the next ready level
    case (ready_mode)
      READY_RANDOM: next_ready = (bench_random() % 1000) < ready_value;
      READY_STALL: next_ready = 1'b0;
      READY_BURST: begin
        burst_count = burst_count + 1;
        if (ready_phase && burst_count >= ready_value) begin
          ready_phase = 1'b0;
          burst_count = 0;
        end else if (!ready_phase && burst_count >= ready_hold) begin
          ready_phase = 1'b1;
          burst_count = 0;
        end
        next_ready = ready_phase;
      end
      default: next_ready = 1'b1;
    endcase
    if (beat_hit) begin
      next_ready = 1'b0;
    end
    hout_ready <= next_ready;
  end

endmodule
