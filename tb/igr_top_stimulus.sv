// Lane and trigger input driver
module igr_top_stimulus (
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic [159:0] rx_data,
  output logic [3:0]   rx_valid,
  output logic         trig_in
);

  import igr_top_bench_pkg::*;

  // Line = {trig_in, rx_valid[3:0], rx_data[159:0]}
  logic [167:0] lines [STIMULUS_LINES];

  int unsigned next_line;
  int unsigned end_line;
  bit running;
  bit requested;
  int unsigned request_first;
  int unsigned request_count;
  longint unsigned request_edge;
  longint unsigned valid_words [4];
  int highest_line;
  bit noise_valid;
  bit idle_trigger;

  initial begin
    rx_data = '0;
    rx_valid = '0;
    trig_in = 1'b0;
    running = 1'b0;
    requested = 1'b0;
    next_line = 0;
    end_line = 0;
    highest_line = -1;
    noise_valid = 1'b0;
    idle_trigger = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      valid_words[lane] = 0;
    end
  end

  // Read the stimulus table
  task automatic load(input string path);
    for (int line = 0; line < STIMULUS_LINES; line++) begin
      lines[line] = '0;
      driven_at[line] = 0;
    end
    $readmemh(path, lines);
  endtask

  // Drive lines first .. first+count-1 from core edge at_edge on (0: next edge)
  task automatic start(input int unsigned first, input int unsigned count, input longint unsigned at_edge);
    if (first + count > STIMULUS_LINES) begin
      bench_fail($sformatf("stimulus lines %0d..%0d out of the table", first, first + count - 1));
    end
    request_first = first;
    request_count = count;
    request_edge = at_edge;
    requested = 1'b1;
  endtask

  // Stop driving, as when a reset cuts the segment
  function automatic void stop();
    requested = 1'b0;
    running = 1'b0;
  endfunction

  function automatic bit busy();
    return requested || running;
  endfunction

  // Count valid words from here on
  function automatic void clear_counts();
    for (int lane = 0; lane < 4; lane++) begin
      valid_words[lane] = 0;
    end
  endfunction

  // Count core edges from the reset release, and drive one line each edge
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_edge = 0;
    end else begin
      core_edge = core_edge + 1;
    end

    if (requested && (request_edge == 0 || core_edge >= request_edge)) begin
      requested = 1'b0;
      running = 1'b1;
      next_line = request_first;
      end_line = request_first + request_count;
      if (request_edge != 0 && core_edge != request_edge) begin
        bench_fail($sformatf("stimulus start at core edge %0d missed, now %0d", request_edge, core_edge));
      end
    end

    if (running) begin
      rx_data <= lines[next_line][159:0];
      rx_valid <= lines[next_line][163:160];
      trig_in <= lines[next_line][164];
      driven_at[next_line] = core_edge;
      for (int lane = 0; lane < 4; lane++) begin
        if (lines[next_line][160 + lane]) begin
          valid_words[lane] = valid_words[lane] + 1;
        end
      end
      if (int'(next_line) > highest_line) begin
        highest_line = next_line;
      end
      next_line = next_line + 1;
      if (next_line == end_line) begin
        running = 1'b0;
      end
    end else begin
      // Drive noise while invalid, so that a lane taking it shows up
      rx_data <= {bench_random(), bench_random(), bench_random(), bench_random(), bench_random()};
      rx_valid <= noise_valid ? 4'hF : 4'h0;
      if (noise_valid) begin
        trig_in <= idle_trigger;
      end
    end
  end

endmodule
