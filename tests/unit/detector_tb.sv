module detector_tb;

  localparam int EDGES = 4200;
  localparam int MID_RESET = 2000;

  logic         clk_h = 1'b0;
  logic         clk_q = 1'b0;
  logic         rst_n = 1'b0;
  logic         q_next = 1'b0;
  logic [7:0]   sym_y = '0;
  logic [7:0]   sym_t0 = '0;
  logic [7:0]   sym_t1 = '0;
  logic [2:0]   sym_r = '0;
  logic         sym_valid = 1'b0;
  logic [639:0] levels;
  logic [2:0]   dec_sym;
  logic [4:0]   dec_rel;
  logic         dec_valid;
  logic [2:0]   line_sym;
  logic [4:0]   line_rel;
  logic         line_valid;
  logic [2:0]   late_sym;
  logic [4:0]   late_rel;
  logic         late_valid;
  logic [5:0]   pair_u;
  logic [9:0]   pair_rel;
  logic [15:0]  pair_y;
  logic [31:0]  pair_t;
  logic [5:0]   pair_r;
  logic [1:0]   pair_valid;

  int edge_n = 0;
  int latency = 133;
  bit noisy = 0;
  bit drift = 0;
  bit skew = 0;
  int seed = 1;

  detector u_detector (
    .clk       (clk_h),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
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
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .q_next     (q_next),
    .sym_y      (sym_y),
    .sym_t0     (sym_t0),
    .sym_t1     (sym_t1),
    .sym_r      (sym_r),
    .sym_valid  (sym_valid),
    .dec_sym    (line_sym),
    .dec_rel    (line_rel),
    .dec_valid  (line_valid),
    .pair_u     (pair_u),
    .pair_rel   (pair_rel),
    .pair_y     (pair_y),
    .pair_t     (pair_t),
    .pair_r     (pair_r),
    .pair_valid (pair_valid)
  );

  // +skew feeds the delay line decisions one cycle late
  always @(posedge clk_h) begin
    late_sym <= dec_sym;
    late_rel <= dec_rel;
    late_valid <= dec_valid;
  end

  assign line_sym = skew ? late_sym : dec_sym;
  assign line_rel = skew ? late_rel : dec_rel;
  assign line_valid = skew ? late_valid : dec_valid;

  // every even clk_h edge is also a clk_q edge
  initial begin
    forever begin
      #1;
      edge_n = edge_n + 1;
      clk_h = 1'b1;
      clk_q = (edge_n % 2 == 0);
      #1;
      clk_h = 1'b0;
    end
  end

  // per capture edge
  int         tx_sym [EDGES + 8];
  logic [7:0] tx_y [EDGES + 8];
  logic [7:0] tx_t0 [EDGES + 8];
  logic [7:0] tx_t1 [EDGES + 8];
  logic [2:0] tx_r [EDGES + 8];
  bit         tx_valid [EDGES + 8];
  bit         rst_at [EDGES + 8];
  logic [639:0] level_at [EDGES + 8];
  bit         exp_valid [EDGES + 8];
  bit         settled [EDGES + 8];
  int         exp_rel [EDGES + 8];
  logic [2:0] seen_sym [EDGES + 8];
  bit         exp_live [EDGES + 8];
  logic [35:0] exp_word [EDGES + 8];

  function automatic int amp(input int a);
    return 2 * a - 7;
  endfunction

  function automatic int nominal(input int s, input int a);
    return 4 * (8 * amp(a) + 4 * amp(s));
  endfunction

  function automatic logic [639:0] level_set(input bit vary);
    logic [639:0] v;
    int lv;
    for (int s = 0; s < 8; s++) begin
      for (int a = 0; a < 8; a++) begin
        lv = nominal(s, a);
        if (vary)
          lv = lv + $urandom_range(6) - 3;
        v[10*(8*s+a) +: 10] = 10'(lv);
      end
    end
    return v;
  endfunction

  initial begin
    levels = level_set(0);
  end

  always @(posedge clk_q) begin
    if (drift)
      levels <= level_set(1);
  end

  // reference trellis with unbounded path metrics
  longint pm [8];
  int first_q = -1;
  int last_low = 0;

  task automatic model_step(input int c);
    longint cand;
    longint pm_new [8];
    longint min_c;
    longint second_c;
    longint best_pm;
    int best;
    logic [23:0] dec;
    int dec_s;
    int margin;
    int dq;
    int bm;
    logic [639:0] lv;
    int sy;
    bit live;

    if (!rst_at[c]) begin
      first_q = -1;
      last_low = c;
    end else if (first_q < 0 && c % 2 == 0) begin
      first_q = c;
    end
    live = rst_at[c] && first_q >= 0 && c > first_q;
    exp_valid[c] = live && tx_valid[c];

    // path metrics all start equal, so the first few margins are small
    settled[c] = live && c > first_q + 8;
    exp_rel[c] = 0;
    exp_live[c] = live;

    if (!live) begin
      for (int s = 0; s < 8; s++)
        pm[s] = 0;
      return;
    end

    // the level copy in use was loaded on the last edge that was not a clk_q edge
    lv = (c % 2 == 1) ? level_at[c-1] : level_at[c-2];
    sy = int'($signed(tx_y[c]));
    best_pm = 0;
    best = 0;
    margin = 0;
    for (int a = 0; a < 8; a++) begin
      min_c = 0;
      second_c = 0;
      for (int s = 0; s < 8; s++) begin
        dq = 4 * sy - int'($signed(lv[10*(8*s+a) +: 10]));
        bm = (dq * dq) >>> 4;
        if (bm > 255)
          bm = 255;
        cand = pm[s] + longint'(bm);
        if (s == 0) begin
          min_c = cand;
          second_c = 64'h7fffffff;
          dec_s = 0;
        end else if (cand < min_c) begin
          second_c = min_c;
          min_c = cand;
          dec_s = s;
        end else if (cand < second_c) begin
          second_c = cand;
        end
      end
      pm_new[a] = min_c;
      dec[3*a +: 3] = 3'(dec_s);
      if (a == 0 || min_c < best_pm) begin
        best = a;
        best_pm = min_c;
        margin = int'(second_c - min_c);
      end
    end
    for (int s = 0; s < 8; s++)
      pm[s] = pm_new[s] - best_pm;
    if (margin > 255)
      margin = 255;
    exp_rel[c] = (margin >>> 2) > 31 ? 31 : (margin >>> 2);
    exp_word[c] = {exp_valid[c], 8'(margin), 3'(best), dec};
  endtask

  int errors = 0;
  int checked_dec = 0;
  int checked_pair = 0;
  int checked_word = 0;
  int low_rel = 0;
  int prev_sym = 0;
  int noise;
  int yv;

  task automatic fail(input string what, input int n);
    errors++;
    if (errors <= 10)
      $display("mismatch at edge %0d: %s", n, what);
  endtask

  task automatic check_outputs(input int n);
    int c;
    int co;
    int cn;
    bit ev_o;
    bit ev_n;

    // survivor word written on the next edge, bit exact against the model
    c = n - 2;
    if (c >= 1 && exp_live[c] && last_low < c) begin
      checked_word++;
      if (u_detector.ram_wdata[35:0] !== exp_word[c])
        fail($sformatf("survivor word %h, model %h", u_detector.ram_wdata[35:0], exp_word[c]), n);
    end

    c = n - latency;
    if (c >= 1) begin
      if (dec_valid !== (exp_valid[c] && last_low < c))
        fail($sformatf("dec_valid %b for capture %0d", dec_valid, c), n);
      else if (dec_valid) begin
        checked_dec++;
        seen_sym[c] = dec_sym;
        // with noise, the first symbols after the trellis start can be ambiguous
        if ((settled[c] || !noisy) && dec_sym !== 3'(tx_sym[c]))
          fail($sformatf("dec_sym %0d, sent %0d", dec_sym, tx_sym[c]), n);
        if (dec_rel !== 5'(exp_rel[c]))
          fail($sformatf("dec_rel %0d, model %0d", dec_rel, exp_rel[c]), n);
        if (!noisy && !drift && settled[c] && dec_rel !== 5'd31)
          fail($sformatf("dec_rel %0d on clean data", dec_rel), n);
        if (dec_rel < 31)
          low_rel++;
      end
    end

    // pairs load on the odd edge before a clk_q edge
    if (n % 2 == 0) begin
      cn = n - 2 - latency;
      co = cn - 1;
      if (co >= 1) begin
        ev_o = exp_valid[co] && last_low < co;
        ev_n = exp_valid[cn] && last_low < cn;
        if (pair_valid !== {ev_n, ev_o})
          fail($sformatf("pair_valid %b for captures %0d, %0d", pair_valid, co, cn), n);
        else if (ev_o && ev_n) begin
          checked_pair++;
          if (pair_u !== {seen_sym[cn], seen_sym[co]})
            fail("pair_u", n);
          if (pair_rel !== {5'(exp_rel[cn]), 5'(exp_rel[co])})
            fail("pair_rel", n);
          if (pair_y !== {tx_y[cn], tx_y[co]})
            fail("pair_y", n);
          if (pair_t !== {tx_t1[cn], tx_t0[cn], tx_t1[co], tx_t0[co]})
            fail("pair_t", n);
          if (pair_r !== {tx_r[cn], tx_r[co]})
            fail("pair_r", n);
        end
      end
    end
  endtask

  initial begin
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("seed=%d", seed));
    noisy = $test$plusargs("noisy");
    drift = $test$plusargs("drift");
    skew = $test$plusargs("skew");
    void'($urandom(seed));
    $display("detector_tb: seed %0d latency %0d noisy %0d drift %0d skew %0d", seed, latency, noisy, drift, skew);

    while (edge_n < EDGES) begin
      @(negedge clk_h);
      level_at[edge_n] = levels;
      if (edge_n >= 1) begin
        model_step(edge_n);
        check_outputs(edge_n);
      end

      // reset: released so that the first edge sampling it high is 10 (a clk_q
      // edge), held again for six edges from MID_RESET + 1, released at an odd edge
      if (edge_n == 9)
        rst_n = 1'b1;
      if (edge_n == MID_RESET)
        rst_n = 1'b0;
      if (edge_n == MID_RESET + 6)
        rst_n = 1'b1;
      rst_at[edge_n + 1] = rst_n;

      // inputs for capture edge edge_n + 1
      q_next = ((edge_n + 1) % 2 == 0);
      tx_sym[edge_n + 1] = $urandom_range(7);
      noise = noisy ? int'($urandom_range(10)) - 5 : 0;
      yv = 8 * amp(tx_sym[edge_n + 1]) + 4 * amp(prev_sym) + noise;
      prev_sym = tx_sym[edge_n + 1];
      tx_y[edge_n + 1] = 8'(yv);
      tx_t0[edge_n + 1] = 8'($urandom);
      tx_t1[edge_n + 1] = 8'($urandom);
      tx_r[edge_n + 1] = 3'($urandom_range(4));
      tx_valid[edge_n + 1] = ($urandom_range(15) != 0);
      sym_y = tx_y[edge_n + 1];
      sym_t0 = tx_t0[edge_n + 1];
      sym_t1 = tx_t1[edge_n + 1];
      sym_r = tx_r[edge_n + 1];
      sym_valid = tx_valid[edge_n + 1];
    end

    $display("detector_tb: %0d survivor words, %0d decisions and %0d pairs checked, %0d reliabilities below 31, %0d errors",
             checked_word, checked_dec, checked_pair, low_rel, errors);
    if (errors == 0 && checked_word > 3000 && checked_dec > 3000 && checked_pair > 1000) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "detector_tb failed");
    end
  end

endmodule
