// Entresol-IGR top-level testbench
module igr_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import igr_top_bench_pkg::*;

  logic         clk_core;
  logic         clk_host;
  logic         rst_core_n;
  logic         rst_host_n;
  logic [159:0] rx_data;
  logic [3:0]   rx_valid;
  logic [63:0]  hin_data;
  logic         hin_valid;
  logic         hin_ready;
  logic [255:0] hout_data;
  logic         hout_valid;
  logic         hout_ready;
  logic         trig_in;
  logic         trig_out;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  igr_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_host   (clk_host),
    .rst_host_n (rst_host_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .hin_data   (hin_data),
    .hin_valid  (hin_valid),
    .hin_ready  (hin_ready),
    .hout_data  (hout_data),
    .hout_valid (hout_valid),
    .hout_ready (hout_ready),
    .trig_in    (trig_in),
    .trig_out   (trig_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  igr_top_stimulus u_stimulus (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .trig_in    (trig_in)
  );

  igr_top_hin_driver u_hin (
    .clk_host   (clk_host),
    .rst_host_n (rst_host_n),
    .rst_core_n (rst_core_n),
    .hin_data   (hin_data),
    .hin_valid  (hin_valid),
    .hin_ready  (hin_ready)
  );

  igr_top_hout_sink u_sink (
    .clk_host   (clk_host),
    .rst_host_n (rst_host_n),
    .rst_core_n (rst_core_n),
    .hout_data  (hout_data),
    .hout_valid (hout_valid),
    .hout_ready (hout_ready)
  );

  // Run settings
  string test_name;
  string revision;
  string case_path;
  int unsigned seed;
  real core_period_ns;
  real host_period_ns;
  real host_start_ns;
  longint unsigned watchdog_edges;
  logic [159:0] script [SCRIPT_LINES];
  int unsigned trig_pulses;
  bit trig_was_high;
  bit reset_done;
  int unsigned next_tag;
  real assert_time;
  longint unsigned release_host_edge;
  int unsigned release_accepted;

  // Read the plusargs
  initial begin
    real period;
    test_name = "workload";
    seed = 1;
    core_period_ns = 0.6896;
    host_period_ns = 0.8333;
    failures = 0;
    keep_going = $test$plusargs("continue");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ longint'(seed);
    void'(bench_random());
    host_start_ns = 0.1 + host_period_ns * real'(bench_random() % 1000) / 1000.0;

    // Take the vectors of the lane revision under test
    if (!$value$plusargs("revision=%s", revision)) begin
      revision = "base";
    end
    if (revision == "base") begin
      case_path = {"tests/cases/top/", test_name, "/"};
    end else if (revision == "eco") begin
      case_path = {"tests/cases/top_eco/", test_name, "/"};
    end else begin
      bench_fail({"unknown revision ", revision});
    end
  end

  // Generate the core clock from its period, on absolute edge times
  initial begin
    real edge_time;
    clk_core = 1'b0;
    edge_time = 0.0;
    #0.001;
    forever begin
      edge_time = edge_time + core_period_ns / 2.0;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
    end
  end

  // Generate the host clock with its own start offset
  initial begin
    real edge_time;
    clk_host = 1'b0;
    #0.002;
    edge_time = host_start_ns;
    forever begin
      #(edge_time - $realtime);
      clk_host = ~clk_host;
      edge_time = edge_time + host_period_ns / 2.0;
    end
  end

  // Hold scan off
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Start in reset
  initial begin
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    core_edge = 0;
    host_edge = 0;
    ts_offset = 0;
    ts_calibrating = 1'b0;
    preset_value = 0;
    preset_edge = 0;
    for (int i = 0; i < SLOTS; i++) begin
      slot[i] = 0;
    end
    trig_pulses = 0;
    trig_was_high = 1'b0;
    reset_done = 1'b0;
    next_tag = 14'h3000;
    watchdog_edges = 200000;
  end

  // Count trigger pulses and check that each lasts one cycle
  always @(posedge clk_core) begin
    if (reset_done && rst_core_n && $isunknown(trig_out)) begin
      bench_fail("trig_out is unknown");
    end
    if (trig_out === 1'b1 && rst_core_n) begin
      if (trig_was_high) begin
        bench_fail("trig_out is high for more than one cycle");
      end
      trig_pulses = trig_pulses + 1;
      $display("bench: trig_out pulse at core edge %0d", core_edge);
    end
    trig_was_high = (trig_out === 1'b1);
  end

  // Check that hin_ready stays low while a reset pin is low
  bit host_saw_reset;
  initial host_saw_reset = 1'b0;
  always @(posedge clk_host) begin
    if (host_saw_reset && hin_ready === 1'b1) begin
      bench_fail("hin_ready is high while a reset is asserted");
    end
    host_saw_reset = !rst_host_n || !rst_core_n;
  end

  // Stop a run that hangs
  always @(posedge clk_core) begin
    if (core_edge > watchdog_edges) begin
      bench_fail($sformatf("watchdog: no end after %0d core cycles", watchdog_edges));
    end
  end

  // Phase of a time within the core cycle, 0 at a rising edge
  function automatic real core_phase(input real time_ns);
    real cycles;
    cycles = (time_ns - 0.001 - core_period_ns / 2.0) / core_period_ns;
    return cycles - $floor(cycles);
  endfunction

  // Wait until the time lies in the middle part of a core cycle
  task automatic away_from_core_edge();
    real phase;
    phase = core_phase($realtime);
    if (phase < 0.2) begin
      #((0.3 - phase) * core_period_ns);
    end else if (phase > 0.8) begin
      #((1.3 - phase) * core_period_ns);
    end
  endtask

  task automatic assert_resets(input logic [1:0] which);
    away_from_core_edge();
    assert_time = $realtime;
    u_sink.note_reset(which);
    if (which[RESET_CORE]) begin
      rst_core_n = 1'b0;
      ts_offset = 0;
    end
    if (which[RESET_HOST]) begin
      rst_host_n = 1'b0;
    end
  endtask

  task automatic release_resets(input logic [1:0] which);
    away_from_core_edge();
    if (which[RESET_CORE]) begin
      rst_core_n = 1'b1;
    end
    if (which[RESET_HOST]) begin
      rst_host_n = 1'b1;
    end
    release_host_edge = host_edge;
    release_accepted = u_hin.accepted;
  endtask

  // Check that a packet held through a reset is taken soon after the release
  task automatic check_first_take(input int unsigned limit);
    longint unsigned waited;
    waited = 0;
    while (u_hin.accepted == release_accepted) begin
      @(posedge clk_host);
      waited = waited + 1;
      if (waited > limit + 1) begin
        bench_fail($sformatf("packet held through the reset not taken within %0d host cycles", limit));
      end
    end
    if (u_hin.accepted_host_edge - release_host_edge > limit) begin
      bench_fail($sformatf("packet held through the reset taken %0d host edges after the release",
                           u_hin.accepted_host_edge - release_host_edge));
    end
    $display("bench: packet held through the reset taken at host edge %0d after the release",
             u_hin.accepted_host_edge - release_host_edge);
  endtask

  // Assert, hold for the length in ps, release
  task automatic pulse_resets(input logic [1:0] which, input int unsigned length_ps);
    if (length_ps == 0) begin
      bench_fail("reset without a length");
    end
    assert_resets(which);
    #(real'(length_ps) / 1000.0);
    release_resets(which);
  endtask

  task automatic wait_core(input longint unsigned cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_host(input longint unsigned cycles);
    repeat (cycles) @(posedge clk_host);
  endtask

  // Wait for the outstanding responses, or fail after a limit
  task automatic wait_responses(input longint unsigned limit);
    longint unsigned waited;
    waited = 0;
    while (u_sink.responses_due() != 0) begin
      @(posedge clk_core);
      waited = waited + 1;
      if (waited > limit) begin
        bench_fail($sformatf("%0d register responses missing after %0d core cycles", u_sink.responses_due(), limit));
      end
    end
  endtask

  // Read a register with a bench tag
  task automatic bench_read(input logic [63:0] template, input logic [31:0] value, input logic [31:0] mask,
                            input bit optional);
    logic [63:0] packet;
    packet = template;
    packet[63:62] = 2'd0;
    packet[45:32] = next_tag[13:0];
    next_tag = (next_tag + 1) | 32'h3000;
    u_sink.expect_response(packet, value, mask, optional, 1'b0, 0);
    u_hin.send(packet);
  endtask

  // Sweep a reset over every host cycle of a read's round trip
  task automatic cdc_sweep(input logic [1:0] which, input logic [63:0] template, input logic [31:0] value,
                           input logic [31:0] mask, input int unsigned extra, input int unsigned length_ps);
    int unsigned taken;
    longint unsigned start_edge;
    int unsigned window;
    int unsigned answered;

    // Measure one undisturbed round trip in host cycles
    taken = u_hin.accepted;
    answered = u_sink.response_records;
    bench_read(template, value, mask, 1'b0);
    while (u_hin.accepted == taken) @(posedge clk_host);
    start_edge = host_edge;
    while (u_sink.response_records == answered) @(posedge clk_host);
    window = host_edge - start_edge + extra;
    $display("bench: read round trip %0d host cycles, sweeping reset %0d over %0d cycles", host_edge - start_edge,
             which, window);

    for (int unsigned offset = 0; offset <= window; offset++) begin
      taken = u_hin.accepted;
      bench_read(template, value, mask, 1'b1);
      while (u_hin.accepted == taken) @(posedge clk_host);
      repeat (offset) @(posedge clk_host);
      #(host_period_ns * 0.3);
      $display("bench: reset %0d in host cycle %0d of a read's round trip", which, offset);
      assert_resets(which);
      bench_read(template, value, mask, 1'b0);
      #(real'(length_ps) / 1000.0);
      release_resets(which);
      check_first_take(9);
      wait_responses(2000);
    end
  endtask

  // Assert resets when the sink is at a given beat of a frame record
  task automatic beat_reset(input logic [1:0] which, input int unsigned beat, input longint unsigned limit);
    longint unsigned waited;
    u_sink.arm_beat(beat);
    waited = 0;
    while (!u_sink.beat_hit) begin
      @(posedge clk_host);
      waited = waited + 1;
      if (waited > limit) begin
        bench_fail($sformatf("no frame record reached beat %0d", beat));
      end
    end
    wait_host(2);
    $display("bench: reset %0d at beat %0d of record %016h", which, beat, u_sink.words[0]);
    assert_resets(which);
    u_sink.beat_hit = 1'b0;
  endtask

  // Assert resets at a random point within a window of core cycles
  task automatic random_reset(input logic [1:0] which, input int unsigned window);
    int unsigned delay;
    delay = bench_random() % (window + 1);
    wait_core(delay);
    #(core_period_ns * real'(bench_random() % 1000) / 1000.0);
    $display("bench: reset %0d at core edge %0d", which, core_edge);
    assert_resets(which);
  endtask

  // Wait for the records of a phase
  task automatic drain(input int unsigned phase, input longint unsigned limit, input bit give_up);
    longint unsigned waited;
    waited = 0;
    while (u_sink.records_left(phase) != 0) begin
      @(posedge clk_host);
      waited = waited + 1;
      if (give_up && host_edge > u_sink.last_word_host_edge + 1500 && u_sink.ready_mode != READY_STALL) begin
        u_sink.drop_rest(phase);
      end
      if (waited > limit) begin
        bench_fail($sformatf("phase %0d: %0d records missing after %0d host cycles, first is record %0d lane %0d",
                             phase, u_sink.records_left(phase), limit, u_sink.head,
                             u_sink.record_lane[u_sink.head]));
      end
    end
  endtask

  // Print the figures of the sustained run
  task automatic print_figures(input int unsigned start_slot, input int unsigned end_slot, input int unsigned latency_slot);
    int unsigned worst_cycles;
    int unsigned worst_latency;
    worst_cycles = 0;
    worst_latency = 0;
    for (int lane = 0; lane < 4; lane++) begin
      longint unsigned decoded;
      int unsigned cycles;
      decoded = (slot[end_slot + lane] - slot[start_slot + lane]) & 64'hFFFF_FFFF;
      if (decoded == 0) begin
        bench_fail($sformatf("lane %0d decoded no codeword", lane));
      end
      cycles = (u_stimulus.valid_words[lane] + decoded - 1) / decoded;
      $display("bench: lane %0d: %0d valid words, %0d codewords, latency last %0d largest %0d", lane,
               u_stimulus.valid_words[lane], decoded, slot[latency_slot + lane] & 8'hFF, (slot[latency_slot + lane] >> 8) & 8'hFF);
      if (cycles > worst_cycles) begin
        worst_cycles = cycles;
      end
      if (((slot[latency_slot + lane] >> 8) & 8'hFF) > worst_latency) begin
        worst_latency = (slot[latency_slot + lane] >> 8) & 8'hFF;
      end
    end
    $display("FIGURE codeword_cycles %0d", worst_cycles);
    $display("FIGURE fec_latency_cycles %0d", worst_latency);
  endtask

  // Run the script
  initial begin
    int unsigned line;
    logic [15:0] op;
    logic [15:0] arg;
    logic [31:0] value;
    logic [31:0] mask;
    logic [63:0] packet;
    string text;

    for (int i = 0; i < SCRIPT_LINES; i++) begin
      script[i] = '0;
    end
    #0.0005;
    $display("bench: test %s seed %0d core period %0.4f ns host period %0.4f ns host start %0.4f ns", test_name,
             seed, core_period_ns, host_period_ns, host_start_ns);
    $readmemh({case_path, "script.hex"}, script);
    u_stimulus.load({case_path, "stimulus.hex"});
    u_sink.load({case_path, "expect.hex"});
    if (script[0] == 0) begin
      bench_fail({"no script for test ", test_name});
    end

    line = 0;
    forever begin
      {op, arg, value, mask, packet} = script[line];
      line = line + 1;
      case (op)
        OP_END: begin
          wait_responses(20000);
          u_sink.finish_checks();
          $display("bench: %0d beats, %0d frame records, %0d trigger records, %0d responses, %0d aborts, %0d null words",
                   u_sink.beats, u_sink.frame_records, u_sink.trigger_records, u_sink.response_records,
                   u_sink.abort_records, u_sink.null_words);
          $display("bench: largest frame record latency %0d core cycles from SOF", u_sink.latency_largest);
          $display("bench: ended at core edge %0d, %0.1f ns", core_edge, $realtime);
          if (failures != 0) begin
            $display("BENCH FAIL %0d failures", failures);
            $finish;
          end
          $display("BENCH PASS");
          $finish;
        end
        OP_WATCHDOG: watchdog_edges = value;
        OP_PRINT: begin
          text = "";
          for (int i = 7; i >= 0; i--) begin
            if (packet[8 * i +: 8] != 0) begin
              text = {text, $sformatf("%c", packet[8 * i +: 8])};
            end
          end
          $display("bench: %s %0d (core edge %0d)", text, value, core_edge);
        end
        OP_WRITE: u_hin.send(packet);
        OP_READ: begin
          u_sink.expect_response(packet, value, mask, arg[RESPONSE_OPTIONAL], arg[RESPONSE_CAPTURE], arg[15:8]);
          u_hin.send(packet);
        end
        OP_WAIT_RESPONSES: wait_responses(value);
        OP_START: begin
          if (arg[0]) begin
            u_stimulus.clear_counts();
          end
          u_sink.set_phase(arg[15:8]);
          u_stimulus.start(value, mask, packet);
          if (arg[1]) begin
            while (u_stimulus.busy()) @(posedge clk_core);
          end
        end
        OP_WAIT_STIMULUS: begin
          while (u_stimulus.busy()) @(posedge clk_core);
        end
        OP_WAIT_CORE: wait_core(value);
        OP_DRAIN: drain(value, mask, arg[0]);
        OP_HOUT_MODE: u_sink.set_ready(arg, value, mask);
        OP_HIN_GAPS: u_hin.gap_permille = value;
        OP_RESET: begin
          pulse_resets(arg[1:0], value);
          reset_done = 1'b1;
        end
        OP_RESET_ASSERT: assert_resets(arg[1:0]);
        OP_RESET_RELEASE: begin
          if (value != 0 && $realtime < assert_time + real'(value) / 1000.0) begin
            #(assert_time + real'(value) / 1000.0 - $realtime);
          end
          release_resets(arg[1:0]);
          reset_done = 1'b1;
        end
        OP_CHECK_FIRST_TAKE: check_first_take(value);
        OP_WAIT_LINE: begin
          while (u_stimulus.highest_line < int'(value)) @(posedge clk_core);
        end
        OP_CHECK_LINE: begin
          if (u_stimulus.highest_line >= int'(value)) begin
            bench_fail($sformatf("stimulus line %0d reached the lanes before this window's records and settings were done",
                               value));
          end
        end
        OP_NOISE: begin
          u_stimulus.noise_valid = value[0];
          u_stimulus.idle_trigger = value[1];
        end
        OP_CHECK_RECORDS_SENT: begin
          if (slot[arg] != u_sink.frame_records + u_sink.trigger_records - u_sink.abort_records) begin
            bench_fail($sformatf("RECORDS_SENT reads %0d, the link carried %0d frame and trigger records",
                                 slot[arg], u_sink.frame_records + u_sink.trigger_records - u_sink.abort_records));
          end
        end
        OP_RANDOM_RESET: random_reset(arg[1:0], mask);
        OP_BEAT_RESET: beat_reset(arg[1:0], arg[15:8], mask);
        OP_STOP_STIMULUS: u_stimulus.stop();
        OP_LATENCY_LIMIT: u_sink.latency_limit = value;
        OP_START_STAMP: begin
          longint unsigned at_edge;
          if (ts_calibrating) begin
            bench_fail("start by timestamp before the count is known");
          end
          at_edge = (packet[47:0] - ts_offset + 2 - packet[63:48]) & TS_MASK;
          $display("bench: line %0d gets timestamp %012h at core edge %0d", value + packet[63:48],
                   packet[47:0], at_edge);
          if (at_edge <= core_edge + 1) begin
            bench_fail($sformatf("timestamp %012h is already past", packet[47:0]));
          end
          u_sink.set_phase(arg[15:8]);
          u_stimulus.start(value, mask, at_edge);
        end
        OP_CDC_RESET: cdc_sweep(arg[1:0], packet, value, mask, arg[15:8], 24000);
        OP_DROPS: u_sink.set_drops(value);
        OP_CHECK_DROPS: begin
          for (int lane = 0; lane < 4; lane++) begin
            longint unsigned counted;
            counted = slot[arg + lane];
            if (counted != value[8 * lane +: 8] + u_sink.dropped[lane]) begin
              bench_fail($sformatf("lane %0d counts %0d dropped frames, the bench missed %0d and expected %0d more",
                                   lane, counted, u_sink.dropped[lane], value[8 * lane +: 8]));
            end
            $display("bench: lane %0d dropped %0d frames", lane, counted);
          end
        end
        OP_PRESET: begin
          int unsigned taken;
          taken = u_hin.accepted;
          u_hin.send(packet);
          while (u_hin.accepted == taken) @(posedge clk_host);
          preset_value = {packet[31:0], 16'h0000};
          preset_edge = u_hin.accepted_core_edge;
          ts_calibrating = 1'b1;
          u_sink.note_preset();
        end
        OP_FIGURES: print_figures(arg, value, mask);
        OP_CHECK_TRIG_OUT: begin
          if (trig_pulses != value) begin
            bench_fail($sformatf("%0d trig_out pulses, expected %0d", trig_pulses, value));
          end
        end
        default: bench_fail($sformatf("unknown script operation %04h on line %0d", op, line - 1));
      endcase
    end
  end

endmodule
