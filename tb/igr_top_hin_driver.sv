// Configuration packet driver
module igr_top_hin_driver (
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        rst_core_n,
  output logic [63:0] hin_data,
  output logic        hin_valid,
  input  logic        hin_ready
);

  import igr_top_bench_pkg::*;

  logic [63:0] queue [$];
  int unsigned gap_permille;
  int unsigned accepted;
  longint unsigned accepted_core_edge;
  longint unsigned accepted_host_edge;
  bit presenting;
  bit reset_seen;

  initial begin
    hin_data = '0;
    hin_valid = 1'b0;
    gap_permille = 0;
    accepted = 0;
    accepted_core_edge = 0;
    accepted_host_edge = 0;
    presenting = 1'b0;
    reset_seen = 1'b0;
  end

  task automatic send(input logic [63:0] packet);
    queue.push_back(packet);
  endtask

  function automatic int unsigned waiting();
    return queue.size();
  endfunction

  // Present packets in order and hold each one until it is taken
  always @(posedge clk_host) begin
    if (!rst_host_n) begin
      host_edge = 0;
    end else begin
      host_edge = host_edge + 1;
    end

    if (hin_valid && $isunknown(hin_ready) && rst_host_n && rst_core_n && reset_seen) begin
      bench_fail("hin_ready is unknown");
    end
    if (!rst_host_n || !rst_core_n) begin
      reset_seen = 1'b1;
    end

    if (hin_valid && hin_ready === 1'b1) begin
      void'(queue.pop_front());
      accepted = accepted + 1;
      accepted_core_edge = core_edge;
      accepted_host_edge = host_edge;
      presenting = 1'b0;
    end

    if (!presenting && queue.size() != 0 && bench_random() % 1000 >= gap_permille) begin
      presenting = 1'b1;
    end

    if (presenting) begin
      hin_valid <= 1'b1;
      hin_data <= queue[0];
    end else begin
      hin_valid <= 1'b0;
      hin_data <= {bench_random(), bench_random()};
    end
  end

endmodule
