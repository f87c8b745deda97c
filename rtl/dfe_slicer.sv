module dfe_slicer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phase_a,
  input  logic               phase_b,
  input  logic [7:0]         y,
  input  logic               in_valid,
  input  logic [7:0]         cfg_h0,
  input  logic [7:0]         cfg_h1,
  output logic signed [7:0]  y_cur,
  output logic signed [7:0]  y_prev,
  output logic signed [12:0] q_cur,
  output logic signed [12:0] q_prev,
  output logic               out_valid
);

  logic [7:0]         h0;
  logic [7:0]         h1;
  logic [7:0]         h0_used;
  logic [7:0]         h1_used;
  logic [10:0]        h1_x3;
  logic [10:0]        h1_x5;
  logic [10:0]        h1_x7;
  logic [10:0]        h0_x6;
  logic [10:0]        h1_odd [4];
  logic [10:0]        h0_even [4];
  logic signed [12:0] residual [8];
  logic [7:1]         above [8];
  logic [2:0]         cand [8];
  logic [2:0]         d;
  logic [2:0]         d_prev;
  logic               d_valid;
  logic signed [3:0]  amp_cur;
  logic signed [3:0]  amp_prev;
  logic signed [12:0] q;

  // target taps and their multiples, all taken on one edge so that every
  // threshold of a decision comes from the same TARGET
  always_ff @(posedge clk) begin
    h0    <= cfg_h0;
    h1    <= cfg_h1;
    h1_x3 <= 11'(cfg_h1) * 11'd3;
    h1_x5 <= 11'(cfg_h1) * 11'd5;
    h1_x7 <= 11'(cfg_h1) * 11'd7;
    h0_x6 <= 11'(cfg_h0) * 11'd6;
  end

  always_comb begin
    h1_odd[0] = 11'(h1);
    h1_odd[1] = h1_x3;
    h1_odd[2] = h1_x5;
    h1_odd[3] = h1_x7;
    h0_even[0] = '0;
    h0_even[1] = {2'b0, h0, 1'b0};
    h0_even[2] = {1'b0, h0, 2'b0};
    h0_even[3] = h0_x6;
  end

  // candidate decision for each previous decision
  // the thresholds h0 * (2j - 8) rise with j, so the compares form a
  // thermometer code and the count is a plain decode.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (p < 4) begin
        residual[p] = 13'($signed(y)) + $signed({2'b0, h1_odd[3-p]});
      end else begin
        residual[p] = 13'($signed(y)) - $signed({2'b0, h1_odd[p-4]});
      end
      for (int j = 1; j < 8; j++) begin
        if (j < 4) begin
          above[p][j] = 14'(residual[p]) + $signed({3'b0, h0_even[4-j]}) >= 14'sd0;
        end else begin
          above[p][j] = 14'(residual[p]) - $signed({3'b0, h0_even[j-4]}) >= 14'sd0;
        end
      end
      cand[p][2] = above[p][4];
      cand[p][1] = (above[p][2] & ~above[p][4]) | above[p][6];
      cand[p][0] = (above[p][1] & ~above[p][2]) | (above[p][3] & ~above[p][4]) |
                   (above[p][5] & ~above[p][6]) | above[p][7];
    end
  end

  // decision recursion, one 8:1 select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d <= '0;
      d_prev <= '0;
      d_valid <= 1'b0;
    end else if (phase_a) begin
      d_valid <= in_valid;
      if (in_valid) begin
        d <= cand[d];
        d_prev <= d;
        h0_used <= h0;
        h1_used <= h1;
      end
    end
  end

  // expected sample q[k]
  // A(a) = 2a - 7 as a 4-bit signed value
  assign amp_cur = $signed({~d[2], d[1:0], 1'b1});
  assign amp_prev = $signed({~d_prev[2], d_prev[1:0], 1'b1});
  // q takes the taps that the decision used
  assign q = $signed({5'b0, h0_used}) * 13'(amp_cur) + $signed({5'b0, h1_used}) * 13'(amp_prev);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_cur <= '0;
      y_prev <= '0;
      q_cur <= '0;
      q_prev <= '0;
      out_valid <= 1'b0;
    end else if (phase_b) begin
      out_valid <= d_valid;
      if (d_valid) begin
        y_cur <= y;
        y_prev <= y_cur;
        q_cur <= q;
        q_prev <= q_cur;
      end
    end
  end

endmodule
