// Split counter for the top station
module top_cfg_counter #(
  parameter int WIDTH = 32,
  parameter int LOW = WIDTH / 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             load,
  input  logic [WIDTH-1:0] load_value,
  output logic [WIDTH-1:0] value
);

  logic [LOW-1:0]       low;
  logic [LOW-1:0]       low_next;
  logic [WIDTH-LOW-1:0] high;
  logic                 low_full;

  // Carry into the upper half from a flag, which keeps the full-width carry chain out of one cycle
  always_comb begin
    if (load) begin
      low_next = load_value[LOW-1:0];
    end else if (enable) begin
      low_next = low + LOW'(1);
    end else begin
      low_next = low;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else begin
      low <= low_next;
      low_full <= &low_next;
      if (load) begin
        high <= load_value[WIDTH-1:LOW];
      end else if (enable & low_full) begin
        high <= high + (WIDTH - LOW)'(1);
      end
    end
  end

  assign value = {high, low};

endmodule
