module interpolator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase_a,
  input  logic        phase_b,
  input  logic [55:0] window,
  input  logic [1:0]  ip,
  input  logic [5:0]  mu,
  input  logic        in_valid,
  output logic [7:0]  y,
  output logic        out_valid
);

  logic signed [7:0]  sample [7];
  logic signed [7:0]  p_m1;
  logic signed [7:0]  p_0;
  logic signed [7:0]  p_1;
  logic signed [7:0]  p_2;
  logic signed [11:0] a3;
  logic signed [11:0] a2;
  logic signed [8:0]  a1;

  logic signed [11:0] x1_a3;
  logic signed [11:0] x1_a2;
  logic signed [8:0]  x1_a1;
  logic signed [7:0]  x1_p0;
  logic [5:0]         x1_mu;
  logic               x1_valid;

  logic signed [6:0]  x1_mu_s;
  logic signed [17:0] a3_mu;
  logic signed [12:0] x2_u;
  logic signed [8:0]  x2_a1;
  logic signed [7:0]  x2_p0;
  logic [5:0]         x2_mu;
  logic               x2_valid;

  logic signed [6:0]  x2_mu_s;
  logic signed [18:0] u_mu;
  logic signed [12:0] x3_v;
  logic signed [7:0]  x3_p0;
  logic [5:0]         x3_mu;
  logic               x3_valid;

  logic signed [6:0]  x3_mu_s;
  logic signed [18:0] y_full;
  logic signed [11:0] y_wide;

  // window select, oldest sample first
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      sample[j] = window[8*j +: 8];
    end
  end

  assign p_m1 = sample[{1'b0, ip}];
  assign p_0 = sample[{1'b0, ip} + 3'd1];
  assign p_1 = sample[{1'b0, ip} + 3'd2];
  assign p_2 = sample[{1'b0, ip} + 3'd3];

  // farrow coefficients
  assign a3 = 12'(p_2) - 12'(p_m1) + 12'(3) * (12'(p_0) - 12'(p_1));
  assign a2 = 12'(2) * 12'(p_m1) - 12'(5) * 12'(p_0) + 12'(4) * 12'(p_1) - 12'(p_2);
  assign a1 = 9'(p_1) - 9'(p_m1);

  always_ff @(posedge clk) begin
    if (phase_a) begin
      x1_a3 <= a3;
      x1_a2 <= a2;
      x1_a1 <= a1;
      x1_p0 <= p_0;
      x1_mu <= mu;
    end
  end

  // s1 + a2
  assign x1_mu_s = $signed({1'b0, x1_mu});
  assign a3_mu = x1_a3 * x1_mu_s;

  always_ff @(posedge clk) begin
    if (phase_b) begin
      x2_u <= 13'(a3_mu >>> 6) + 13'(x1_a2);
      x2_a1 <= x1_a1;
      x2_p0 <= x1_p0;
      x2_mu <= x1_mu;
    end
  end

  // s2 + a1
  assign x2_mu_s = $signed({1'b0, x2_mu});
  assign u_mu = x2_u * x2_mu_s;

  always_ff @(posedge clk) begin
    if (phase_a) begin
      x3_v <= 13'(u_mu >>> 6) + 13'(x2_a1);
      x3_p0 <= x2_p0;
      x3_mu <= x2_mu;
    end
  end

  // p0 + (s3 >>> 1) in one sum, since s3 >>> 1 is ((s2 + a1) * mu) >>> 7
  assign x3_mu_s = $signed({1'b0, x3_mu});
  assign y_full = (19'(x3_p0) <<< 7) + x3_v * x3_mu_s;
  assign y_wide = 12'(y_full >>> 7);

  always_ff @(posedge clk) begin
    if (phase_b) begin
      if (y_wide > 12'sd127) begin
        y <= 8'h7f;
      end else if (y_wide < -12'sd128) begin
        y <= 8'h80;
      end else begin
        y <= y_wide[7:0];
      end
    end
  end

  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
      x3_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (phase_a) begin
        x1_valid <= in_valid;
        x3_valid <= x2_valid;
      end
      if (phase_b) begin
        x2_valid <= x1_valid;
        out_valid <= x3_valid;
      end
    end
  end

endmodule
