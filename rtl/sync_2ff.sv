module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1_qn;

  // the flops have QN only, so stage 2 takes the inverted stage 1 and gives
  // d back in true polarity. Reset leaves q at 0.
  DFFASRHQNx1_ASAP7_75t_SL u_stage1 (
    .CLK    (clk),
    .D      (d),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (q)
  );

endmodule
