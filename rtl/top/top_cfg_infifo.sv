// Configuration inbound FIFO
module top_cfg_infifo #(
  parameter int WIDTH = 62
) (
  input  logic             clk_host,
  input  logic             rst_host_n,
  input  logic             rst_port_n,
  input  logic [WIDTH-1:0] hin_data,
  input  logic             hin_valid,
  output logic             hin_ready,

  input  logic             clk_core,
  input  logic             rst_core_n,
  output logic             packet_valid,
  input  logic             packet_ready,
  output logic [WIDTH-1:0] packet_data
);

  localparam int DEPTH = 4;

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] value);
    from_gray[2] = value[2];
    from_gray[1] = value[2] ^ value[1];
    from_gray[0] = value[2] ^ value[1] ^ value[0];
  endfunction

  logic [WIDTH-1:0] in_data;
  logic        in_valid;
  logic        accept;
  logic        offer;
  logic [WIDTH-1:0] storage [DEPTH];
  logic [2:0]  write_bin;
  logic [2:0]  write_bin_next;
  logic [2:0]  write_gray;
  logic [2:0]  write_gray_sync;
  logic [2:0]  read_bin;
  logic [2:0]  read_gray;
  logic [2:0]  read_gray_sync;
  logic [2:0]  read_bin_sync;
  logic [2:0]  fill_next;
  logic        take;
  logic        core_open;
  logic        core_up;

  // Withdraw the offer at once when either reset is asserted
  assign hin_ready = offer & rst_port_n;

  // Take a packet on the registered offer alone, so that no flop reads the asynchronous port gate.
  // The two differ only while the host side is in reset or about to be, and such a packet is never
  // shown to the core side.
  assign accept = hin_valid & offer;

  // Register the inbound channel at the port
  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      in_data <= '0;
      in_valid <= 1'b0;
    end else begin
      in_data <= hin_data;
      in_valid <= accept;
    end
  end

  // Write the registered packet
  // The storage has no reset, because the core side reads a shown packet until it sees a host reset.
  // A write in reset is dropped, since the pointer that chose its slot may be half cleared.
  assign write_bin_next = write_bin + {2'b00, in_valid};

  always_ff @(posedge clk_host) begin
    if (in_valid & rst_host_n) begin
      storage[write_bin[1:0]] <= in_data;
    end
  end

  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (in_valid) begin
      write_bin <= write_bin_next;
      write_gray <= to_gray(write_bin_next);
    end
  end

  // Wait for the core side to leave reset as well
  sync_2ff #(
    .WIDTH (1)
  ) u_core_up (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (core_open),
    .q     (core_up)
  );

  // Offer a slot only when the packet behind it also fits
  assign read_bin_sync = from_gray(read_gray_sync);
  assign fill_next = write_bin_next - read_bin_sync;

  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      offer <= 1'b0;
    end else begin
      offer <= core_up & ((fill_next + {2'b00, accept}) < 3'(DEPTH));
    end
  end

  sync_2ff #(
    .WIDTH (3)
  ) u_read_sync (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // Synchronize the write pointer
  sync_2ff #(
    .WIDTH (3)
  ) u_write_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // Tell the host side from a register that the core side is out of reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_open <= 1'b0;
    end else begin
      core_open <= 1'b1;
    end
  end

  // Hand packets to the master in order
  // A host reset returns the write pointer to zero, which must never read as packets. The link reset
  // gates the compare two or three core edges after rst_host_n falls, and the cleared pointer comes
  // no earlier, because it changes at a later host edge and then passes two core stages as well.
  assign packet_valid = rst_core_n & (read_gray != write_gray_sync);
  assign packet_data = storage[read_bin[1:0]];
  assign take = packet_valid & packet_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (take) begin
      read_bin <= read_bin + 3'd1;
      read_gray <= to_gray(read_bin + 3'd1);
    end
  end

`ifndef SYNTHESIS
  logic [2:0] write_step;
  logic [2:0] read_step;

  assign write_step = write_gray ^ to_gray(write_bin_next);
  assign read_step = read_gray ^ to_gray(read_bin + 3'd1);

  // Never write over an unread packet
  assert property (@(posedge clk_host) disable iff (!rst_host_n) in_valid |-> (write_bin - read_bin_sync) < 3'(DEPTH));

  // Move the Gray pointers one bit at a time
  assert property (@(posedge clk_host) disable iff (!rst_host_n) (write_step & (write_step - 3'd1)) == 3'd0);
  assert property (@(posedge clk_core) disable iff (!rst_core_n) (read_step & (read_step - 3'd1)) == 3'd0);
`endif

endmodule
