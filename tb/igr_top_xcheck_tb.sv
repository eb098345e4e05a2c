// Unknown control outputs after reset
module igr_top_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.6896;
  localparam real HOST_PERIOD_NS = 0.8333;
  localparam real RESET_NS = 30.0;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int STIMULUS_LINES = 3052;
  localparam int REPORT_LIMIT = 10;

  logic         clk_core = 1'b0;
  logic         clk_host = 1'b0;
  logic         rst_core_n;
  logic         rst_host_n;
  logic [159:0] rx_data = '0;
  logic [3:0]   rx_valid = '0;
  logic [63:0]  hin_data = '0;
  logic         hin_valid = 1'b0;
  wire          hin_ready;
  wire  [255:0] hout_data;
  wire          hout_valid;
  logic         hout_ready = 1'b1;
  logic         trig_in = 1'b0;
  wire          trig_out;
  wire  [8:0]   scan_out;
  bit           host_reset_undriven;

  igr_top dut (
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
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_host   (clk_host),
    .rst_host_n (rst_host_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'b0),
    .scan_out   (scan_out)
  );

  // Clocks, the host one with an offset so that the edges drift
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #0.217;
    forever #(HOST_PERIOD_NS / 2.0) clk_host = ~clk_host;
  end

  // Checking state of each domain
  bit core_checking = 1'b0;
  bit host_checking = 1'b0;
  int core_samples = 0;
  int host_samples = 0;
  int unknowns = 0;
  int unknowns_of [string];
  int stalls = 0;
  int beats = 0;

  // Control outputs of the lanes, probed at the partitions' ports
  wire [3:0] lane_ring_valid = {dut.u_lane3.ring_out_valid, dut.u_lane2.ring_out_valid,
                                dut.u_lane1.ring_out_valid, dut.u_lane0.ring_out_valid};
  wire [3:0] lane_cap_valid = {dut.u_lane3.cap_valid, dut.u_lane2.cap_valid,
                               dut.u_lane1.cap_valid, dut.u_lane0.cap_valid};
  wire [3:0] lane_cap_first = {dut.u_lane3.cap_first, dut.u_lane2.cap_first,
                               dut.u_lane1.cap_first, dut.u_lane0.cap_first};
  wire [3:0] lane_cap_last = {dut.u_lane3.cap_last, dut.u_lane2.cap_last,
                              dut.u_lane1.cap_last, dut.u_lane0.cap_last};

  // Report an unknown value, the first few of them in full
  task automatic unknown(input string name, input string domain);
    unknowns++;
    unknowns_of[name] = unknowns_of.exists(name) ? unknowns_of[name] + 1 : 1;
    if (unknowns <= REPORT_LIMIT) begin
      $error("%s is unknown at %0.3f ns, %s domain out of reset", name, $realtime, domain);
    end
  endtask

  // Sample the core outputs and the lanes' control outputs once a cycle
  always @(negedge clk_core) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(trig_out)) unknown("trig_out", "core");
      if ($isunknown(scan_out[7:0])) unknown("scan_out[7:0]", "core");
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown(lane_ring_valid[lane])) unknown($sformatf("u_lane%0d.ring_out_valid", lane), "core");
        if ($isunknown(lane_cap_valid[lane])) unknown($sformatf("u_lane%0d.cap_valid", lane), "core");
        if ($isunknown(lane_cap_first[lane])) unknown($sformatf("u_lane%0d.cap_first", lane), "core");
        if ($isunknown(lane_cap_last[lane])) unknown($sformatf("u_lane%0d.cap_last", lane), "core");
      end
    end
  end

  // Sample the host link outputs once a cycle, and the data of each beat offered
  always @(negedge clk_host) begin
    if (host_checking) begin
      host_samples++;
      if ($isunknown(hin_ready)) unknown("hin_ready", "host");
      if ($isunknown(hout_valid)) unknown("hout_valid", "host");
      if ($isunknown(scan_out[8])) unknown("scan_out[8]", "host");
      if (hout_valid === 1'b1 && $isunknown(hout_data)) unknown("hout_data of a beat offered", "host");
    end
  end

  // Count the beats taken
  always @(posedge clk_host) begin
    if (host_checking && hout_valid === 1'b1 && hout_ready) beats++;
  end

  // Take back hout_ready now and then
  int unsigned ready_state = 32'h2545f491;
  always @(posedge clk_host) begin
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 17;
    ready_state ^= ready_state << 5;
    hout_ready <= ready_state[2:0] != 3'd0;
  end

  // Offer one configuration packet and wait until it is taken
  task automatic send_packet(input logic [63:0] packet);
    int waited;
    @(negedge clk_host);
    hin_data = packet;
    hin_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_host);
      waited++;
    end while (hin_ready !== 1'b1 && waited < 200);
    if (hin_ready !== 1'b1) begin
      stalls++;
      $error("packet %h not taken within 200 host cycles", packet);
    end
    @(negedge clk_host);
    hin_valid = 1'b0;
  endtask

  // Pulse one reset pin for the minimum length and a margin, releasing it mid-cycle
  task automatic pulse_core_reset();
    @(negedge clk_core);
    core_checking = 1'b0;
    rst_core_n = 1'b0;
    #(RESET_NS);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_checking = 1'b1;
  endtask

  // Pulse the host reset the same way
  task automatic pulse_host_reset();
    @(negedge clk_host);
    host_checking = 1'b0;
    if (!host_reset_undriven) rst_host_n = 1'b0;
    #(RESET_NS);
    @(negedge clk_host);
    if (!host_reset_undriven) rst_host_n = 1'b1;
    host_checking = 1'b1;
  endtask

  // Drive the lanes and the trigger from a stimulus file, one line a core cycle
  logic [164:0] stimulus [STIMULUS_LINES];
  string stimulus_path;

  task automatic drive_traffic(input int first, input int cycles);
    for (int line = first; line < first + cycles; line++) begin
      @(negedge clk_core);
      {trig_in, rx_valid, rx_data} = stimulus[line % STIMULUS_LINES];
    end
    @(negedge clk_core);
    {trig_in, rx_valid, rx_data} = '0;
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      stimulus_path = "tests/cases/top/workload/stimulus.hex";
    end
    $readmemh(stimulus_path, stimulus);
    host_reset_undriven = $test$plusargs("undriven_host_reset");

    // Assert both resets from the start, or leave the host reset floating to break the run
    rst_core_n = 1'b0;
    rst_host_n = host_reset_undriven ? 1'bz : 1'b0;
    if (host_reset_undriven) $display("xcheck: rst_host_n is left undriven");
    #(RESET_NS);

    // Release the core, then the host three cycles later
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_checking = 1'b1;
    $display("xcheck: core reset released at %0.3f ns", $realtime);
    repeat (3) @(negedge clk_host);
    if (!host_reset_undriven) rst_host_n = 1'b1;
    host_checking = 1'b1;
    $display("xcheck: host reset released at %0.3f ns", $realtime);

    // Wait idle
    repeat (IDLE_CYCLES) @(negedge clk_core);
    $display("xcheck: %0d idle core cycles done", IDLE_CYCLES);

    // Read two identity registers, enable capture in every lane, then drive traffic into them
    send_packet({2'd0, 3'd0, 11'h000, 2'd0, 14'h0101, 32'd0});
    for (int station = 1; station <= 4; station++) begin
      send_packet({2'd1, 3'(station), 11'h001, 2'd0, 14'h0000, 32'd1});
    end
    send_packet({2'd0, 3'd3, 11'h000, 2'd0, 14'h0102, 32'd0});
    $display("xcheck: two register reads and four capture enables offered");
    drive_traffic(0, TRAFFIC_CYCLES);
    $display("xcheck: %0d core cycles of traffic done, %0d beats out", TRAFFIC_CYCLES, beats);

    // Reset each domain alone in mid-traffic
    fork
      drive_traffic(TRAFFIC_CYCLES, 200);
      begin
        repeat (50) @(negedge clk_core);
        pulse_core_reset();
        $display("xcheck: core reset alone done at %0.3f ns", $realtime);
      end
    join
    fork
      drive_traffic(0, 200);
      begin
        repeat (50) @(negedge clk_core);
        pulse_host_reset();
        $display("xcheck: host reset alone done at %0.3f ns", $realtime);
      end
    join
    send_packet({2'd0, 3'd1, 11'd0, 2'd0, 14'h0103, 32'd0});
    repeat (100) @(negedge clk_core);

    // Judge the run
    $display("xcheck: %0d core and %0d host samples, %0d beats out, %0d unknown values, %0d packets not taken",
             core_samples, host_samples, beats, unknowns, stalls);
    foreach (unknowns_of[name]) begin
      $display("xcheck: %s unknown in %0d samples", name, unknowns_of[name]);
    end
    if (unknowns == 0 && stalls == 0 && core_samples > 0 && host_samples > 0) begin
      $display("four-state check igr_top: PASS");
    end else begin
      $display("four-state check igr_top: FAIL");
      $fatal(1, "unknown control outputs after reset");
    end
    $finish;
  end

endmodule
