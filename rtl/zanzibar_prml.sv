module zanzibar_prml #(
  parameter int EQ_TAPS = 12
) (
  input  logic        clk_1x,
  input  logic [7:0]  adc_data,
  input  logic        div_sync,
  output logic [15:0] fmt_data,
  output logic        fmt_valid,
  input  logic        fmt_ready,
  input  logic        rst_n,
  input  logic        clk_ring,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CW = 10 * EQ_TAPS;

  // clocks and phase
  logic       clk_1x_root;
  logic       clk_h;
  logic       clk_q;
  logic       clk_ring_root;
  logic [1:0] cnt;
  logic       q_next;
  logic       sym_en;
  logic       phase_set;

  // resets
  logic rst_gen_n;
  logic rst_1x_n;
  logic rst_h_n;
  logic rst_q_n;
  logic rst_ring_n;
  logic cfg_rst_1x_n;
  logic cfg_rst_q_n;
  logic soft_rst_1x;
  logic soft_rst_h;
  logic soft_rst_q;
  logic [2:0] ring_busy;

  // configuration, clk_1x copy
  logic [7:0]  cfg1_offset;
  logic [7:0]  cfg1_gain;
  logic [7:0]  cfg1_h0;
  logic [7:0]  cfg1_h1;
  logic [3:0]  cfg1_kp;
  logic [3:0]  cfg1_ki;
  logic        cfg1_loop_en;
  logic [13:0] cfg1_phase_init;

  // configuration, clk_q copy
  logic [7:0]  cfgq_h0;
  logic [7:0]  cfgq_h1;
  logic [3:0]  cfgq_mu;
  logic [3:0]  cfgq_leak;
  logic        cfgq_lms_en;
  logic        cfgq_leak_en;
  logic        cfgq_track_en;
  logic [CW-1:0] cfgq_coef_init;

  // front end to timing recovery
  logic [7:0] fe_t;
  logic [7:0] fe_z;
  logic       fe_valid;

  // coefficients, clk_q to clk_1x
  logic [CW-1:0] coef_out;
  logic          coef_load;

  // symbol handoff, clk_1x to clk_h
  logic [7:0] sym_y;
  logic [7:0] sym_t0;
  logic [7:0] sym_t1;
  logic [2:0] sym_r;
  logic       sym_valid;

  // final decisions, clk_h
  logic [2:0] dec_sym;
  logic [4:0] dec_rel;
  logic       dec_valid;

  // pairs, clk_h to clk_q
  logic [5:0]  pair_u;
  logic [9:0]  pair_rel;
  logic [15:0] pair_y;
  logic [31:0] pair_t;
  logic [5:0]  pair_r;
  logic [1:0]  pair_valid;

  // levels, clk_q to clk_h
  logic [639:0] levels;

  // status
  logic [15:0] st_slips;
  logic [13:0] st_phase;
  logic [15:0] st_integ;
  logic [15:0] st_fifo_drops;
  logic [9:0]  st_fifo_high;
  logic [9:0]  st_fifo_level;

  // level fill and tracking start
  logic        level_fill_busy;
  logic        level_started;

  clock_gen u_clkgen (
    .clk_1x        (clk_1x),
    .clk_ring      (clk_ring),
    .clk_scan      (clk_scan),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .rst_gen_n     (rst_gen_n),
    .div_sync      (div_sync),
    .clk_1x_root   (clk_1x_root),
    .clk_h         (clk_h),
    .clk_q         (clk_q),
    .clk_ring_root (clk_ring_root),
    .cnt           (cnt),
    .q_next        (q_next),
    .sym_en        (sym_en),
    .phase_set     (phase_set)
  );

  reset_ctrl u_rstgen (
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .clk_1x       (clk_1x_root),
    .clk_h        (clk_h),
    .clk_q        (clk_q),
    .clk_ring     (clk_ring_root),
    .soft_rst_1x  (soft_rst_1x),
    .soft_rst_h   (soft_rst_h),
    .soft_rst_q   (soft_rst_q),
    .fill_busy_q  (level_fill_busy),
    .rst_gen_n    (rst_gen_n),
    .rst_1x_n     (rst_1x_n),
    .rst_h_n      (rst_h_n),
    .rst_q_n      (rst_q_n),
    .rst_ring_n   (rst_ring_n),
    .cfg_rst_1x_n (cfg_rst_1x_n),
    .cfg_rst_q_n  (cfg_rst_q_n),
    .ring_busy    (ring_busy)
  );

  front_end #(.EQ_TAPS(EQ_TAPS)) u_frontend (
    .clk        (clk_1x_root),
    .rst_n      (rst_1x_n),
    .cnt        (cnt),
    .adc_data   (adc_data),
    .cfg_offset (cfg1_offset),
    .cfg_gain   (cfg1_gain),
    .coef_in    (coef_out),
    .coef_load  (coef_load),
    .t_out      (fe_t),
    .z_out      (fe_z),
    .out_valid  (fe_valid)
  );

  timing_recovery u_timing (
    .clk            (clk_1x_root),
    .rst_n          (rst_1x_n),
    .sym_en         (sym_en),
    .t_in           (fe_t),
    .z_in           (fe_z),
    .in_valid       (fe_valid),
    .cfg_h0         (cfg1_h0),
    .cfg_h1         (cfg1_h1),
    .cfg_kp         (cfg1_kp),
    .cfg_ki         (cfg1_ki),
    .cfg_loop_en    (cfg1_loop_en),
    .cfg_phase_init (cfg1_phase_init),
    .sym_y          (sym_y),
    .sym_t0         (sym_t0),
    .sym_t1         (sym_t1),
    .sym_r          (sym_r),
    .sym_valid      (sym_valid),
    .st_slips       (st_slips),
    .st_phase       (st_phase),
    .st_integ       (st_integ)
  );

  detector u_detector (
    .clk       (clk_h),
    .rst_n     (rst_h_n),
    .scan_en   (scan_en),
    .q_next    (q_next),
    .sym_y     (sym_y),
    .sym_valid (sym_valid),
    .levels    (levels),
    .dec_sym   (dec_sym),
    .dec_rel   (dec_rel),
    .dec_valid (dec_valid)
  );

  delay_line u_delay (
    .clk        (clk_h),
    .rst_n      (rst_h_n),
    .scan_en    (scan_en),
    .q_next     (q_next),
    .sym_y      (sym_y),
    .sym_t0     (sym_t0),
    .sym_t1     (sym_t1),
    .sym_r      (sym_r),
    .sym_valid  (sym_valid),
    .dec_sym    (dec_sym),
    .dec_rel    (dec_rel),
    .dec_valid  (dec_valid),
    .pair_u     (pair_u),
    .pair_rel   (pair_rel),
    .pair_y     (pair_y),
    .pair_t     (pair_t),
    .pair_r     (pair_r),
    .pair_valid (pair_valid)
  );

  level_tracker u_levels (
    .clk          (clk_q),
    .rst_n        (rst_q_n),
    .scan_en      (scan_en),
    .cfg_h0       (cfgq_h0),
    .cfg_h1       (cfgq_h1),
    .cfg_track_en (cfgq_track_en),
    .pair_u       (pair_u),
    .pair_y       (pair_y),
    .pair_valid   (pair_valid),
    .levels       (levels),
    .fill_busy    (level_fill_busy),
    .started      (level_started)
  );

  coef_engine #(.EQ_TAPS(EQ_TAPS)) u_coef (
    .clk           (clk_q),
    .rst_n         (rst_q_n),
    .cfg_mu        (cfgq_mu),
    .cfg_leak      (cfgq_leak),
    .cfg_lms_en    (cfgq_lms_en),
    .cfg_leak_en   (cfgq_leak_en),
    .cfg_coef_init (cfgq_coef_init),
    .pair_u        (pair_u),
    .pair_y        (pair_y),
    .pair_t        (pair_t),
    .pair_r        (pair_r),
    .pair_valid    (pair_valid),
    .levels        (levels),
    .coef_out      (coef_out),
    .coef_load     (coef_load)
  );

  output_port u_output (
    .clk             (clk_q),
    .rst_n           (rst_q_n),
    .scan_en         (scan_en),
    .phase_set       (phase_set),
    .tracker_started (level_started),
    .pair_u          (pair_u),
    .pair_rel        (pair_rel),
    .pair_valid      (pair_valid),
    .fmt_ready       (fmt_ready),
    .fmt_data        (fmt_data),
    .fmt_valid       (fmt_valid),
    .st_fifo_drops   (st_fifo_drops),
    .st_fifo_high    (st_fifo_high),
    .st_fifo_level   (st_fifo_level)
  );

  register_ring #(.EQ_TAPS(EQ_TAPS)) u_ring (
    .clk_ring        (clk_ring_root),
    .rst_ring_n      (rst_ring_n),
    .clk_1x          (clk_1x_root),
    .cfg_rst_1x_n    (cfg_rst_1x_n),
    .rst_1x_n        (rst_1x_n),
    .clk_q           (clk_q),
    .cfg_rst_q_n     (cfg_rst_q_n),
    .rst_q_n         (rst_q_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .ring_busy       (ring_busy),
    .soft_rst_1x     (soft_rst_1x),
    .soft_rst_h      (soft_rst_h),
    .soft_rst_q      (soft_rst_q),
    .cfg1_offset     (cfg1_offset),
    .cfg1_gain       (cfg1_gain),
    .cfg1_h0         (cfg1_h0),
    .cfg1_h1         (cfg1_h1),
    .cfg1_kp         (cfg1_kp),
    .cfg1_ki         (cfg1_ki),
    .cfg1_loop_en    (cfg1_loop_en),
    .cfg1_phase_init (cfg1_phase_init),
    .cfgq_h0         (cfgq_h0),
    .cfgq_h1         (cfgq_h1),
    .cfgq_mu         (cfgq_mu),
    .cfgq_leak       (cfgq_leak),
    .cfgq_lms_en     (cfgq_lms_en),
    .cfgq_leak_en    (cfgq_leak_en),
    .cfgq_track_en   (cfgq_track_en),
    .cfgq_coef_init  (cfgq_coef_init),
    .st_slips        (st_slips),
    .st_phase        (st_phase),
    .st_integ        (st_integ),
    .st_coef         (coef_out),
    .st_levels       (levels),
    .st_fifo_drops   (st_fifo_drops),
    .st_fifo_high    (st_fifo_high),
    .st_fifo_level   (st_fifo_level)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
