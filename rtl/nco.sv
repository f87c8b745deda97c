module nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phase_a,
  input  logic signed [21:0] delta,
  input  logic               in_valid,
  input  logic [13:0]        cfg_phase_init,
  output logic [13:0]        phase,
  output logic [15:0]        slips
);

  logic signed [22:0] sum;
  logic               slip;

  // a sum outside 0 to 16383 moves by 8192 either way, which in 14 bits is
  // bit 13 flipped.
  assign sum = 23'($signed({1'b0, phase})) + 23'(delta);
  assign slip = sum[22:14] != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= cfg_phase_init;
      slips <= '0;
    end else if (phase_a && in_valid) begin
      phase <= {sum[13] ^ slip, sum[12:0]};
      if (slip && slips != 16'hffff) begin
        slips <= slips + 1'b1;
      end
    end
  end

endmodule
