module loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phase_b,
  input  logic signed [20:0] e,
  input  logic               in_valid,
  input  logic [3:0]         cfg_kp,
  input  logic [3:0]         cfg_ki,
  input  logic               cfg_loop_en,
  output logic signed [21:0] delta,
  output logic [15:0]        st_integ,
  output logic               out_valid
);

  logic signed [23:0] integ;
  logic signed [20:0] e_q;
  logic signed [24:0] integ_sum;
  logic signed [21:0] proportional;
  logic signed [21:0] e_round_i;
  logic signed [21:0] e_round_p;
  logic signed [16:0] integ_round;

  // shifts round to nearest: a floor shift biases the loop by half an lsb a symbol and the integrator drifts
  assign e_round_i = (22'(e) + 22'($signed({1'b0, 16'(1 << cfg_ki)} >> 1))) >>> cfg_ki;

  // integrator
  assign integ_sum = 25'(integ) + 25'(e_round_i);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integ <= '0;
      out_valid <= 1'b0;
    end else if (phase_b) begin
      out_valid <= in_valid;
      if (in_valid) begin
        if (integ_sum > 25'sd8388607) begin
          integ <= 24'h7fffff;
        end else if (integ_sum < -25'sd8388608) begin
          integ <= 24'h800000;
        end else begin
          integ <= integ_sum[23:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_b) begin
      e_q <= e;
    end
  end

  // phase step
  assign e_round_p = (22'(e_q) + 22'($signed({1'b0, 16'(1 << cfg_kp)} >> 1))) >>> cfg_kp;
  assign proportional = e_round_p;
  assign integ_round = 17'((25'(integ) + 25'sd128) >>> 8);
  assign delta = cfg_loop_en ? proportional + 22'(integ_round) : '0;
  assign st_integ = integ[23:8];

endmodule
