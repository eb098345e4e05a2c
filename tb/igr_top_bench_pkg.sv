// Top-level bench shared state
package igr_top_bench_pkg;

  // Table sizes
  localparam int STIMULUS_LINES = 40960;
  localparam int EXPECT_WORDS = 131072;
  localparam int EXPECT_RECORDS = 16384;
  localparam int SCRIPT_LINES = 4096;
  localparam int SLOTS = 64;

  // Script operations
  localparam logic [15:0] OP_END = 16'h0000;
  localparam logic [15:0] OP_WRITE = 16'h0001;
  localparam logic [15:0] OP_READ = 16'h0002;
  localparam logic [15:0] OP_WAIT_RESPONSES = 16'h0003;
  localparam logic [15:0] OP_START = 16'h0004;
  localparam logic [15:0] OP_WAIT_STIMULUS = 16'h0005;
  localparam logic [15:0] OP_WAIT_CORE = 16'h0006;
  localparam logic [15:0] OP_DRAIN = 16'h0007;
  localparam logic [15:0] OP_HOUT_MODE = 16'h0008;
  localparam logic [15:0] OP_RESET = 16'h0009;
  localparam logic [15:0] OP_DROPS = 16'h000A;
  localparam logic [15:0] OP_CHECK_DROPS = 16'h000B;
  localparam logic [15:0] OP_PRESET = 16'h000C;
  localparam logic [15:0] OP_FIGURES = 16'h000D;
  localparam logic [15:0] OP_CHECK_TRIG_OUT = 16'h000E;
  localparam logic [15:0] OP_HIN_GAPS = 16'h000F;
  localparam logic [15:0] OP_RESET_ASSERT = 16'h0010;
  localparam logic [15:0] OP_RESET_RELEASE = 16'h0011;
  localparam logic [15:0] OP_CDC_RESET = 16'h0013;
  localparam logic [15:0] OP_BEAT_RESET = 16'h0014;
  localparam logic [15:0] OP_PRINT = 16'h0016;
  localparam logic [15:0] OP_RANDOM_RESET = 16'h0017;
  localparam logic [15:0] OP_WATCHDOG = 16'h0019;
  localparam logic [15:0] OP_WAIT_LINE = 16'h001A;
  localparam logic [15:0] OP_CHECK_LINE = 16'h001B;
  localparam logic [15:0] OP_NOISE = 16'h001C;
  localparam logic [15:0] OP_CHECK_FIRST_TAKE = 16'h001D;
  localparam logic [15:0] OP_CHECK_RECORDS_SENT = 16'h001E;
  localparam logic [15:0] OP_STOP_STIMULUS = 16'h001F;
  localparam logic [15:0] OP_START_STAMP = 16'h0020;
  localparam logic [15:0] OP_LATENCY_LIMIT = 16'h0021;

  // Reset selection in an operation's argument
  localparam int RESET_CORE = 0;
  localparam int RESET_HOST = 1;

  // Response flags in a read's argument
  localparam int RESPONSE_OPTIONAL = 0;
  localparam int RESPONSE_CAPTURE = 1;

  // Flags of an expected record's first word
  localparam int META_START = 63;
  localparam int META_STAMP = 62;
  localparam int META_CALIBRATE = 61;

  // Host output ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  localparam int READY_BURST = 3;

  // Drop rules of the scoreboard
  localparam int DROPS_NONE = 0;
  localparam int DROPS_UNTIL_MATCH = 1;
  localparam int DROPS_ALWAYS = 2;

  // Timestamps
  localparam longint unsigned TS_MASK = 64'h0000_FFFF_FFFF_FFFF;

  // Core edges and stimulus drive times
  longint unsigned core_edge;
  longint unsigned host_edge;
  longint unsigned driven_at [STIMULUS_LINES];

  // Timestamp offset after a preset
  longint unsigned ts_offset;
  bit ts_calibrating;
  longint unsigned preset_value;
  longint unsigned preset_edge;

  // Captured read data
  longint unsigned slot [SLOTS];

  // Bench random numbers, independent of the simulator's own seed
  longint unsigned random_state;

  // Failures so far; with +continue a run goes on to show later failures too
  int unsigned failures;
  bit keep_going;

  // Report a failure and stop the run
  function automatic void bench_fail(input string reason);
    $display("BENCH FAIL %s", reason);
    failures = failures + 1;
    if (!keep_going || failures >= 40) begin
      $finish;
    end
  endfunction

  // Draw a 32-bit number
  function automatic int unsigned bench_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  // Expected timestamp of the word driven on a stimulus line
  function automatic longint unsigned line_stamp(input int unsigned line);
    return (driven_at[line] - 2 + ts_offset) & TS_MASK;
  endfunction

  // Signed 48-bit difference of two timestamps
  function automatic longint stamp_difference(input longint unsigned a, input longint unsigned b);
    longint unsigned difference;
    difference = (a - b) & TS_MASK;
    if (difference[47]) begin
      return longint'(difference) - longint'(64'h0001_0000_0000_0000);
    end
    return longint'(difference);
  endfunction

endpackage
