// 128x64 register file wrapper, one read and one masked write port on one clock
module ep_regfile_128x64 (
  input  wire        clk,
  input  wire        ren,
  input  wire [6:0]  raddr,
  output wire [63:0] rdata,
  input  wire        wen,
  input  wire [6:0]  waddr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
