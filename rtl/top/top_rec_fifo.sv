// Flop FIFO
module top_rec_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             store,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             full
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // Move pointers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // Store at the write pointer, and keep the entry on push
  always_ff @(posedge clk_core) begin
    if (store) begin
      entry[write_pointer] <= push_data;
    end
  end

  // Read the head within the entries for any depth
  always_comb begin
    out_data = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        out_data = entry[i];
      end
    end
  end

  assign out_valid = (count != '0);
  assign full = (count == (POINTER_BITS + 1)'(DEPTH));

`ifndef SYNTHESIS
  // Invariants
  property p_no_overflow;
    @(posedge clk_core) disable iff (!rst_n) (push || store) |-> !full;
  endproperty
  a_no_overflow: assert property (p_no_overflow);

  property p_push_stored;
    @(posedge clk_core) disable iff (!rst_n) push |-> store;
  endproperty
  a_push_stored: assert property (p_push_stored);

  property p_no_underflow;
    @(posedge clk_core) disable iff (!rst_n) pop |-> out_valid;
  endproperty
  a_no_underflow: assert property (p_no_underflow);
`endif

endmodule
