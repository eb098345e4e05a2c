// FEC decoder unit testbench

module fec_tb;
  import igr_lane_pkg::*;

  localparam int MAX_CYCLES = 32768;
  localparam int PERIOD = 690;
  localparam int RESET_CYCLES = 8;

  logic        clk_core;
  logic        rst_n;
  logic        in_valid;
  logic [39:0] in_data;
  logic        in_first;
  logic        in_side;
  logic        out_valid;
  logic [39:0] out_data;
  logic        out_first;
  logic        out_mark;
  logic        out_side;
  logic        stat_valid;
  logic [4:0]  stat_corrected;
  logic        stat_marked;
  logic        stat_root_miss;
  logic        fail_pulse;
  logic        root_miss_pulse;
  logic [7:0]  lat_last;
  logic [7:0]  lat_max;

  logic [42:0] stimulus [MAX_CYCLES];
  logic [43:0] expected_output [MAX_CYCLES];
  logic [25:0] expected_status [MAX_CYCLES];
  logic [31:0] cycle_total [1];

  logic [43:0] actual_output;
  logic [25:0] actual_status;

  int cycles;
  int errors;
  int checked_words;
  int status_pulses;

  fec_decoder u_dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_first        (in_first),
    .in_side         (in_side),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_first       (out_first),
    .out_mark        (out_mark),
    .out_side        (out_side),
    .stat_valid      (stat_valid),
    .stat_corrected  (stat_corrected),
    .stat_marked     (stat_marked),
    .stat_root_miss  (stat_root_miss),
    .fail_pulse      (fail_pulse),
    .root_miss_pulse (root_miss_pulse),
    .lat_last        (lat_last),
    .lat_max         (lat_max)
  );

  // Clock
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD / 2) clk_core = ~clk_core;
  end

  // Watchdog
  initial begin
    #(PERIOD * (MAX_CYCLES + 1000));
    $fatal(1, "fec_tb: watchdog expired");
  end

  assign actual_output = {out_valid, out_first, out_mark, out_side, out_data};
  assign actual_status = {stat_valid, stat_corrected, stat_marked, stat_root_miss,
                          fail_pulse, root_miss_pulse, lat_last, lat_max};

  // Drive one stimulus slot, idle past the end
  task automatic drive(input int cycle);
    logic [42:0] slot;
    slot = (cycle < cycles) ? stimulus[cycle] : 43'd0;
    in_valid = slot[42];
    in_first = slot[41];
    in_side = slot[40];
    in_data = slot[39:0];
  endtask

  // Compare the registered outputs after one edge
  task automatic check(input int cycle);
    if (actual_output !== expected_output[cycle]) begin
      errors++;
      if (errors <= 20) begin
        $display("fec_tb: cycle %0d output %h expected %h (valid first mark side data)",
                 cycle, actual_output, expected_output[cycle]);
      end
    end
    if (actual_status !== expected_status[cycle]) begin
      errors++;
      if (errors <= 20) begin
        $display("fec_tb: cycle %0d status %h expected %h", cycle, actual_status,
                 expected_status[cycle]);
      end
    end
    if (expected_output[cycle][43]) begin
      checked_words++;
    end
    if (expected_status[cycle][25]) begin
      status_pulses++;
    end
  endtask

  initial begin
    $readmemh("tests/cases/fec/stimulus.hex", stimulus);
    $readmemh("tests/cases/fec/expected_output.hex", expected_output);
    $readmemh("tests/cases/fec/expected_status.hex", expected_status);
    $readmemh("tests/cases/fec/cycles.hex", cycle_total);
    cycles = int'(cycle_total[0]);
    errors = 0;
    checked_words = 0;
    status_pulses = 0;
    if (cycles <= FEC_DELAY || cycles > MAX_CYCLES) begin
      $fatal(1, "fec_tb: bad cycle count %0d", cycles);
    end
    $display("fec_tb: %0d cycles of vectors, FEC_DELAY %0d", cycles, FEC_DELAY);

    // Reset with quiet inputs
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_side = 1'b0;
    in_data = 40'd0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    drive(0);

    // Run and compare every cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      check(cycle);
      drive(cycle + 1);
      if (cycle % 2000 == 1999) begin
        $display("fec_tb: cycle %0d, %0d words and %0d status pulses checked, %0d errors",
                 cycle + 1, checked_words, status_pulses, errors);
      end
    end

    $display("fec_tb: %0d words and %0d status pulses checked, lat_last %0d lat_max %0d",
             checked_words, status_pulses, lat_last, lat_max);
    if (errors != 0) begin
      $fatal(1, "fec_tb: BENCH FAIL, %0d mismatches", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
