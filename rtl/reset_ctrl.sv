module reset_ctrl (
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       clk_1x,
  input  logic       clk_h,
  input  logic       clk_q,
  input  logic       clk_ring,
  input  logic       soft_rst_1x,
  input  logic       soft_rst_h,
  input  logic       soft_rst_q,
  input  logic       fill_busy_q,
  output logic       rst_gen_n,
  output logic       rst_1x_n,
  output logic       rst_h_n,
  output logic       rst_q_n,
  output logic       rst_ring_n,
  output logic       cfg_rst_1x_n,
  output logic       cfg_rst_q_n,
  output logic [2:0] ring_busy
);

  logic hard_q_n;
  logic hard_1x_n;
  logic hard_h_n;
  logic soft_1x;
  logic soft_h;
  logic soft_q;
  logic in_reset_1x;
  logic in_reset_h;
  logic in_reset_q;

  // release chain: generator, clk_q, clk_1x, clk_h, clk_ring
  // each synchronizer is reset by the one before it, so rst_n asserts all
  // of them at once and each releases two of its own edges after the last
  reset_sync u_sync_gen (
    .clk       (clk_1x),
    .rst_in_n  (rst_n),
    .test_mode (scan_mode),
    .rst_out_n (rst_gen_n)
  );

  reset_sync u_sync_q (
    .clk       (clk_q),
    .rst_in_n  (rst_gen_n),
    .test_mode (scan_mode),
    .rst_out_n (hard_q_n)
  );

  reset_sync u_sync_1x (
    .clk       (clk_1x),
    .rst_in_n  (hard_q_n),
    .test_mode (scan_mode),
    .rst_out_n (hard_1x_n)
  );

  reset_sync u_sync_h (
    .clk       (clk_h),
    .rst_in_n  (hard_1x_n),
    .test_mode (scan_mode),
    .rst_out_n (hard_h_n)
  );

  reset_sync u_sync_ring (
    .clk       (clk_ring),
    .rst_in_n  (hard_h_n),
    .test_mode (scan_mode),
    .rst_out_n (rst_ring_n)
  );

  assign cfg_rst_q_n  = hard_q_n;
  assign cfg_rst_1x_n = hard_1x_n;

  // soft resets
  sync_2ff u_soft_1x (
    .clk   (clk_1x),
    .rst_n (hard_1x_n),
    .d     (soft_rst_1x),
    .q     (soft_1x)
  );

  sync_2ff u_soft_h (
    .clk   (clk_h),
    .rst_n (hard_h_n),
    .d     (soft_rst_h),
    .q     (soft_h)
  );

  sync_2ff u_soft_q (
    .clk   (clk_q),
    .rst_n (hard_q_n),
    .d     (soft_rst_q),
    .q     (soft_q)
  );

  assign rst_1x_n = hard_1x_n & (~soft_1x | scan_mode);
  assign rst_h_n  = hard_h_n & (~soft_h | scan_mode);
  assign rst_q_n  = hard_q_n & (~soft_q | scan_mode);

  // domain reset state back to the ring
  // each state is registered in its own domain first, so one flop feeds each synchronizer
  always_ff @(posedge clk_1x) begin
    in_reset_1x <= ~rst_1x_n;
  end

  always_ff @(posedge clk_h) begin
    in_reset_h <= ~rst_h_n;
  end

  always_ff @(posedge clk_q) begin
    in_reset_q <= ~rst_q_n | fill_busy_q;
  end

  sync_2ff u_busy_1x (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (in_reset_1x),
    .q     (ring_busy[0])
  );

  sync_2ff u_busy_h (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (in_reset_h),
    .q     (ring_busy[1])
  );

  sync_2ff u_busy_q (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (in_reset_q),
    .q     (ring_busy[2])
  );

endmodule
