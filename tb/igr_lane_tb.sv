// Lane partition testbench
`timescale 1ns/1ps

module igr_lane_tb;

  localparam int RX_DEPTH = 65536;
  localparam int LINE_DEPTH = 4096;
  localparam int RING_DEPTH = 1024;
  localparam int SETUP_WORDS = 24;
  localparam int RESET_CYCLES = 40;
  localparam int DRAIN_CYCLES = 64;
  localparam int PROGRESS_CYCLES = 4096;

  // Setup words written by the vector generator
  localparam int SETUP_RX_COUNT = 0;
  localparam int SETUP_LINE_COUNT = 1;
  localparam int SETUP_RING_COUNT = 2;
  localparam int SETUP_READY_MODE = 3;
  localparam int SETUP_RESET_INDEX = 4;
  localparam int SETUP_RESET_LENGTH = 5;
  localparam int SETUP_PHASE1_LINES = 6;
  localparam int SETUP_MUST_LINES = 7;
  localparam int SETUP_WATCHDOG = 8;
  localparam int SETUP_FIGURES = 9;
  localparam int SETUP_WATERMARK_START = 10;
  localparam int SETUP_SEED = 11;
  localparam int SETUP_FRAME_COUNT = 12;
  localparam int SETUP_STALLS = 13;
  localparam int STALLS = 2;
  localparam int SETUP_PRESET = 17;
  localparam int SETUP_PRESET_LAUNCH = 18;
  localparam int SETUP_PRESET_VALUE = 19;
  localparam int SETUP_PRESET_HOP = 20;

  // Largest lag of the watermark behind the count with no frame held, a
  // maximum-length frame open in the framer included
  localparam int WATERMARK_LAG = 1024;
  localparam int WATERMARK_SETTLE = 16;

  // Ring operation flags
  localparam int FLAG_EXACT = 0;
  localparam int FLAG_CODEWORDS = 1;
  localparam int FLAG_LATENCY = 2;

  // Clock
  real period_ns;
  logic clk_core;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6896;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Device under test
  logic rst_core_n;
  logic [39:0] rx_data;
  logic rx_valid;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic cap_valid;
  logic cap_ready;
  logic [255:0] cap_data;
  logic cap_first;
  logic cap_last;
  logic [47:0] cap_watermark;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  igr_lane dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .cap_valid     (cap_valid),
    .cap_ready     (cap_ready),
    .cap_data      (cap_data),
    .cap_first     (cap_first),
    .cap_last      (cap_last),
    .cap_watermark (cap_watermark),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Vectors
  logic [40:0] rx_mem [RX_DEPTH];
  logic [257:0] line_mem [LINE_DEPTH];
  logic [135:0] ring_mem [RING_DEPTH];
  logic [31:0] setup_mem [SETUP_WORDS];

  string test_name;
  string revision;
  string directory;

  // Run state
  int index;
  int rx_count;
  int line_count;
  int ring_count;
  int ready_mode;
  int reset_index;
  int reset_length;
  int phase1_lines;
  int must_lines;
  int watchdog;
  int watermark_start;
  int line_index;
  int line_limit;
  int frame_start;
  int frames_taken;
  int ring_next;
  int ring_pending;
  int ring_launch;
  int valid_cycles;
  int stall_left;
  int drain_left;
  int monotonic_from;
  int frame_length;
  int last_taken_cycle;
  int unsigned codewords_read;
  int unsigned slips_seen;
  int unsigned latency_read;
  bit in_reset;
  bit watermark_seen;
  bit hold_seen;
  logic [47:0] watermark_last;
  logic [47:0] last_frame_timestamp;
  logic [47:0] last_taken_timestamp;
  logic [255:0] hold_data;
  logic hold_first;
  logic hold_last;

  // Give the timestamp of the word driven in a cycle of the run
  function automatic logic [47:0] timestamp_of(input int cycle);
    int launch;
    if (reset_index != 0 && cycle >= reset_index + reset_length) begin
      return 48'(cycle - reset_index - reset_length + 1);
    end
    launch = int'(setup_mem[SETUP_PRESET_LAUNCH]);
    if (setup_mem[SETUP_PRESET] != 0 && cycle >= launch + 2) begin
      return {setup_mem[SETUP_PRESET_VALUE], 16'h0000}
             + 48'(cycle - launch - 1 + 2 * int'(setup_mem[SETUP_PRESET_HOP]));
    end
    return 48'(cycle + 1);
  endfunction

  function automatic bit older(input logic [47:0] a, input logic [47:0] b);
    logic [47:0] difference;
    difference = a - b;
    return difference[47];
  endfunction

  task automatic fail(input string reason);
    $display("lane bench: cycle %0d, line %0d of %0d, ring operation %0d of %0d",
             index, line_index, line_count, ring_next, ring_count);
    $display("BENCH FAIL: %s", reason);
    $finish;
  endtask

  task automatic load_vectors();
    foreach (setup_mem[i]) setup_mem[i] = '0;
    $readmemh({directory, "/setup.hex"}, setup_mem);
    rx_count = int'(setup_mem[SETUP_RX_COUNT]);
    line_count = int'(setup_mem[SETUP_LINE_COUNT]);
    ring_count = int'(setup_mem[SETUP_RING_COUNT]);
    ready_mode = int'(setup_mem[SETUP_READY_MODE]);
    reset_index = int'(setup_mem[SETUP_RESET_INDEX]);
    reset_length = int'(setup_mem[SETUP_RESET_LENGTH]);
    phase1_lines = int'(setup_mem[SETUP_PHASE1_LINES]);
    must_lines = int'(setup_mem[SETUP_MUST_LINES]);
    watchdog = int'(setup_mem[SETUP_WATCHDOG]);
    watermark_start = int'(setup_mem[SETUP_WATERMARK_START]);
    if (rx_count == 0 || rx_count > RX_DEPTH || line_count > LINE_DEPTH
        || ring_count > RING_DEPTH) begin
      fail($sformatf("vectors of %s missing or too large", test_name));
    end
    $readmemh({directory, "/rx.hex"}, rx_mem, 0, rx_count - 1);
    if (line_count > 0) begin
      $readmemh({directory, "/lines.hex"}, line_mem, 0, line_count - 1);
    end
    if (ring_count > 0) begin
      $readmemh({directory, "/ring.hex"}, ring_mem, 0, ring_count - 1);
    end
  endtask

  // Check the returning ring flit of the operation in flight
  task automatic check_ring();
    logic [135:0] operation;
    logic [47:0] expect_flit;
    if (ring_pending >= 0 && index == ring_launch + 2) begin
      operation = ring_mem[ring_pending];
      expect_flit = operation[95:48];
      if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring flit %012h did not return two cycles after launch",
                       operation[47:0]));
      end
      if (operation[128 + FLAG_EXACT]) begin
        if (ring_out_data !== expect_flit) begin
          fail($sformatf("ring returned %012h, expected %012h (address %03h)",
                         ring_out_data, expect_flit, operation[42:32]));
        end
      end else begin
        if (ring_out_data[47:32] !== expect_flit[47:32]) begin
          fail($sformatf("ring returned %012h, expected kind, hop and address of %012h",
                         ring_out_data, expect_flit));
        end
        $display("lane bench: register %03h reads %0d (not compared, model %0d)",
                 ring_out_data[42:32], ring_out_data[31:0], expect_flit[31:0]);
      end
      // Check every lock state read: locked or hunting, and a slip count that never falls
      if (ring_out_data[47:46] == 2'd2 && ring_out_data[42:32] == 11'h004) begin
        assert (ring_out_data[1:0] == 2'b01 || ring_out_data[1:0] == 2'b10)
          else fail($sformatf("lock state %08h is neither locked nor hunting", ring_out_data[31:0]));
        assert (ring_out_data[15:8] >= slips_seen)
          else fail($sformatf("slip count fell from %0d to %0d", slips_seen, ring_out_data[15:8]));
        slips_seen = ring_out_data[15:8];
      end
      if (operation[128 + FLAG_CODEWORDS]) begin
        codewords_read = ring_out_data[31:0];
      end
      if (operation[128 + FLAG_LATENCY]) begin
        latency_read = ring_out_data[15:8];
      end
      ring_pending = -1;
    end else if (ring_out_valid !== 1'b0) begin
      fail($sformatf("unexpected ring flit %012h", ring_out_data));
    end
  endtask

  // Launch the next ring operation in its cycle
  task automatic drive_ring();
    logic [135:0] operation;
    ring_in_valid = 1'b0;
    ring_in_data = $urandom();
    if (ring_next < ring_count) begin
      operation = ring_mem[ring_next];
      if (index == int'(operation[127:96])) begin
        if (ring_pending >= 0) begin
          fail("ring operation due while another is in flight");
        end
        ring_in_valid = 1'b1;
        ring_in_data = operation[47:0];
        ring_pending = ring_next;
        ring_launch = index;
        ring_next = ring_next + 1;
      end
    end
  endtask

  // Take and compare capture lines
  task automatic check_capture();
    logic [257:0] expect_line;
    logic [255:0] line_data;
    if (cap_valid === 1'bx) begin
      fail("cap_valid unknown");
    end
    if (hold_seen) begin
      if (cap_valid !== 1'b1 || cap_data !== hold_data || cap_first !== hold_first
          || cap_last !== hold_last) begin
        fail("capture line changed before it was taken");
      end
    end
    hold_seen = 1'b0;
    if (cap_valid !== 1'b1) begin
      return;
    end
    if (!cap_ready) begin
      hold_seen = 1'b1;
      hold_data = cap_data;
      hold_first = cap_first;
      hold_last = cap_last;
      return;
    end
    if (line_index >= line_limit) begin
      fail($sformatf("unexpected capture line, first %0d last %0d, word0 %016h",
                     cap_first, cap_last, cap_data[63:0]));
    end
    expect_line = line_mem[line_index];
    if (cap_first !== expect_line[256] || cap_last !== expect_line[257]) begin
      fail($sformatf("line %0d: first/last %0d/%0d, expected %0d/%0d", line_index,
                     cap_first, cap_last, expect_line[256], expect_line[257]));
    end
    // Clear the bytes after the frame's length, which are undefined on cap_data
    if (expect_line[256]) begin
      frame_length = int'(expect_line[59:48]);
    end
    line_data = cap_data;
    for (int b = 0; b < 32; b++) begin
      if ((line_index > frame_start || b >= 16)
          && (line_index - frame_start) * 32 - 16 + b >= frame_length) begin
        line_data[8 * b +: 8] = 8'h00;
      end
    end
    if (line_data !== expect_line[255:0]) begin
      if (expect_line[256]) begin
        $display("lane bench: descriptor %016h %016h, expected %016h %016h",
                 cap_data[63:0], cap_data[127:64], expect_line[63:0], expect_line[127:64]);
      end
      for (int w = 0; w < 4; w++) begin
        if (line_data[64 * w +: 64] !== expect_line[64 * w +: 64]) begin
          $display("lane bench: word %0d is %016h, expected %016h", w,
                   line_data[64 * w +: 64], expect_line[64 * w +: 64]);
        end
      end
      fail($sformatf("line %0d of frame at line %0d differs", line_index, frame_start));
    end
    if (expect_line[256]) begin
      last_frame_timestamp = expect_line[47:0];
    end
    line_index = line_index + 1;
    if (expect_line[257]) begin
      last_taken_cycle = index;
      last_taken_timestamp = line_mem[frame_start][47:0];
      frame_start = line_index;
      frames_taken = frames_taken + 1;
    end
  endtask

  // Check that the watermark never falls, never passes a frame still to
  // come and follows the count when no frame holds it
  task automatic check_watermark();
    logic [257:0] next_line;
    logic [47:0] bound;
    bit held;
    if (index < watermark_start || index < monotonic_from) begin
      return;
    end
    if ($isunknown(cap_watermark)) begin
      fail("cap_watermark unknown");
    end
    if (watermark_seen && older(cap_watermark, watermark_last)) begin
      fail($sformatf("watermark fell from %012h to %012h", watermark_last, cap_watermark));
    end
    watermark_seen = 1'b1;
    watermark_last = cap_watermark;
    bound = timestamp_of(index) - 48'(WATERMARK_LAG);
    held = 1'b0;
    if (frame_start < line_limit) begin
      next_line = line_mem[frame_start];
      if (older(next_line[47:0], cap_watermark)) begin
        fail($sformatf("watermark %012h passed frame at %012h still to come",
                       cap_watermark, next_line[47:0]));
      end
      held = older(next_line[47:0], bound);
    end
    if (frames_taken > 0 && index - last_taken_cycle < WATERMARK_SETTLE
        && older(last_taken_timestamp, bound)) begin
      held = 1'b1;
    end
    if (!held && older(cap_watermark, bound)) begin
      fail($sformatf("watermark %012h lags the count %012h with no frame held",
                     cap_watermark, timestamp_of(index)));
    end
  endtask

  // Choose cap_ready for this cycle
  function automatic logic next_ready();
    for (int n = 0; n < STALLS; n++) begin
      if (index >= int'(setup_mem[SETUP_STALLS + 2 * n])
          && index < int'(setup_mem[SETUP_STALLS + 2 * n + 1])) begin
        return 1'b0;
      end
    end
    case (ready_mode)
      1: return ($urandom_range(3) != 0);
      2: begin
        if (stall_left > 0) begin
          stall_left = stall_left - 1;
          return 1'b0;
        end
        if ($urandom_range(399) == 0) begin
          stall_left = int'($urandom_range(150, 20));
        end
        return ($urandom_range(7) != 0);
      end
      default: return 1'b1;
    endcase
  endfunction

  // Drive the input word of this cycle
  task automatic drive_rx();
    if (index < rx_count && !in_reset) begin
      rx_valid = rx_mem[index][40];
      rx_data = rx_mem[index][39:0];
      if (rx_valid) begin
        valid_cycles = valid_cycles + 1;
      end
    end else begin
      rx_valid = 1'b0;
      rx_data = {$urandom(), 8'($urandom())};
    end
  endtask

  // Reset the lane in mid-traffic and restart the expectations
  task automatic handle_reset();
    if (reset_index == 0) begin
      return;
    end
    if (index == reset_index) begin
      if (line_index < must_lines) begin
        fail($sformatf("only %0d of %0d lines due before the reset arrived",
                       line_index, must_lines));
      end
      $display("lane bench: reset at cycle %0d after %0d lines", index, line_index);
      in_reset = 1'b1;
      rst_core_n = 1'b0;
    end
    if (in_reset && index > reset_index) begin
      if (cap_valid !== 1'b0 || ring_out_valid !== 1'b0) begin
        fail("output valid while the lane is in reset");
      end
    end
    if (index == reset_index + reset_length) begin
      in_reset = 1'b0;
      rst_core_n = 1'b1;
      line_index = phase1_lines;
      frame_start = phase1_lines;
      line_limit = line_count;
      hold_seen = 1'b0;
      watermark_seen = 1'b0;
      monotonic_from = index + 8;
      valid_cycles = 0;
      slips_seen = 0;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    // Take the vectors of the lane revision under test
    if (!$value$plusargs("revision=%s", revision)) begin
      revision = "base";
    end
    if (revision == "base") begin
      directory = {"tests/cases/lane/", test_name};
    end else if (revision == "eco") begin
      directory = {"tests/cases/lane_eco/", test_name};
    end else begin
      fail($sformatf("unknown revision %s", revision));
    end

    rst_core_n = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    cap_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    index = 0;
    line_index = 0;
    frame_start = 0;
    frames_taken = 0;
    ring_next = 0;
    ring_pending = -1;
    ring_launch = 0;
    valid_cycles = 0;
    stall_left = 0;
    drain_left = DRAIN_CYCLES;
    monotonic_from = 0;
    frame_length = 0;
    last_taken_cycle = 0;
    codewords_read = 0;
    slips_seen = 0;
    latency_read = 0;
    in_reset = 1'b0;
    watermark_seen = 1'b0;
    hold_seen = 1'b0;
    watermark_last = '0;
    last_frame_timestamp = '0;
    last_taken_timestamp = '0;
    load_vectors();
    void'($urandom(setup_mem[SETUP_SEED]));
    line_limit = (reset_index != 0) ? phase1_lines : line_count;
    $display("lane bench: test %s, %0d cycles, %0d frames in %0d lines, %0d ring operations",
             directory, rx_count, setup_mem[SETUP_FRAME_COUNT], line_count, ring_count);

    // Hold reset, then release it with the first word and ring access
    repeat (RESET_CYCLES) @(negedge clk_core);

    forever begin
      @(negedge clk_core);
      if (index == 0) begin
        rst_core_n = 1'b1;
      end
      handle_reset();
      if (!in_reset) begin
        check_ring();
        check_watermark();
      end
      if (in_reset) begin
        cap_ready = 1'b0;
      end else begin
        cap_ready = next_ready();
        check_capture();
      end
      drive_rx();
      if (in_reset) begin
        ring_in_valid = 1'b0;
      end else begin
        drive_ring();
      end

      if (index % PROGRESS_CYCLES == 0 && index > 0) begin
        $display("lane bench: cycle %0d, %0d of %0d lines taken", index, line_index,
                 line_count);
      end
      if (index >= rx_count && ring_next >= ring_count && ring_pending < 0
          && line_index >= line_count) begin
        drain_left = drain_left - 1;
        if (drain_left == 0) begin
          break;
        end
      end
      if (index >= watchdog) begin
        fail($sformatf("watchdog after %0d cycles", index));
      end
      index = index + 1;
    end

    // Check that the watermark has moved past every delivered frame
    if (frames_taken > 0 && !older(last_frame_timestamp, cap_watermark)) begin
      fail($sformatf("watermark %012h stays at or before the last frame at %012h",
                     cap_watermark, last_frame_timestamp));
    end
    if (setup_mem[SETUP_FIGURES] != 0) begin
      if (codewords_read == 0) begin
        fail("no codeword count read for the figure");
      end
      $display("FIGURE codeword_cycles %0d", (valid_cycles + codewords_read - 1) / codewords_read);
      $display("FIGURE fec_latency_cycles %0d", latency_read);
    end
    $display("lane bench: %0d frames, %0d lines, %0d ring operations checked", frames_taken,
             line_index, ring_next);
    $display("BENCH PASS");
    $finish;
  end

endmodule
