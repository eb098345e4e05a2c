// 1R1W 128x64 register file wrapper
module mem_1r1w_128x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .rclk      (rclk),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wen_in    (wen),
    .ren_in    (ren),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
