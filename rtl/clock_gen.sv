module clock_gen (
  input  logic       clk_1x,
  input  logic       clk_ring,
  input  logic       clk_scan,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       rst_gen_n,
  input  logic       div_sync,
  output logic       clk_1x_root,
  output logic       clk_h,
  output logic       clk_q,
  output logic       clk_ring_root,
  output logic [1:0] cnt,
  output logic       q_next,
  output logic       sym_en,
  output logic       phase_set
);

  logic       div_sync_port;
  logic       div_sync_last;
  logic       sync_load;
  logic [1:0] hold_count;
  logic       hold;
  logic [3:0] settle_count;
  logic       en_h;
  logic       en_q;

  // test clock muxes
  clock_mux u_mux_1x (
    .clk0    (clk_1x),
    .clk1    (clk_scan),
    .sel     (scan_mode),
    .clk_out (clk_1x_root)
  );

  clock_mux u_mux_ring (
    .clk0    (clk_ring),
    .clk1    (clk_scan),
    .sel     (scan_mode),
    .clk_out (clk_ring_root)
  );

  // div_sync port register and edge
  always_ff @(posedge clk_1x_root) begin
    if (!rst_gen_n) begin
      div_sync_port <= 1'b0;
      div_sync_last <= 1'b0;
    end else begin
      div_sync_port <= div_sync;
      div_sync_last <= div_sync_port;
    end
  end

  assign sync_load = div_sync_port & ~div_sync_last;

  // divide counter
  // the load edge always counts, so the hold count taken there is the
  // number of edges that the counter is behind the new phase
  assign hold = ~sync_load & ~cnt[0] & (hold_count != 2'd0);

  always_ff @(posedge clk_1x_root) begin
    if (!rst_gen_n) begin
      cnt        <= 2'd0;
      hold_count <= 2'd0;
    end else begin
      if (!hold)
        cnt <= cnt + 2'd1;
      if (sync_load)
        hold_count <= cnt;
      else if (hold)
        hold_count <= hold_count - 2'd1;
    end
  end

  assign sym_en = ~cnt[0] & ~hold;

  // phase flags
  // phase_set rises one edge after the first aligned clk_q edge, so it never changes on a clk_q edge
  always_ff @(posedge clk_1x_root) begin
    if (!rst_gen_n) begin
      q_next       <= 1'b0;
      settle_count <= 4'd0;
      phase_set    <= 1'b0;
    end else begin
      if (!cnt[0])
        q_next <= cnt[1];
      if (sync_load)
        settle_count <= 4'd8;
      else if (settle_count != 4'd0)
        settle_count <= settle_count - 4'd1;
      if (settle_count == 4'd1)
        phase_set <= 1'b1;
    end
  end

  // divided clocks
  assign en_h = cnt[0];
  assign en_q = cnt[0] & cnt[1];

  clock_gate u_gate_h (
    .clk     (clk_1x_root),
    .en      (en_h),
    .test_en (scan_en),
    .gclk    (clk_h)
  );

  clock_gate u_gate_q (
    .clk     (clk_1x_root),
    .en      (en_q),
    .test_en (scan_en),
    .gclk    (clk_q)
  );

endmodule
