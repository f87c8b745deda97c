module coef_tap (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               lms_en,
  input  logic               leak_en,
  input  logic [3:0]         leak,
  input  logic [9:0]         init,
  input  logic               go,
  input  logic               sample_neg,
  input  logic signed [18:0] step,
  output logic [9:0]         coef
);

  logic signed [21:0] acc;
  logic signed [21:0] home;
  logic signed [22:0] drift;
  logic signed [22:0] pull;
  logic signed [23:0] signed_step;
  logic signed [23:0] next;

  assign home  = signed'({init, 12'd0});
  assign drift = 23'(acc) - 23'(home);
  assign pull  = leak_en ? drift >>> leak : 23'sd0;

  // sign-data step: x >= 0 subtracts the step
  assign signed_step = sample_neg ? 24'(step) : -24'(step);
  assign next        = 24'(acc) - 24'(pull) + signed_step;

  always_ff @(posedge clk) begin
    if (!rst_n || !lms_en) begin
      acc <= home;
    end else if (go) begin
      if (next > 24'sd2097151) begin
        acc <= 22'sh1fffff;
      end else if (next < -24'sd2097152) begin
        acc <= -22'sh200000;
      end else begin
        acc <= next[21:0];
      end
    end
  end

  assign coef = acc[21:12];

endmodule
