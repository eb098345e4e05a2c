// Reset synchronizer with clocked assertion
module reset_sync_clocked (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_n;
  logic second_n;
  logic third_n;

  // Catch an assertion even between edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_n <= 1'b0;
    end else begin
      first_n <= 1'b1;
    end
  end

  // Pass both edges through two more stages, so that the output asserts on the second or third
  // edge and releases on the third
  always_ff @(posedge clk) begin
    second_n <= first_n;
    third_n <= second_n;
  end

  // Hold released in test mode
  assign rst_out_n = third_n | test_mode;

endmodule
