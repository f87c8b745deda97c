// register file wrapper: each port's clock pin is driven through a clock gate of its
// own, enabled by that port's enable of the same cycle, so that an idle port sees no
// clock edge; test_en opens both gates in scan shift, as it opens the divider gates
module ram_128x64 (
  input  logic          clk,
  input  logic          test_en,
  input  logic          ren,
  input  logic [7-1:0] raddr,
  output logic [64-1:0] rdata,
  input  logic          wen,
  input  logic [7-1:0] waddr,
  input  logic [64-1:0] wdata,
  input  logic [64-1:0] wmask
);

  logic rclk;
  logic wclk;

  clock_gate u_gate_r (
    .clk     (clk),
    .en      (ren),
    .test_en (test_en),
    .gclk    (rclk)
  );

  clock_gate u_gate_w (
    .clk     (clk),
    .en      (wen),
    .test_en (test_en),
    .gclk    (wclk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  (wmask),
    .rclk      (rclk),
    .wclk      (wclk)
  );

endmodule
