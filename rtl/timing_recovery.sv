module timing_recovery (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_en,
  input  logic [7:0]  t_in,
  input  logic [7:0]  z_in,
  input  logic        in_valid,
  input  logic [7:0]  cfg_h0,
  input  logic [7:0]  cfg_h1,
  input  logic [3:0]  cfg_kp,
  input  logic [3:0]  cfg_ki,
  input  logic        cfg_loop_en,
  input  logic [13:0] cfg_phase_init,
  output logic [7:0]  sym_y,
  output logic [7:0]  sym_t0,
  output logic [7:0]  sym_t1,
  output logic [2:0]  sym_r,
  output logic        sym_valid,
  output logic [15:0] st_slips,
  output logic [13:0] st_phase,
  output logic [15:0] st_integ
);

  logic        phase_a;
  logic        phase_b;
  logic [7:0]  z_window [6];
  logic [5:0]  window_valid;
  logic [7:0]  t_window [5];
  logic [13:0] phase;
  logic [1:0]  ip;
  logic [5:0]  mu;

  logic [7:0]  x1_t0;
  logic [7:0]  x1_t1;
  logic [2:0]  x1_r;
  logic [7:0]  x3_t0;
  logic [7:0]  x3_t1;
  logic [2:0]  x3_r;

  logic [7:0]         y;
  logic               y_valid;
  logic signed [7:0]  y_cur;
  logic signed [7:0]  y_prev;
  logic signed [12:0] q_cur;
  logic signed [12:0] q_prev;
  logic               q_valid;
  logic signed [20:0] e;
  logic               e_valid;
  logic signed [21:0] delta;
  logic               delta_valid;

  // stages alternate between the sym_en edge (phase a) and the edge after
  // it (phase b). A hold of the divider then delays every stage alike, so
  // the loop lag stays fixed in symbols.
  assign phase_a = sym_en;

  always_ff @(posedge clk) begin
    phase_b <= sym_en;
  end

  // sample windows
  always_ff @(posedge clk) begin
    z_window[0] <= z_in;
    t_window[0] <= t_in;
    for (int j = 1; j < 6; j++) begin
      z_window[j] <= z_window[j-1];
    end
    for (int j = 1; j < 5; j++) begin
      t_window[j] <= t_window[j-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else begin
      window_valid <= {window_valid[4:0], in_valid};
    end
  end

  // interpolator
  assign ip = phase[13:12];
  assign mu = phase[11:6];

  interpolator u_interp (
    .clk       (clk),
    .rst_n     (rst_n),
    .phase_a   (phase_a),
    .phase_b   (phase_b),
    .window    ({z_in, z_window[0], z_window[1], z_window[2],
                 z_window[3], z_window[4], z_window[5]}),
    .ip        (ip),
    .mu        (mu),
    .in_valid  (window_valid[5]),
    .y         (y),
    .out_valid (y_valid)
  );

  // samples and rounding offset beside the symbol
  always_ff @(posedge clk) begin
    if (phase_a) begin
      x1_t0 <= t_window[4];
      x1_t1 <= t_window[3];
      x1_r <= {1'b0, ip} + {2'b0, mu[5]};
      x3_t0 <= x1_t0;
      x3_t1 <= x1_t1;
      x3_r <= x1_r;
    end
  end

  dfe_slicer u_slicer (
    .clk       (clk),
    .rst_n     (rst_n),
    .phase_a   (phase_a),
    .phase_b   (phase_b),
    .y         (y),
    .in_valid  (y_valid),
    .cfg_h0    (cfg_h0),
    .cfg_h1    (cfg_h1),
    .y_cur     (y_cur),
    .y_prev    (y_prev),
    .q_cur     (q_cur),
    .q_prev    (q_prev),
    .out_valid (q_valid)
  );

  phase_detector u_detect (
    .clk       (clk),
    .rst_n     (rst_n),
    .phase_a   (phase_a),
    .y_cur     (y_cur),
    .y_prev    (y_prev),
    .q_cur     (q_cur),
    .q_prev    (q_prev),
    .in_valid  (q_valid),
    .e         (e),
    .out_valid (e_valid)
  );

  loop_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .phase_b     (phase_b),
    .e           (e),
    .in_valid    (e_valid),
    .cfg_kp      (cfg_kp),
    .cfg_ki      (cfg_ki),
    .cfg_loop_en (cfg_loop_en),
    .delta       (delta),
    .st_integ    (st_integ),
    .out_valid   (delta_valid)
  );

  nco u_nco (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase_a        (phase_a),
    .delta          (delta),
    .in_valid       (delta_valid),
    .cfg_phase_init (cfg_phase_init),
    .phase          (phase),
    .slips          (st_slips)
  );

  // symbol handoff to clk_h, loaded on sym_en edges only
  always_ff @(posedge clk) begin
    if (phase_a) begin
      sym_y <= y;
      sym_t0 <= x3_t0;
      sym_t1 <= x3_t1;
      sym_r <= x3_r;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else if (phase_a) begin
      sym_valid <= y_valid;
    end
  end

  assign st_phase = phase;

endmodule
