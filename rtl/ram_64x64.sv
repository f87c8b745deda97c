module ram_64x64 (
  input  logic          clk,
  input  logic          ren,
  input  logic [6-1:0] raddr,
  output logic [64-1:0] rdata,
  input  logic          wen,
  input  logic [6-1:0] waddr,
  input  logic [64-1:0] wdata,
  input  logic [64-1:0] wmask
);

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  (wmask),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
