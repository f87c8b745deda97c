module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_qn;
  logic stage2_qn;

  // stage 1 is preset (QN high) and stage 2 cleared (QN low) while
  // rst_in_n is low, so no inverter sits between or after the stages
  DFFASRHQNx1_ASAP7_75t_SL u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (stage2_qn)
  );

  // released in shift mode so that scan can shift
  assign rst_out_n = stage2_qn | test_mode;

endmodule
