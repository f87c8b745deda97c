`timescale 1ps/1ps

module frontend_tb #(
  parameter int T = 16
);

  localparam int CW = 10 * T;
  localparam int CYCLES = 5600;
  localparam int EPOCHS = 4;
  localparam int MAX_SYM = CYCLES / 2;

  logic          clk = 1'b0;
  logic          rst_n;
  logic [1:0]    cnt;
  logic          sym_en;
  logic [7:0]    adc_data;
  logic [7:0]    cfg_offset;
  logic [7:0]    cfg_gain;
  logic [CW-1:0] coef_in;
  logic          coef_load;
  logic [7:0]    cfg_h0;
  logic [7:0]    cfg_h1;
  logic [3:0]    cfg_kp;
  logic [3:0]    cfg_ki;
  logic          cfg_loop_en;
  logic [13:0]   cfg_phase_init;

  logic [7:0]  fe_t;
  logic [7:0]  fe_z;
  logic        fe_valid;
  logic [7:0]  sym_y;
  logic [7:0]  sym_t0;
  logic [7:0]  sym_t1;
  logic [2:0]  sym_r;
  logic        sym_valid;
  logic [15:0] st_slips;
  logic [13:0] st_phase;
  logic [15:0] st_integ;

  always #500 clk = ~clk;

  front_end #(.EQ_TAPS(T)) u_fe (
    .clk        (clk),
    .rst_n      (rst_n),
    .cnt        (cnt),
    .adc_data   (adc_data),
    .cfg_offset (cfg_offset),
    .cfg_gain   (cfg_gain),
    .coef_in    (coef_in),
    .coef_load  (coef_load),
    .t_out      (fe_t),
    .z_out      (fe_z),
    .out_valid  (fe_valid)
  );

  timing_recovery u_tr (
    .clk            (clk),
    .rst_n          (rst_n),
    .sym_en         (sym_en),
    .t_in           (fe_t),
    .z_in           (fe_z),
    .in_valid       (fe_valid),
    .cfg_h0         (cfg_h0),
    .cfg_h1         (cfg_h1),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_loop_en    (cfg_loop_en),
    .cfg_phase_init (cfg_phase_init),
    .sym_y          (sym_y),
    .sym_t0         (sym_t0),
    .sym_t1         (sym_t1),
    .sym_r          (sym_r),
    .sym_valid      (sym_valid),
    .st_slips       (st_slips),
    .st_phase       (st_phase),
    .st_integ       (st_integ)
  );

  // stimulus, indexed by the edge that takes it
  int x_at      [CYCLES];
  bit rst_at    [CYCLES];
  int cnt_at    [CYCLES];
  bit sym_at    [CYCLES];
  bit load_at   [CYCLES];
  int set_at    [CYCLES];
  int epoch_at  [CYCLES];
  int coef_set  [3][T];
  int coef_reg  [CYCLES][T];

  // configuration of each epoch
  int ep_start  [EPOCHS];
  int ep_release[EPOCHS];
  int ep_offset [EPOCHS];
  int ep_gain   [EPOCHS];
  int ep_h0     [EPOCHS];
  int ep_h1     [EPOCHS];
  int ep_kp     [EPOCHS];
  int ep_ki     [EPOCHS];
  int ep_loop   [EPOCHS];
  int ep_init   [EPOCHS];

  // expected state after each edge
  bit exp_fe_valid  [CYCLES];
  int exp_t         [CYCLES];
  int exp_z         [CYCLES];
  bit exp_sym_valid [CYCLES];
  int exp_y         [CYCLES];
  int exp_t0        [CYCLES];
  int exp_t1        [CYCLES];
  int exp_r         [CYCLES];
  int exp_phase     [CYCLES];
  int exp_slips     [CYCLES];
  int exp_integ     [CYCLES];
  int exp_d         [CYCLES];
  bit exp_e_valid   [CYCLES];
  int exp_e         [CYCLES];

  int loop_lag = 5;
  bit wrong_y = 1'b0;
  bit x_offset = 1'b0;
  int errors = 0;
  int checks = 0;
  int symbols_checked = 0;
  int max_phase = 0;
  int min_phase = 16383;
  int best_match [EPOCHS];
  int loop_min = 1000;
  int loop_max = 0;
  int loop_limit = 16;

  function automatic longint sat(longint v, int bits);
    longint hi = (longint'(1) <<< (bits - 1)) - 1;
    longint lo = -(longint'(1) <<< (bits - 1));
    if (v > hi) return hi;
    if (v < lo) return lo;
    return v;
  endfunction

  function automatic longint amp(int a);
    return 2 * a - 7;
  endfunction

  int lcg = 32'h1234_5678;

  function automatic int next_rand();
    lcg = lcg * 1103515245 + 12345;
    return (lcg >>> 8) & 32'h00ff_ffff;
  endfunction

  // two-tap channel, half-symbol samples at a fixed phase
  int sent [CYCLES/2 + 4];

  task automatic make_signal();
    int sym [CYCLES/2 + 4];
    int phase64 = 19;
    int pulse [64];
    for (int k = 0; k < CYCLES/2 + 4; k++) begin
      sym[k] = next_rand() % 8;
      sent[k] = sym[k];
    end
    // raised cosine pulse over one symbol either side, in 1/64 symbol
    for (int u = 0; u < 64; u++) begin
      pulse[u] = int'(512.0 * (1.0 + $cos(3.141592653589793 * u / 64.0)));
    end
    for (int n = 0; n < CYCLES; n++) begin
      int acc = 0;
      int tau = 32 * n - phase64;
      for (int k = (tau >>> 6) - 1; k <= (tau >>> 6) + 2; k++) begin
        int u0 = tau - 64 * k;
        int u1 = tau - 64 * (k + 1);
        int weight0 = (k >= 0 && u0 > -64 && u0 < 64) ? pulse[u0 < 0 ? -u0 : u0] : 0;
        int weight1 = (k >= 0 && u1 > -64 && u1 < 64) ? pulse[u1 < 0 ? -u1 : u1] : 0;
        acc += int'(amp(sym[k])) * (7 * weight0 + 4 * weight1);
      end
      x_at[n] = (acc + 512 + (next_rand() % 1024) - 512) >>> 10;
    end
  endtask

  task automatic make_schedule();
    int c_now = 0;
    int hold = 0;
    ep_start = '{0, 1700, 3300, 4800};
    ep_release = '{6, 1705, 3303, 4803};
    ep_offset = '{3, -2, 0, 1};
    ep_gain = '{72, 73, 72, 72};
    ep_h0 = '{8, 8, 8, 8};
    ep_h1 = '{4, 4, 4, 4};
    ep_kp = '{6, 2, 7, 0};
    ep_ki = '{10, 5, 11, 4};
    ep_loop = '{1, 1, 0, 1};
    ep_init = '{'h1a00, 'h0100, 'h1e80, 'h3f00};
    for (int i = 0; i < T; i++) begin
      coef_set[0][i] = 0;
      coef_set[1][i] = (i == T/2) ? 256 : ((i == T/2 - 1) ? 6 : ((i == T/2 + 1) ? -4 : (i % 3) - 1));
      coef_set[2][i] = (i == T/2) ? 250 : ((i == T/2 - 1) ? -5 : ((i == T/2 + 1) ? 7 : 0));
    end
    for (int c = 0; c < CYCLES; c++) begin
      int e = 0;
      for (int j = 0; j < EPOCHS; j++) begin
        if (c >= ep_start[j]) e = j;
      end
      epoch_at[c] = e;
      rst_at[c] = c >= ep_release[e];
      // divide counter with one hold of two edges
      if (c == 1203 || c == 3900) hold = 2;
      cnt_at[c] = c_now;
      if (hold > 0 && c_now % 2 == 0) begin
        sym_at[c] = 1'b0;
        hold--;
      end else begin
        sym_at[c] = c_now % 2 == 0;
        c_now = (c_now + 1) % 4;
      end
      // coefficient loads: set 1 early, set 2 later, again after each reset
      set_at[c] = (c < 1000) ? 1 : ((c < ep_start[1] + 60) ? 2 : ((c < 2600) ? 1 : 2));
      load_at[c] = (c % 20) < 4;
    end
  endtask

  // register model of the active coefficients
  task automatic model_coef();
    for (int c = 0; c < CYCLES; c++) begin
      for (int i = 0; i < T; i++) begin
        if (!rst_at[c]) begin
          coef_reg[c][i] = 0;
        end else if (load_at[c] && cnt_at[c] == 0) begin
          coef_reg[c][i] = coef_set[set_at[c]][i];
        end else begin
          coef_reg[c][i] = coef_reg[c-1][i];
        end
      end
    end
  endtask

  task automatic model_epoch(int ep);
    int er = ep_release[ep];
    int stop = (ep + 1 < EPOCHS) ? ep_start[ep+1] : CYCLES;
    int len = stop - er;
    longint tm [CYCLES];
    longint zm [CYCLES];
    int events [MAX_SYM];
    int nsym = 0;
    int m0;
    longint y [MAX_SYM];
    longint dd [MAX_SYM];
    longint q [MAX_SYM];
    longint e [MAX_SYM];
    longint integ [MAX_SYM];
    longint delta [MAX_SYM];
    longint p [MAX_SYM + 8];
    int slipcount [MAX_SYM + 8];
    int rr [MAX_SYM];
    longint t0 [MAX_SYM];
    longint t1 [MAX_SYM];

    // trim and equalizer, indexed from the first sample after reset
    for (int m = 0; m < len; m++) begin
      tm[m] = sat(((longint'(x_at[er + m]) - ep_offset[ep]) * ep_gain[ep]) >>> 6, 8);
    end
    for (int m = 0; m < len; m++) begin
      longint acc = 0;
      if (m >= T - 1) begin
        for (int i = 0; i < T; i++) begin
          acc += longint'(coef_reg[er + m - i + 1][i]) * tm[m - i];
        end
      end
      zm[m] = sat(acc >>> 8, 8);
    end

    // symbol events
    for (int c = er + T + 9; c < stop; c++) begin
      if (sym_at[c]) begin
        events[nsym] = c;
        nsym++;
      end
    end
    m0 = events[0] - 9 - er;

    // symbols
    for (int k = 0; k < loop_lag; k++) begin
      p[k] = ep_init[ep];
      slipcount[k] = 0;
    end
    for (int k = 0; k < nsym; k++) begin
      longint pm1, p0, p1, p2, a3, a2, a1, s1, s2, s3;
      int ip, mu, b, count;
      longint dprev = (k > 0) ? dd[k-1] : 0;
      longint qprev = (k > 0) ? q[k-1] : 0;
      longint yprev = (k > 0) ? y[k-1] : 0;
      longint iprev = (k > 0) ? integ[k-1] : 0;
      ip = int'(p[k] >>> 12) & 3;
      mu = int'(p[k] >>> 6) & 63;
      b = events[k] - events[0] + ip;
      pm1 = zm[b - 1 + m0];
      p0 = zm[b + m0];
      p1 = zm[b + 1 + m0];
      p2 = zm[b + 2 + m0];
      a3 = -pm1 + 3 * p0 - 3 * p1 + p2;
      a2 = 2 * pm1 - 5 * p0 + 4 * p1 - p2;
      a1 = p1 - pm1;
      s1 = (a3 * mu) >>> 6;
      s2 = ((s1 + a2) * mu) >>> 6;
      s3 = ((s2 + a1) * mu) >>> 6;
      y[k] = sat(p0 + (s3 >>> 1), 8);
      // edges from the capture of z[b+2] to the phase load of symbol k
      if (k + loop_lag - 1 < nsym) begin
        int lag = events[k + loop_lag - 1] - (events[0] + b + 2 - 9);
        if (lag > loop_max) loop_max = lag;
        if (lag < loop_min) loop_min = lag;
      end
      rr[k] = ip + (mu >> 5);
      t0[k] = tm[events[k] - events[0] + m0];
      t1[k] = tm[events[k] - events[0] + 1 + m0];
      count = 0;
      for (int j = 1; j <= 7; j++) begin
        if (y[k] >= ep_h1[ep] * amp(int'(dprev)) + ep_h0[ep] * (2 * j - 8)) count++;
      end
      dd[k] = count;
      q[k] = ep_h0[ep] * amp(count) + ep_h1[ep] * amp(int'(dprev));
      e[k] = y[k] * qprev - yprev * q[k];
      integ[k] = sat(iprev + ((e[k] + ((longint'(1) << ep_ki[ep]) >>> 1)) >>> ep_ki[ep]), 24);
      delta[k] = ep_loop[ep] ? ((e[k] + ((longint'(1) << ep_kp[ep]) >>> 1)) >>> ep_kp[ep]) + ((integ[k] + 128) >>> 8) : 0;
      begin
        longint s = p[k + loop_lag - 1] + delta[k];
        bit slip = s >= 16384 || s < 0;
        p[k + loop_lag] = (slip ? (s >= 0 ? s - 8192 : s + 8192) : s) & 16'h3fff;
        slipcount[k + loop_lag] = slipcount[k + loop_lag - 1] + (slip ? 1 : 0);
      end
    end

    // expectations after each edge
    for (int c = ep_start[ep]; c < stop; c++) begin
      int i = -1;
      int ib = -1;
      exp_fe_valid[c] = 0;
      exp_sym_valid[c] = 0;
      exp_e_valid[c] = 0;
      exp_phase[c] = ep_init[ep];
      exp_slips[c] = 0;
      exp_integ[c] = 0;
      exp_d[c] = 0;
      if (c < er) continue;
      if (c >= er + T + 2) begin
        exp_fe_valid[c] = 1;
        exp_t[c] = int'(tm[c - er - 3]);
        exp_z[c] = int'(zm[c - er - 3]);
      end
      for (int k = 0; k < nsym; k++) begin
        if (events[k] <= c) i = k;
        if (events[k] + 1 <= c) ib = k;
      end
      if (i >= 0) begin
        exp_phase[c] = int'(p[i + 1]);
        exp_slips[c] = slipcount[i + 1];
      end
      if (i >= 2) begin
        exp_sym_valid[c] = 1;
        exp_y[c] = int'(y[i - 2]) ^ ((wrong_y && i == 300) ? 1 : 0);
        exp_t0[c] = int'(t0[i - 2]);
        exp_t1[c] = int'(t1[i - 2]);
        exp_r[c] = rr[i - 2];
        exp_d[c] = int'(dd[i - 2]);
      end
      if (i >= 3) begin
        exp_e_valid[c] = 1;
        exp_e[c] = int'(e[i - 3]);
      end
      if (ib >= 3) begin
        exp_integ[c] = int'(integ[ib - 3] >>> 8);
      end
    end
    // decisions against the sent symbols over the last 200 symbols
    best_match[ep] = 0;
    for (int lag = -40; lag <= 40; lag++) begin
      int match = 0;
      for (int k = nsym - 200; k < nsym; k++) begin
        int j = (events[k] - 10) / 2 + lag;
        if (j >= 0 && j < CYCLES/2 && dd[k] == sent[j]) match++;
      end
      if (match > best_match[ep]) best_match[ep] = match;
    end
    $display("epoch %0d: release at edge %0d, symbol 0 at edge %0d, %0d symbols, %0d slips",
             ep, er, events[0], nsym, slipcount[nsym + loop_lag - 1]);
    $display("epoch %0d: phase %0d to %0d, integrator %0d, %0d of the last 200 decisions right",
             ep, ep_init[ep], p[nsym + loop_lag - 1], integ[nsym - 1], best_match[ep]);
  endtask

  task automatic drive(int c);
    int ep = epoch_at[c];
    rst_n = rst_at[c];
    cnt = 2'(cnt_at[c]);
    sym_en = sym_at[c];
    adc_data = 8'(x_at[c]);

    coef_load = load_at[c];
    for (int i = 0; i < T; i++) begin
      coef_in[10*i +: 10] = 10'(coef_set[set_at[c]][i]);
    end
    cfg_offset = x_offset ? 8'bx : 8'(ep_offset[ep]);
    cfg_gain = 8'(ep_gain[ep]);
    cfg_h0 = 8'(ep_h0[ep]);
    cfg_h1 = 8'(ep_h1[ep]);
    cfg_kp = 4'(ep_kp[ep]);
    cfg_ki = 4'(ep_ki[ep]);
    cfg_loop_en = ep_loop[ep] != 0;
    cfg_phase_init = 14'(ep_init[ep]);
  endtask

  task automatic expect_eq(int c, string what, int got, int want);
    checks++;
    if (got != want) begin
      errors++;
      if (errors <= 20) begin
        $display("edge %0d: %s is %0d, expected %0d", c, what, got, want);
      end
    end
  endtask

  task automatic check(int c);
    checks++;
    if ($isunknown({fe_valid, sym_valid, st_phase, st_slips, st_integ}) ||
        (fe_valid && $isunknown({fe_t, fe_z})) ||
        (sym_valid && $isunknown({sym_y, sym_t0, sym_t1, sym_r}))) begin
      errors++;
      if (errors <= 20) begin
        $display("edge %0d: unknown value on an output", c);
      end
    end
    expect_eq(c, "out_valid", int'(fe_valid), int'(exp_fe_valid[c]));
    if (exp_fe_valid[c]) begin
      expect_eq(c, "t_out", int'($signed(fe_t)), exp_t[c]);
      expect_eq(c, "z_out", int'($signed(fe_z)), exp_z[c]);
    end
    expect_eq(c, "sym_valid", int'(sym_valid), int'(exp_sym_valid[c]));
    if (exp_sym_valid[c]) begin
      expect_eq(c, "sym_y", int'($signed(sym_y)), exp_y[c]);
      expect_eq(c, "sym_t0", int'($signed(sym_t0)), exp_t0[c]);
      expect_eq(c, "sym_t1", int'($signed(sym_t1)), exp_t1[c]);
      expect_eq(c, "sym_r", int'(sym_r), exp_r[c]);
      if (sym_at[c]) symbols_checked++;
    end
    expect_eq(c, "d", int'(u_tr.u_slicer.d), exp_d[c]);
    if (exp_e_valid[c]) begin
      expect_eq(c, "e", int'(u_tr.u_detect.e), exp_e[c]);
    end
    expect_eq(c, "st_phase", int'(st_phase), exp_phase[c]);
    expect_eq(c, "st_slips", int'(st_slips), exp_slips[c]);
    expect_eq(c, "st_integ", int'($signed(st_integ)), exp_integ[c]);
  endtask

  // TRIM and TARGET written while samples and symbols run
  localparam int WRITE_EDGES = 1600;

  logic       write_rst_n;
  logic [7:0] write_adc;
  logic [7:0] write_offset;
  logic [7:0] write_gain;
  logic [7:0] write_t;
  logic       write_phase_a;
  logic       write_phase_b;
  logic [7:0] write_y;
  logic [7:0] write_h0;
  logic [7:0] write_h1;
  logic signed [7:0]  write_y_cur;
  logic signed [12:0] write_q_cur;
  logic               write_q_valid;

  trim u_trim_write (
    .clk        (clk),
    .adc_data   (write_adc),
    .cfg_offset (write_offset),
    .cfg_gain   (write_gain),
    .t_out      (write_t)
  );

  dfe_slicer u_slicer_write (
    .clk       (clk),
    .rst_n     (write_rst_n),
    .phase_a   (write_phase_a),
    .phase_b   (write_phase_b),
    .y         (write_y),
    .in_valid  (1'b1),
    .cfg_h0    (write_h0),
    .cfg_h1    (write_h1),
    .y_cur     (write_y_cur),
    .y_prev    (),
    .q_cur     (write_q_cur),
    .q_prev    (),
    .out_valid (write_q_valid)
  );

  // values driven before each edge
  int w_x      [WRITE_EDGES];
  int w_offset [WRITE_EDGES];
  int w_gain   [WRITE_EDGES];
  int w_y      [WRITE_EDGES];
  int w_h0     [WRITE_EDGES];
  int w_h1     [WRITE_EDGES];
  int trim_changes = 0;
  int target_changes = 0;
  int trim_mixed = 0;
  int target_mixed = 0;

  function automatic int trim_of(int x, int offset, int gain);
    return int'(sat(((longint'(x) - offset) * gain) >>> 6, 8));
  endfunction

  function automatic int decide(int y, int dprev, int h0, int h1);
    int count = 0;
    for (int j = 1; j <= 7; j++) begin
      if (y >= h1 * amp(dprev) + h0 * (2 * j - 8)) count++;
    end
    return count;
  endfunction

  // own generator, so the main run's signal does not depend on start order
  int write_lcg = 32'h0bad_5eed;

  function automatic int write_rand();
    write_lcg = write_lcg * 1103515245 + 12345;
    return (write_lcg >>> 8) & 32'h00ff_ffff;
  endfunction

  task automatic make_writes();
    int trims [4][2] = '{'{-20, 32}, '{-20, 96}, '{5, 96}, '{-20, 32}};
    int targets [4][2] = '{'{8, 4}, '{7, 5}, '{8, 2}, '{2, 8}};
    int trim_pick = 0;
    int target_pick = 0;
    int trim_hold = 5;
    int target_hold = 4;
    for (int n = 0; n < WRITE_EDGES; n++) begin
      w_x[n] = write_rand() % 41 - 30;
      w_y[n] = (n % 2 == 1) ? w_y[n-1] : write_rand() % 181 - 90;
      if (--trim_hold == 0) begin
        trim_pick = (trim_pick + 1 + write_rand() % 3) % 4;
        trim_hold = 3 + write_rand() % 6;
      end
      if (--target_hold == 0) begin
        target_pick = (target_pick + 1 + write_rand() % 3) % 4;
        target_hold = 3 + write_rand() % 6;
      end
      w_offset[n] = trims[trim_pick][0];
      w_gain[n] = trims[trim_pick][1];
      w_h0[n] = targets[target_pick][0];
      w_h1[n] = targets[target_pick][1];
      if (n > 0 && (w_offset[n] != w_offset[n-1] || w_gain[n] != w_gain[n-1])) trim_changes++;
      if (n > 0 && (w_h0[n] != w_h0[n-1] || w_h1[n] != w_h1[n-1])) target_changes++;
    end
  endtask

  // every sample is trimmed with one TRIM, the one before or after a write
  task automatic check_trim_write(int n);
    int got = int'($signed(write_t));
    bit legal = 1'b0;
    if (n < 2) return;
    for (int m = n - 1; m <= n; m++) begin
      if (got == trim_of(w_x[n-1], w_offset[m], w_gain[m])) legal = 1'b1;
    end
    checks++;
    if (!legal) begin
      errors++;
      trim_mixed++;
      if (errors <= 20) begin
        $display("write edge %0d: t %0d for x %0d is neither TRIM's result", n, got, w_x[n-1]);
      end
    end
  endtask

  // the thresholds and q of a symbol all come from one TARGET
  task automatic check_target_write(int n, int y, int dprev, int d);
    int q = int'(write_q_cur);
    bit legal = 1'b0;
    for (int m = n - 1; m <= n + 1; m++) begin
      if (d == decide(y, dprev, w_h0[m], w_h1[m]) &&
          q == w_h0[m] * amp(d) + w_h1[m] * amp(dprev)) legal = 1'b1;
    end
    checks++;
    if (!legal || int'(write_y_cur) != y || !write_q_valid) begin
      errors++;
      target_mixed++;
      if (errors <= 20) begin
        $display("write edge %0d: y %0d after %0d gave d %0d and q %0d, not from one TARGET", n, y, dprev, d, q);
      end
    end
  endtask

  initial begin
    int dprev;
    int d;
    make_writes();
    write_rst_n = 1'b0;
    write_phase_a = 1'b0;
    write_phase_b = 1'b0;
    for (int n = 0; n < WRITE_EDGES; n++) begin
      write_rst_n = n >= 4;
      write_adc = 8'(w_x[n]);
      write_offset = 8'(w_offset[n]);
      write_gain = 8'(w_gain[n]);
      write_phase_a = n % 2 == 0;
      write_phase_b = n % 2 == 1;
      write_y = 8'(w_y[n]);
      write_h0 = 8'(w_h0[n]);
      write_h1 = 8'(w_h1[n]);
      if (n % 2 == 0) dprev = int'(u_slicer_write.d);
      @(posedge clk);
      @(negedge clk);
      check_trim_write(n);
      if (n % 2 == 0) d = int'(u_slicer_write.d);
      if (n % 2 == 1 && n > 8 && n + 1 < WRITE_EDGES) check_target_write(n - 1, w_y[n-1], dprev, d);
    end
    $display("writes: %0d TRIM and %0d TARGET changes, %0d samples and %0d symbols mixed",
             trim_changes, target_changes, trim_mixed, target_mixed);
  end

  initial begin
    if ($test$plusargs("wrong_lag")) loop_lag = 4;
    if ($test$plusargs("wrong_y")) wrong_y = 1'b1;
    if ($test$plusargs("x_offset")) x_offset = 1'b1;
    void'($value$plusargs("loop_limit=%d", loop_limit));
    make_signal();
    make_schedule();
    model_coef();
    for (int ep = 0; ep < EPOCHS; ep++) begin
      model_epoch(ep);
    end
    for (int c = 0; c < CYCLES; c++) begin
      drive(c);
      @(posedge clk);
      @(negedge clk);
      check(c);
      if (int'(st_phase) > max_phase) max_phase = int'(st_phase);
      if (int'(st_phase) < min_phase) min_phase = int'(st_phase);
    end
    $display("%0d checks, %0d symbols handed off, %0d errors, phase range %0d to %0d",
             checks, symbols_checked, errors, min_phase, max_phase);
    $display("timing loop %0d to %0d edges from the ADC register to the phase load", loop_min, loop_max);
    if (loop_max > loop_limit) begin
      errors++;
      $display("timing loop over %0d edges", loop_limit);
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
      $error("front end and timing recovery mismatch");
    end
    $finish;
  end

endmodule
