// Reset crossing check, bad case
module reset_crossing_bad (
  input  logic       clk_a,
  input  logic       rst_a_n,
  input  logic       clk_b,
  input  logic       rst_b_n,
  input  logic       test_mode,
  input  logic       load_a,
  input  logic [3:0] data_a,
  output logic [3:0] held_a,
  output logic [3:0] count_a,
  output logic [3:0] count_b
);

  logic rst_a_sync_n;
  logic rst_b_in_a_n;
  logic link_a_n;
  logic rst_b_sync_n;
  logic rst_a_in_b_n;
  logic rst_a_seen_b_n;
  logic link_b_n;

  // Synchronize each reset in each domain
  reset_sync u_rst_a (
    .clk       (clk_a),
    .rst_in_n  (rst_a_n),
    .test_mode (test_mode),
    .rst_out_n (rst_a_sync_n)
  );

  reset_sync u_rst_b_in_a (
    .clk       (clk_a),
    .rst_in_n  (rst_b_n),
    .test_mode (test_mode),
    .rst_out_n (rst_b_in_a_n)
  );

  reset_sync u_rst_b (
    .clk       (clk_b),
    .rst_in_n  (rst_b_n),
    .test_mode (test_mode),
    .rst_out_n (rst_b_sync_n)
  );

  reset_sync u_rst_a_in_b (
    .clk       (clk_b),
    .rst_in_n  (rst_a_n),
    .test_mode (test_mode),
    .rst_out_n (rst_a_in_b_n)
  );

  // Domain A gates an enable with domain B's reset as it asserts, which the check must report
  assign link_a_n = rst_a_sync_n & rst_b_in_a_n;

  always_ff @(posedge clk_a) begin
    if (!rst_a_sync_n) begin
      held_a <= '0;
    end else if (load_a & link_a_n) begin
      held_a <= data_a;
    end
  end

  // Reset a counter with it, which the check allows
  always_ff @(posedge clk_a) begin
    if (!link_a_n) begin
      count_a <= '0;
    end else begin
      count_a <= count_a + 4'd1;
    end
  end

  // Domain B takes domain A's reset in through one flop before any logic uses it
  always_ff @(posedge clk_b) begin
    rst_a_seen_b_n <= rst_a_in_b_n;
  end

  assign link_b_n = rst_b_sync_n & rst_a_seen_b_n;

  always_ff @(posedge clk_b) begin
    if (!link_b_n) begin
      count_b <= '0;
    end else begin
      count_b <= count_b + 4'd1;
    end
  end

endmodule
