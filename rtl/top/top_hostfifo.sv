// Host output FIFO
module top_hostfifo (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_link_core_n,
  input  logic         clk_host,
  input  logic         rst_host_n,
  input  logic         rst_link_host_n,
  input  logic         rst_port_n,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [255:0] rec_data,
  input  logic [2:0]   rec_words,
  input  logic         rec_last,

  input  logic         resp_valid,
  output logic         resp_ready,
  input  logic [63:0]  resp_data,

  output logic [255:0] hout_data,
  output logic         hout_valid,
  input  logic         hout_ready,

  output logic [31:0]  host_status
);

  logic [7:0]   write_gray;
  logic [7:0]   write_gray_sync;
  logic [7:0]   read_gray;
  logic [7:0]   read_gray_sync;
  logic         mem_wen;
  logic [6:0]   mem_waddr;
  logic [255:0] mem_wdata;
  logic         mem_ren;
  logic [6:0]   mem_raddr;
  logic [255:0] mem_rdata;
  logic         host_open;
  logic         host_up;

  // Write once the host side is out of reset too
  sync_2ff #(
    .WIDTH (1)
  ) u_host_up (
    .clk   (clk_core),
    .rst_n (rst_link_core_n),
    .d     (host_open),
    .q     (host_up)
  );

  top_fifo_writer u_writer (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_core_n),
    .host_up        (host_up),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .rec_words      (rec_words),
    .rec_last       (rec_last),
    .resp_valid     (resp_valid),
    .resp_ready     (resp_ready),
    .resp_data      (resp_data),
    .write_gray     (write_gray),
    .read_gray_sync (read_gray_sync),
    .mem_wen        (mem_wen),
    .mem_waddr      (mem_waddr),
    .mem_wdata      (mem_wdata),
    .host_status    (host_status)
  );

  // Synchronize the read pointer
  sync_2ff #(
    .WIDTH (8)
  ) u_read_sync (
    .clk   (clk_core),
    .rst_n (rst_link_core_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // Store each word of a beat in its own macro
  for (genvar w = 0; w < 4; w++) begin : g_word
    mem_1r1w_128x64 u_mem (
      .wclk  (clk_core),
      .wen   (mem_wen),
      .waddr (mem_waddr),
      .wdata (mem_wdata[64 * w +: 64]),
      .rclk  (clk_host),
      .ren   (mem_ren),
      .raddr (mem_raddr),
      .rdata (mem_rdata[64 * w +: 64])
    );
  end

  // Tell the core side from a register that the host side is out of reset
  always_ff @(posedge clk_host) begin
    if (!rst_link_host_n) begin
      host_open <= 1'b0;
    end else begin
      host_open <= 1'b1;
    end
  end

  // Read on the host side
  sync_2ff #(
    .WIDTH (8)
  ) u_write_sync (
    .clk   (clk_host),
    .rst_n (rst_link_host_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  top_fifo_reader u_reader (
    .clk_host        (clk_host),
    .rst_host_n      (rst_host_n),
    .rst_link_n      (rst_link_host_n),
    .rst_port_n      (rst_port_n),
    .read_gray       (read_gray),
    .write_gray_sync (write_gray_sync),
    .mem_ren         (mem_ren),
    .mem_raddr       (mem_raddr),
    .mem_rdata       (mem_rdata),
    .hout_data       (hout_data),
    .hout_valid      (hout_valid),
    .hout_ready      (hout_ready)
  );

endmodule
