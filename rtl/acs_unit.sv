module acs_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         live,
  input  logic [511:0] bm,
  output logic [23:0]  dec,
  output logic [2:0]   best,
  output logic [7:0]   margin
);

  logic [79:0] pm;
  logic [79:0] second;
  logic [79:0] pm_next;
  logic [79:0] second_next;
  logic [23:0] dec_next;

  // add, compare, select for each next state a
  for (genvar a = 0; a < 8; a++) begin : g_state
    logic [9:0] cand [8];
    logic [9:0] pair_min [4];
    logic [9:0] pair_second [4];
    logic [2:0] pair_index [4];
    logic [9:0] quad_min [2];
    logic [9:0] quad_second [2];
    logic [2:0] quad_index [2];

    for (genvar s = 0; s < 8; s++) begin : g_cand
      assign cand[s] = pm[10*s +: 10] + {2'b00, bm[8*(8*s+a) +: 8]};
    end

    for (genvar i = 0; i < 4; i++) begin : g_pair
      logic take_odd;

      assign take_odd = 10'(cand[2*i+1] - cand[2*i]) >= 10'd512;
      assign pair_min[i] = take_odd ? cand[2*i+1] : cand[2*i];
      assign pair_second[i] = take_odd ? cand[2*i] : cand[2*i+1];
      assign pair_index[i] = take_odd ? 3'(2*i+1) : 3'(2*i);
    end

    for (genvar i = 0; i < 2; i++) begin : g_quad
      acs_node u_node (
        .min_a      (pair_min[2*i]),
        .second_a   (pair_second[2*i]),
        .index_a    (pair_index[2*i]),
        .min_b      (pair_min[2*i+1]),
        .second_b   (pair_second[2*i+1]),
        .index_b    (pair_index[2*i+1]),
        .min_out    (quad_min[i]),
        .second_out (quad_second[i]),
        .index_out  (quad_index[i])
      );
    end

    acs_node u_root (
      .min_a      (quad_min[0]),
      .second_a   (quad_second[0]),
      .index_a    (quad_index[0]),
      .min_b      (quad_min[1]),
      .second_b   (quad_second[1]),
      .index_b    (quad_index[1]),
      .min_out    (pm_next[10*a +: 10]),
      .second_out (second_next[10*a +: 10]),
      .index_out  (dec_next[3*a +: 3])
    );
  end

  // path metrics restart from zero until the first live symbol
  always_ff @(posedge clk) begin
    if (!rst_n || !live)
      pm <= '0;
    else
      pm <= pm_next;
  end

  always_ff @(posedge clk) begin
    second <= second_next;
    dec <= dec_next;
  end

  // best state, one cycle after the recursion
  logic [9:0] best_pair_min [4];
  logic [2:0] best_pair_index [4];
  logic [9:0] best_quad_min [2];
  logic [2:0] best_quad_index [2];
  logic       best_upper;
  logic [9:0] best_pm;
  logic [9:0] best_second;
  logic [9:0] spread;

  for (genvar i = 0; i < 4; i++) begin : g_best_pair
    logic take_odd;

    assign take_odd = 10'(pm[10*(2*i+1) +: 10] - pm[10*(2*i) +: 10]) >= 10'd512;
    assign best_pair_min[i] = take_odd ? pm[10*(2*i+1) +: 10] : pm[10*(2*i) +: 10];
    assign best_pair_index[i] = take_odd ? 3'(2*i+1) : 3'(2*i);
  end

  for (genvar i = 0; i < 2; i++) begin : g_best_quad
    logic take_odd;

    assign take_odd = 10'(best_pair_min[2*i+1] - best_pair_min[2*i]) >= 10'd512;
    assign best_quad_min[i] = take_odd ? best_pair_min[2*i+1] : best_pair_min[2*i];
    assign best_quad_index[i] = take_odd ? best_pair_index[2*i+1] : best_pair_index[2*i];
  end

  assign best_upper = 10'(best_quad_min[1] - best_quad_min[0]) >= 10'd512;
  assign best = best_upper ? best_quad_index[1] : best_quad_index[0];

  // margin of the best state
  assign best_pm = best_upper ? best_quad_min[1] : best_quad_min[0];
  assign best_second = second[10*best +: 10];
  assign spread = best_second - best_pm;
  assign margin = (spread > 10'd255) ? 8'hff : spread[7:0];

endmodule
