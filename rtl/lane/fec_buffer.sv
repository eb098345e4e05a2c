// FEC symbol buffer, a fixed delay line on two 128x64 macros
module fec_buffer
  import igr_lane_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        slot_valid,
  input  logic [39:0] slot_data,
  input  logic        slot_first,
  input  logic        slot_side,
  input  logic        slot_member,
  input  logic        slot_last,
  output logic        delayed_valid,
  output logic [39:0] delayed_data,
  output logic        delayed_first,
  output logic        delayed_side,
  output logic        delayed_member,
  output logic        delayed_last,
  output logic [7:0]  delayed_stamp,
  output logic [7:0]  cycle_count
);

  // Input register, read register and output register take the other three cycles
  localparam int LAG = FEC_DELAY - 3;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        primed;
  logic        read_primed;
  logic        read_bank;
  logic [63:0] write_row;
  logic [52:0] read_row;
  logic [1:0][63:0] bank_row;

  assign cycle_count = write_pointer;

  // Pointers, a fixed distance apart
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'(256 - LAG);
      primed <= 1'b0;
      read_primed <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
      read_pointer <= read_pointer + 8'd1;
      if (read_pointer == 8'd0) begin
        primed <= 1'b1;
      end
      read_primed <= primed;
      read_bank <= read_pointer[7];
    end
  end

  // Row layout
  assign write_row = {11'd0, write_pointer, slot_last, slot_member, slot_side, slot_first, slot_valid, slot_data};

  // Address bit 7 selects the macro
  for (genvar b = 0; b < 2; b++) begin : g_bank
    mem_1r1w_128x64 u_mem (
      .wclk  (clk_core),
      .wen   (write_pointer[7] == 1'(b)),
      .waddr (write_pointer[6:0]),
      .wdata (write_row),
      .rclk  (clk_core),
      .ren   (read_pointer[7] == 1'(b)),
      .raddr (read_pointer[6:0]),
      .rdata (bank_row[b])
    );
  end

  // Rows written before the first slot after reset read as empty slots
  assign read_row = read_primed ? bank_row[read_bank][52:0] : 53'd0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
      delayed_data <= 40'd0;
      delayed_first <= 1'b0;
      delayed_side <= 1'b0;
      delayed_member <= 1'b0;
      delayed_last <= 1'b0;
      delayed_stamp <= 8'd0;
    end else begin
      delayed_data <= read_row[39:0];
      delayed_valid <= read_row[40];
      delayed_first <= read_row[41];
      delayed_side <= read_row[42];
      delayed_member <= read_row[43];
      delayed_last <= read_row[44];
      delayed_stamp <= read_row[52:45];
    end
  end

endmodule
