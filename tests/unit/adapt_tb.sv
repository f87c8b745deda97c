module adapt_tb;

  parameter int EQ_TAPS = 16;

  localparam int TRACK_LAG = 37;
  localparam int FILL_EDGES = 128;
  localparam int START_EDGE = 198;
  localparam int CW = 10 * EQ_TAPS;
  localparam int MAIN_TAP = EQ_TAPS / 2;
  localparam int WINDOW_SYMBOLS = (EQ_TAPS + 6) / 2;

  logic          clk;
  logic          rst_n;
  logic [7:0]    cfg_h0;
  logic [7:0]    cfg_h1;
  logic          cfg_track_en;
  logic [3:0]    cfg_mu;
  logic [3:0]    cfg_leak;
  logic          cfg_lms_en;
  logic          cfg_leak_en;
  logic [CW-1:0] cfg_coef_init;
  logic [5:0]    pair_u;
  logic [15:0]   pair_y;
  logic [31:0]   pair_t;
  logic [5:0]    pair_r;
  logic [1:0]    pair_valid;
  logic [639:0]  levels;
  logic [CW-1:0] coef_out;
  logic          coef_load;

  level_tracker u_levels (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cfg_h0       (cfg_h0),
    .cfg_h1       (cfg_h1),
    .cfg_track_en (cfg_track_en),
    .pair_u       (pair_u),
    .pair_y       (pair_y),
    .pair_valid   (pair_valid),
    .levels       (levels)
  );

  coef_engine #(.EQ_TAPS(EQ_TAPS)) u_coef (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_mu        (cfg_mu),
    .cfg_leak      (cfg_leak),
    .cfg_lms_en    (cfg_lms_en),
    .cfg_leak_en   (cfg_leak_en),
    .cfg_coef_init (cfg_coef_init),
    .pair_u        (pair_u),
    .pair_y        (pair_y),
    .pair_t        (pair_t),
    .pair_r        (pair_r),
    .pair_valid    (pair_valid),
    .levels        (levels),
    .coef_out      (coef_out),
    .coef_load     (coef_load)
  );

  initial begin
    clk = 1'b0;
    forever #2 clk = !clk;
  end

  // random numbers, identical in every simulator
  int unsigned rng_state;

  function automatic int rnd(input int range);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return int'(rng_state % 32'(range));
  endfunction

  function automatic int sat(input int value, input int bits);
    int top;
    top = (1 <<< (bits - 1)) - 1;
    if (value > top) begin
      return top;
    end
    if (value < -top - 1) begin
      return -top - 1;
    end
    return value;
  endfunction

  function automatic int nominal_of(input int level, input int h0, input int h1);
    return sat(h0 * (2 * (level % 8) - 7) + h1 * (2 * (level / 8) - 7), 8);
  endfunction

  function automatic int init_of(input int tap);
    return int'(signed'(cfg_coef_init[10*tap +: 10]));
  endfunction

  function automatic int level_out(input int level);
    return int'(signed'(levels[10*level +: 10]));
  endfunction

  // reference state
  int edge_n;
  int history [64][32];
  int slot [64];
  int visible [64];
  int snapshot [8][64];
  int pend_valid [64][2];
  int pend_level [64][2];
  int pend_delta [64][2];
  int prev_sym;
  int prev_ok;
  int rec_edge [64];
  int rec_valid0 [64];
  int rec_valid1 [64];
  int rec_u0 [64];
  int rec_u1 [64];
  int rec_y0 [64];
  int rec_r0 [64];
  int samples [256];
  int acc [EQ_TAPS];
  int expect_coef [EQ_TAPS];
  int expect_load;
  int updates;
  int mu_prev;
  int saturated_high;
  int saturated_low;

  // checking state
  int errors;
  int level_checks;
  int coef_checks;
  int fill_checks;
  int first_checks;
  int queue_peak;

  function automatic int window_ok(input int arrival);
    int pair;
    for (int p = 1; p <= WINDOW_SYMBOLS; p++) begin
      pair = arrival + 1 - p / 2;
      if (pair < 1 || rec_edge[pair % 64] != pair) begin
        return 0;
      end
      if (p % 2 == 1 && rec_valid0[pair % 64] == 0) begin
        return 0;
      end
      if (p % 2 == 0 && rec_valid1[pair % 64] == 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic lms_update(input int arrival);
    int k;
    int level;
    int level_value;
    int err4;
    int step;
    int x;
    int pull;
    int raw;
    k = arrival % 64;
    level = 8 * rec_u1[(arrival - 1) % 64] + rec_u0[k];
    level_value = snapshot[(arrival + 1) % 8][level] >>> 3;
    err4 = 4 * rec_y0[k] - level_value;
    step = (err4 * 256) >>> mu_prev;
    for (int i = 0; i < EQ_TAPS; i++) begin
      if (i != MAIN_TAP && i != MAIN_TAP + 2) begin
        x = samples[(4 * arrival + rec_r0[k] - i) % 256];
        pull = cfg_leak_en ? (acc[i] - init_of(i) * 4096) >>> cfg_leak : 0;
        if (x >= 0) begin
          raw = acc[i] - step - pull;
        end else begin
          raw = acc[i] + step - pull;
        end
        acc[i] = sat(raw, 22);
        if (raw > acc[i]) begin
          saturated_high++;
        end else if (raw < acc[i]) begin
          saturated_low++;
        end
      end
    end
    updates++;
  endtask

  task automatic track_symbol(input int level, input int y, input int position, input int due);
    int delta;
    delta = y - history[level][slot[level]];
    history[level][slot[level]] = y;
    slot[level] = (slot[level] + 1) % 32;
    pend_valid[due % 64][position] = 1;
    pend_level[due % 64][position] = level;
    pend_delta[due % 64][position] = delta;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      edge_n = 0;
      prev_ok = 0;
      expect_load = 0;
      for (int l = 0; l < 64; l++) begin
        visible[l] = 0;
        slot[l] = 0;
      end
      for (int s = 0; s < 64; s++) begin
        pend_valid[s][0] = 0;
        pend_valid[s][1] = 0;
        rec_edge[s] = -1;
      end
      for (int i = 0; i < EQ_TAPS; i++) begin
        acc[i] = init_of(i) * 4096;
      end
    end else begin
      edge_n++;

      // output register takes the accumulators on even edges
      expect_load = (edge_n % 2 == 0) ? 1 : 0;
      if (expect_load != 0) begin
        for (int i = 0; i < EQ_TAPS; i++) begin
          if (i == MAIN_TAP || i == MAIN_TAP + 2) begin
            expect_coef[i] = init_of(i);
          end else begin
            expect_coef[i] = acc[i] >>> 12;
          end
        end
      end

      // record the pair
      rec_edge[edge_n % 64] = edge_n;
      rec_valid0[edge_n % 64] = int'(pair_valid[0]);
      rec_valid1[edge_n % 64] = int'(pair_valid[1]);
      rec_u0[edge_n % 64] = int'(pair_u[2:0]);
      rec_u1[edge_n % 64] = int'(pair_u[5:3]);
      rec_y0[edge_n % 64] = int'(signed'(pair_y[7:0]));
      rec_r0[edge_n % 64] = int'(pair_r[2:0]);
      samples[(4 * edge_n) % 256] = int'(signed'(pair_t[7:0]));
      samples[(4 * edge_n + 1) % 256] = int'(signed'(pair_t[15:8]));
      samples[(4 * edge_n + 2) % 256] = int'(signed'(pair_t[23:16]));
      samples[(4 * edge_n + 3) % 256] = int'(signed'(pair_t[31:24]));

      // fill, then tracking
      if (edge_n <= FILL_EDGES) begin
        int l;
        int nominal;
        l = (edge_n - 1) / 2;
        nominal = nominal_of(l, int'(cfg_h0), int'(cfg_h1));
        for (int s = 0; s < 32; s++) begin
          history[l][s] = nominal;
        end
        slot[l] = 0;
        visible[l] = 32 * nominal;
      end else if (edge_n >= START_EDGE && cfg_track_en) begin
        if (pair_valid[0] && prev_ok != 0) begin
          track_symbol(8 * prev_sym + int'(pair_u[2:0]), int'(signed'(pair_y[7:0])), 0, edge_n + TRACK_LAG);
        end
        if (pair_valid[0] && pair_valid[1]) begin
          track_symbol(8 * int'(pair_u[2:0]) + int'(pair_u[5:3]), int'(signed'(pair_y[15:8])), 1, edge_n + TRACK_LAG);
        end
      end
      prev_sym = int'(pair_u[5:3]);
      prev_ok = int'(pair_valid[1]);

      for (int p = 0; p < 2; p++) begin
        if (pend_valid[edge_n % 64][p] != 0) begin
          visible[pend_level[edge_n % 64][p]] += pend_delta[edge_n % 64][p];
          pend_valid[edge_n % 64][p] = 0;
        end
      end
      for (int l = 0; l < 64; l++) begin
        snapshot[edge_n % 8][l] = visible[l];
      end

      // accumulators change on odd edges, three edges after an even arrival
      if (!cfg_lms_en) begin
        for (int i = 0; i < EQ_TAPS; i++) begin
          acc[i] = init_of(i) * 4096;
        end
      end else if (edge_n % 2 == 1 && edge_n - 3 >= START_EDGE && window_ok(edge_n - 3) != 0) begin
        lms_update(edge_n - 3);
      end
    end
    mu_prev = int'(cfg_mu);
  end

  // compare after every edge
  always @(negedge clk) begin
    if (rst_n && edge_n > 0) begin
      for (int l = 0; l < 64; l++) begin
        if (level_out(l) != (visible[l] >>> 3)) begin
          errors++;
          if (errors < 20) begin
            $display("edge %0d: level %0d is %0d, expected %0d", edge_n, l, level_out(l), visible[l] >>> 3);
          end
        end
      end
      level_checks++;

      if (coef_load !== 1'(expect_load)) begin
        errors++;
        if (errors < 20) begin
          $display("edge %0d: coef_load is %b", edge_n, coef_load);
        end
      end
      if (expect_load != 0) begin
        for (int i = 0; i < EQ_TAPS; i++) begin
          if (int'(signed'(coef_out[10*i +: 10])) != expect_coef[i]) begin
            errors++;
            if (errors < 20) begin
              $display("edge %0d: tap %0d is %0d, expected %0d", edge_n, i, int'(signed'(coef_out[10*i +: 10])), expect_coef[i]);
            end
          end
        end
        coef_checks++;
      end

      if (int'(u_levels.g_port[0].u_queue.count) > queue_peak) begin
        queue_peak = int'(u_levels.g_port[0].u_queue.count);
      end
      if (int'(u_levels.g_port[1].u_queue.count) > queue_peak) begin
        queue_peak = int'(u_levels.g_port[1].u_queue.count);
      end

      if (edge_n == FILL_EDGES + 1) begin
        check_fill();
      end
    end
  end

  task automatic check_fill;
    logic [63:0] word;
    logic [7:0]  nominal;
    for (int w = 0; w < 128; w++) begin
      nominal = 8'(nominal_of(w / 2, int'(cfg_h0), int'(cfg_h1)));
      word = {8{nominal}};
      if (u_levels.u_hist_ram0.u_macro.mem[w] !== word || u_levels.u_hist_ram1.u_macro.mem[w] !== word) begin
        errors++;
        if (errors < 20) begin
          $display("fill: word %0d is %h / %h, expected %h", w,
                   u_levels.u_hist_ram0.u_macro.mem[w], u_levels.u_hist_ram1.u_macro.mem[w], word);
        end
      end
    end
    for (int l = 0; l < 64; l++) begin
      if (level_out(l) != 4 * nominal_of(l, int'(cfg_h0), int'(cfg_h1))) begin
        errors++;
      end
    end
    fill_checks++;
  endtask

  // stimulus
  int y_offset [64];
  int noise;
  int valid_rate;
  int sym_prev;
  int t_sign;
  int y_force;

  task automatic send_pair(input int older, input int newer, input int valid_bits);
    int y0;
    int y1;
    @(negedge clk);
    y0 = nominal_of(8 * sym_prev + older, int'(cfg_h0), int'(cfg_h1)) + y_offset[8 * sym_prev + older];
    if (noise > 0) begin
      y0 = y0 + rnd(2 * noise + 1) - noise;
    end
    y1 = nominal_of(8 * older + newer, int'(cfg_h0), int'(cfg_h1)) + y_offset[8 * older + newer];
    if (noise > 0) begin
      y1 = y1 + rnd(2 * noise + 1) - noise;
    end
    y0 = sat(y0, 8);
    y1 = sat(y1, 8);
    pair_valid = 2'(valid_bits);
    pair_u = {3'(newer), 3'(older)};
    pair_y = {8'(y1), 8'(y0)};
    for (int j = 0; j < 4; j++) begin
      pair_t[8*j +: 8] = 8'(rnd(256));
    end
    if (y_force != 0) begin
      pair_y = {8'(y_force), 8'(y_force)};
    end
    if (t_sign > 0) begin
      pair_t = pair_t & 32'h7f7f7f7f;
    end else if (t_sign < 0) begin
      pair_t = pair_t | 32'h80808080;
    end
    pair_r[2:0] = 3'(rnd(5));
    pair_r[5:3] = 3'(rnd(5));
    // invalid symbols carry unknown data
    if (valid_bits % 2 == 0) begin
      pair_u[2:0] = 'x;
      pair_y[7:0] = 'x;
      pair_t[15:0] = 'x;
      pair_r[2:0] = 'x;
    end
    if (valid_bits / 2 == 0) begin
      pair_u[5:3] = 'x;
      pair_y[15:8] = 'x;
      pair_t[31:16] = 'x;
      pair_r[5:3] = 'x;
    end
    sym_prev = newer;
  endtask

  task automatic random_pairs(input int count);
    int bits;
    int older;
    int newer;
    for (int n = 0; n < count; n++) begin
      bits = 3;
      if (rnd(100) >= valid_rate) begin
        bits = rnd(3);
      end
      older = rnd(8);
      newer = rnd(8);
      send_pair(older, newer, bits);
    end
  endtask

  // random pairs until the next one arrives on the given edge
  task automatic random_until(input int arrival);
    while (edge_n + 2 < arrival) begin
      random_pairs(1);
    end
  endtask

  // the pair of START_EDGE - 1 must leave its level at the fill, the pair of START_EDGE must move its own
  task automatic first_pair_check;
    int saved_noise;
    saved_noise = noise;
    random_until(START_EDGE - 2);
    noise = 0;
    send_pair(rnd(8), 6, 3);
    y_offset[8 * 6 + 6] = 24;
    send_pair(6, 6, 3);
    y_offset[8 * 6 + 6] = 0;
    y_offset[8 * 5 + 5] = 24;
    send_pair(5, 5, 3);
    y_offset[8 * 5 + 5] = 0;
    noise = saved_noise;
    random_until(START_EDGE + TRACK_LAG + 1);
    @(negedge clk);
    expect_level(8 * 6 + 6, 4 * nominal_of(8 * 6 + 6, int'(cfg_h0), int'(cfg_h1)), "pair before the first");
    expect_level(8 * 5 + 5, (32 * nominal_of(8 * 5 + 5, int'(cfg_h0), int'(cfg_h1)) + 24) >>> 3, "first pair");
    first_checks++;
  endtask

  task automatic repeat_pairs(input int older, input int newer, input int count);
    for (int n = 0; n < count; n++) begin
      send_pair(older, newer, 3);
    end
  endtask

  task automatic pulse_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic expect_level(input int level, input int value, input string name);
    if (level_out(level) != value) begin
      errors++;
      $display("%s: level %0d is %0d, expected %0d", name, level, level_out(level), value);
    end
  endtask

  // de Bruijn order: every branch once in 64 symbols
  int debruijn [64];

  // concatenated Lyndon words 0, 01, .., 07, 1, 12, .., 7
  task automatic make_debruijn;
    int n;
    n = 0;
    for (int first = 0; first < 8; first++) begin
      debruijn[n] = first;
      n++;
      for (int second = first + 1; second < 8; second++) begin
        debruijn[n] = first;
        debruijn[n + 1] = second;
        n += 2;
      end
    end
  endtask

  initial begin
    int start;

    errors = 0;
    level_checks = 0;
    coef_checks = 0;
    fill_checks = 0;
    first_checks = 0;
    queue_peak = 0;
    updates = 0;
    saturated_high = 0;
    saturated_low = 0;
    edge_n = 0;
    sym_prev = 0;
    t_sign = 0;
    y_force = 0;
    noise = 0;
    valid_rate = 100;
    rng_state = 32'd1;
    if ($value$plusargs("seed=%d", start)) begin
      rng_state = 32'(start) * 32'd2 + 32'd1;
    end
    for (int l = 0; l < 64; l++) begin
      y_offset[l] = 0;
    end

    rst_n = 1'b0;
    cfg_h0 = 8'd8;
    cfg_h1 = 8'd4;
    cfg_track_en = 1'b1;
    cfg_mu = 4'd6;
    cfg_leak = 4'd10;
    cfg_lms_en = 1'b0;
    cfg_leak_en = 1'b0;
    for (int i = 0; i < EQ_TAPS; i++) begin
      cfg_coef_init[10*i +: 10] = (i == MAIN_TAP) ? 10'd256 : 10'(rnd(41) - 20);
    end
    pair_valid = 2'b00;
    pair_u = '0;
    pair_y = '0;
    pair_t = '0;
    pair_r = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // de Bruijn order right after the fill fills one queue to its bound
    make_debruijn();
    for (int n = 0; n < 8 * FILL_EDGES; n++) begin
      send_pair(debruijn[(2 * n) % 64], debruijn[(2 * n + 1) % 64], 3);
    end
    if (queue_peak != 32) begin
      errors++;
      $display("queue peak %0d, expected 32", queue_peak);
    end

    // random symbols with noise and LMS
    cfg_lms_en = 1'b1;
    noise = 6;
    valid_rate = 97;
    random_pairs(1500);

    // period two with an offset on one branch
    noise = 0;
    valid_rate = 100;
    y_offset[8 * 5 + 3] = 20;
    repeat_pairs(3, 5, 150);
    repeat (TRACK_LAG + 1) send_pair(3, 5, 3);
    expect_level(8 * 5 + 3, 4 * (nominal_of(8 * 5 + 3, 8, 4) + 20), "period 2");
    expect_level(8 * 3 + 5, 4 * nominal_of(8 * 3 + 5, 8, 4), "period 2");
    repeat_pairs(5, 3, 150 + TRACK_LAG);
    expect_level(8 * 5 + 3, 4 * (nominal_of(8 * 5 + 3, 8, 4) + 20), "period 2 swapped");
    expect_level(8 * 3 + 5, 4 * nominal_of(8 * 3 + 5, 8, 4), "period 2 swapped");
    y_offset[8 * 5 + 3] = 0;

    // pattern that defeats plain RAM steering
    for (int l = 0; l < 64; l++) begin
      y_offset[l] = (l % 7) - 3;
    end
    for (int n = 0; n < 300; n++) begin
      send_pair(0, 1, 3);
      send_pair(2, 3, 3);
      send_pair(0, 4, 3);
      send_pair(5, 3, 3);
    end
    repeat (TRACK_LAG + 1) send_pair(0, 1, 3);
    expect_level(8 * 3 + 0, 4 * (nominal_of(24, 8, 4) + y_offset[24]), "steering");
    expect_level(8 * 0 + 1, 4 * (nominal_of(1, 8, 4) + y_offset[1]), "steering");
    expect_level(8 * 1 + 2, 4 * (nominal_of(10, 8, 4) + y_offset[10]), "steering");
    expect_level(8 * 2 + 3, 4 * (nominal_of(19, 8, 4) + y_offset[19]), "steering");
    expect_level(8 * 0 + 4, 4 * (nominal_of(4, 8, 4) + y_offset[4]), "steering");
    expect_level(8 * 4 + 5, 4 * (nominal_of(37, 8, 4) + y_offset[37]), "steering");
    expect_level(8 * 5 + 3, 4 * (nominal_of(43, 8, 4) + y_offset[43]), "steering");

    // both symbols of a pair on one level
    y_offset[8 * 3 + 3] = 9;
    repeat_pairs(3, 3, 100);
    y_offset[8 * 6 + 6] = -5;
    repeat_pairs(6, 6, 100 + TRACK_LAG);
    expect_level(8 * 6 + 6, 4 * (nominal_of(54, 8, 4) - 5), "same level");
    for (int l = 0; l < 64; l++) begin
      y_offset[l] = 0;
    end

    // tracking off, with leakage on
    noise = 10;
    valid_rate = 90;
    cfg_leak_en = 1'b1;
    cfg_track_en = 1'b0;
    random_pairs(100);
    cfg_track_en = 1'b1;
    random_pairs(400);

    // reset in mid-traffic with a new target, a pair in the first cycle after it
    cfg_h0 = 8'd12;
    cfg_h1 = 8'd5;
    pulse_reset(2);
    random_pairs(FILL_EDGES + 600);

    // LMS off and on, other step sizes
    cfg_lms_en = 1'b0;
    random_pairs(40);
    cfg_lms_en = 1'b1;
    cfg_mu = 4'd2;
    cfg_leak = 4'd3;
    random_pairs(300);
    cfg_mu = 4'd0;
    cfg_leak_en = 1'b0;
    random_pairs(300);
    cfg_mu = 4'd9;
    valid_rate = 100;
    random_pairs(300);

    // drive the accumulators into both limits with the levels held
    cfg_track_en = 1'b0;
    cfg_mu = 4'd0;
    cfg_leak_en = 1'b0;
    y_force = 127;
    t_sign = 1;
    random_pairs(150);
    t_sign = -1;
    random_pairs(300);
    t_sign = 0;
    y_force = 0;
    cfg_track_en = 1'b1;
    cfg_mu = 4'd5;
    random_pairs(100);

    // reset alone, the first tracked pair, then a short run
    pulse_reset(1);
    first_pair_check();
    random_pairs(100);
    repeat (TRACK_LAG + 4) @(negedge clk);

    $display("levels checked on %0d edges, coefficients on %0d loads, %0d LMS updates, %0d fills, %0d first pairs, queue peak %0d",
             level_checks, coef_checks, updates, fill_checks, first_checks, queue_peak);
    $display("tap updates at the upper limit %0d, at the lower limit %0d", saturated_high, saturated_low);
    if (errors == 0 && fill_checks == 3 && first_checks == 1 && updates > 500 && saturated_high > 0 && saturated_low > 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1, "adapt unit bench failed");
    end
  end

endmodule
