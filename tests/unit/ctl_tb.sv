`timescale 1ns / 1ps

module ctl_tb;

  localparam int EQ_TAPS = 16;
  localparam int CW = 10 * EQ_TAPS;

  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ  = 2'd2;
  localparam logic [1:0] DONE      = 2'd1;
  localparam logic [1:0] REFUSED   = 2'd2;
  localparam logic [1:0] ERROR     = 2'd3;

  // ports
  logic        clk_1x;
  logic        clk_ring;
  logic        clk_scan;
  logic        scan_mode;
  logic        scan_en;
  logic        rst_n;
  logic        div_sync;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic        fmt_ready;

  // clocks and resets
  logic       clk_1x_root;
  logic       clk_h;
  logic       clk_q;
  logic       clk_ring_root;
  logic [1:0] cnt;
  logic       q_next;
  logic       sym_en;
  logic       phase_set;
  logic       rst_gen_n;
  logic       rst_1x_n;
  logic       rst_h_n;
  logic       rst_q_n;
  logic       rst_ring_n;
  logic       cfg_rst_1x_n;
  logic       cfg_rst_q_n;
  logic       soft_rst_1x;
  logic       soft_rst_h;
  logic       soft_rst_q;
  logic [2:0] ring_busy;

  // configuration copies
  logic [7:0]    cfg1_offset;
  logic [7:0]    cfg1_gain;
  logic [7:0]    cfg1_h0;
  logic [7:0]    cfg1_h1;
  logic [3:0]    cfg1_kp;
  logic [3:0]    cfg1_ki;
  logic          cfg1_loop_en;
  logic [13:0]   cfg1_phase_init;
  logic [7:0]    cfgq_h0;
  logic [7:0]    cfgq_h1;
  logic [3:0]    cfgq_mu;
  logic [3:0]    cfgq_leak;
  logic          cfgq_lms_en;
  logic          cfgq_leak_en;
  logic          cfgq_track_en;
  logic [CW-1:0] cfgq_coef_init;

  // status and data
  logic [15:0]   st_slips;
  logic [13:0]   st_phase;
  logic [15:0]   st_integ;
  logic [CW-1:0] st_coef;
  logic [639:0]  st_levels;
  logic [15:0]   st_fifo_drops;
  logic [9:0]    st_fifo_high;
  logic [9:0]    st_fifo_level;
  logic [5:0]    pair_u;
  logic [9:0]    pair_rel;
  logic [1:0]    pair_valid;
  logic [15:0]   fmt_data;
  logic          fmt_valid;

  // second node of the ring
  logic [7:0] mid_data;
  logic       mid_valid;
  logic [7:0] out_data;
  logic       out_valid;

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
    .fill_busy_q  (1'b0),
    .rst_gen_n    (rst_gen_n),
    .rst_1x_n     (rst_1x_n),
    .rst_h_n      (rst_h_n),
    .rst_q_n      (rst_q_n),
    .rst_ring_n   (rst_ring_n),
    .cfg_rst_1x_n (cfg_rst_1x_n),
    .cfg_rst_q_n  (cfg_rst_q_n),
    .ring_busy    (ring_busy)
  );

  // the level tracker is not in this testbench: its fill is taken as ended and tracking as started
  output_port u_output (
    .clk             (clk_q),
    .rst_n           (rst_q_n),
    .scan_en         (scan_en),
    .phase_set       (phase_set),
    .tracker_started (1'b1),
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
    .ring_out_data   (mid_data),
    .ring_out_valid  (mid_valid),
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
    .st_coef         (st_coef),
    .st_levels       (st_levels),
    .st_fifo_drops   (st_fifo_drops),
    .st_fifo_high    (st_fifo_high),
    .st_fifo_level   (st_fifo_level)
  );

  // neighbour channel, only its node is looked at
  register_ring #(.EQ_TAPS(EQ_TAPS)) u_ring_next (
    .clk_ring        (clk_ring_root),
    .rst_ring_n      (rst_ring_n),
    .clk_1x          (clk_1x_root),
    .cfg_rst_1x_n    (cfg_rst_1x_n),
    .rst_1x_n        (rst_1x_n),
    .clk_q           (clk_q),
    .cfg_rst_q_n     (cfg_rst_q_n),
    .rst_q_n         (rst_q_n),
    .ring_in_data    (mid_data),
    .ring_in_valid   (mid_valid),
    .ring_out_data   (out_data),
    .ring_out_valid  (out_valid),
    .ring_busy       (3'd0),
    .soft_rst_1x     (),
    .soft_rst_h      (),
    .soft_rst_q      (),
    .cfg1_offset     (),
    .cfg1_gain       (),
    .cfg1_h0         (),
    .cfg1_h1         (),
    .cfg1_kp         (),
    .cfg1_ki         (),
    .cfg1_loop_en    (),
    .cfg1_phase_init (),
    .cfgq_h0         (),
    .cfgq_h1         (),
    .cfgq_mu         (),
    .cfgq_leak       (),
    .cfgq_lms_en     (),
    .cfgq_leak_en    (),
    .cfgq_track_en   (),
    .cfgq_coef_init  (),
    .st_slips        (16'd0),
    .st_phase        (14'd0),
    .st_integ        (16'd0),
    .st_coef         ('0),
    .st_levels       ('0),
    .st_fifo_drops   (16'd0),
    .st_fifo_high    (10'd0),
    .st_fifo_level   (10'd0)
  );

  int errors = 0;
  bit wrong_expectation = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // clocks
  bit clock_run = 1;

  initial begin
    clk_1x = 1'b0;
    forever begin
      #0.5;
      if (clock_run)
        clk_1x = ~clk_1x;
      else
        clk_1x = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #3.3;
    forever #10 clk_ring = ~clk_ring;
  end

  initial begin
    clk_scan = 1'b0;
    forever #5 clk_scan = ~clk_scan;
  end

  // clk_1x edge n is at 0.5 + n ns
  function automatic int edge_of(input realtime t);
    return int'(t - 0.5);
  endfunction

  // divided clock watch
  bit       period_check = 0;
  realtime  last_h = -1.0;
  realtime  last_q = -1.0;
  bit       q_rise [int];
  int       grid_base = -1;
  bit       grid_check = 0;

  always @(posedge clk_h) begin
    if (period_check && last_h >= 0 && $realtime - last_h < 1.999)
      fail($sformatf("clk_h period %0.3f ns", $realtime - last_h));
    last_h = $realtime;
  end

  always @(negedge clk_h) begin
    if (period_check && $realtime - last_h != 0.5)
      fail("clk_h pulse is not one clk_1x high phase");
  end

  always @(posedge clk_q) begin
    if (period_check && last_q >= 0 && $realtime - last_q < 3.999)
      fail($sformatf("clk_q period %0.3f ns", $realtime - last_q));
    last_q = $realtime;
    q_rise[edge_of($realtime)] = 1'b1;
    if (grid_check && (edge_of($realtime) - grid_base) % 4 != 0)
      fail($sformatf("clk_q off its phase on edge %0d", edge_of($realtime)));
  end

  // sym_en once per clk_h cycle, q_next true exactly before clk_q edges
  int sym_count = 0;

  always @(posedge clk_1x_root) begin
    if (sym_en)
      sym_count++;
  end

  always @(posedge clk_h) begin
    automatic bit expect_q;
    automatic bit q_next_seen = q_next;
    if (period_check && sym_count != 1)
      fail($sformatf("%0d sym_en edges in one clk_h cycle", sym_count));
    sym_count = 0;
    #0.1;
    expect_q = q_rise.exists(edge_of($realtime - 0.1));
    if (period_check && q_next_seen != expect_q)
      fail("q_next does not announce the clk_q edge");
  end

  // reset release watch
  realtime rise_gen;
  realtime rise_q;
  realtime rise_1x;
  realtime rise_h;
  realtime rise_ring;
  int      edges_q_in_reset;
  int      edges_h_in_reset;
  int      edges_1x_in_reset;

  always @(posedge rst_gen_n) rise_gen = $realtime;
  always @(posedge rst_q_n) rise_q = $realtime;
  always @(posedge rst_1x_n) rise_1x = $realtime;
  always @(posedge rst_h_n) rise_h = $realtime;
  always @(posedge rst_ring_n) rise_ring = $realtime;

  always @(posedge clk_q) if (rst_n && !rst_q_n) edges_q_in_reset++;
  always @(posedge clk_h) if (rst_n && !rst_h_n) edges_h_in_reset++;
  always @(posedge clk_1x_root) if (rst_n && !rst_1x_n) edges_1x_in_reset++;

  // status stubs
  initial begin
    st_slips = 16'h1234;
    st_phase = 14'h2A5C;
    st_integ = 16'hBEEF;
    for (int i = 0; i < EQ_TAPS; i++)
      st_coef[10*i +: 10] = 10'(37 * i + 5);
    for (int l = 0; l < 64; l++)
      st_levels[10*l +: 10] = 10'(13 * l + 100);
  end

  // pair source, changes on clk_h edges that are not clk_q edges
  bit        source_on = 0;
  bit [15:0] source_seq = 0;

  function automatic void put_pair(input bit [15:0] word);
    pair_u   = {word[10:8], word[2:0]};
    pair_rel = {word[15:11], word[7:3]};
  endfunction

  initial begin
    put_pair(16'd0);
    pair_valid = 2'b00;
  end

  always @(posedge clk_h) begin
    if (!q_next) begin
      source_seq <= source_seq + 16'd1;
      put_pair(source_seq + 16'd1);
      pair_valid <= source_on ? 2'b11 : 2'b00;
    end
  end

  // formatter model
  bit        ready_random = 0;
  int        ready_percent = 100;
  bit        have_last = 0;
  bit [15:0] last_taken;
  int        gap_total = 0;
  int        taken_count = 0;
  bit        stall_seen = 0;
  bit        prev_valid = 0;
  bit        prev_ready = 0;
  bit [15:0] prev_data;
  bit        fmt_valid_allowed = 0;

  always @(posedge clk_q) begin
    if (fmt_valid && !fmt_valid_allowed)
      fail("fmt_valid before the phase was set");
    if (prev_valid && !prev_ready) begin
      stall_seen = 1;
      if (!fmt_valid && rst_q_n)
        fail("fmt_valid fell while stalled");
      if (fmt_valid && fmt_data != prev_data)
        fail("fmt_data changed while stalled");
    end
    if (fmt_valid && fmt_ready) begin
      taken_count++;
      if (have_last) begin
        if (fmt_data <= last_taken)
          fail($sformatf("pair %h out of order after %h", fmt_data, last_taken));
        else
          gap_total += int'(fmt_data) - int'(last_taken) - 1;
      end
      have_last = 1;
      last_taken = fmt_data;
    end
    prev_valid = fmt_valid;
    prev_ready = fmt_ready;
    prev_data = fmt_data;
    #0.2;
    if (ready_random)
      fmt_ready = ($urandom_range(99) < ready_percent);
  end

  bit counting_offers = 0;
  int offered = 0;

  always @(posedge clk_q) begin
    if (counting_offers && pair_valid == 2'b11)
      offered++;
  end

  // latency of the first pair into an empty fifo
  int first_write = -1;
  int clk_q_count = 0;
  bit latency_done = 0;

  always @(posedge clk_q) begin
    clk_q_count++;
    if (!latency_done && first_write < 0 && u_output.write_ok)
      first_write = clk_q_count;
    if (!latency_done && fmt_valid) begin
      latency_done = 1;
      if (clk_q_count - 1 - first_write != 3)
        fail($sformatf("first pair offered %0d edges after its write", clk_q_count - 1 - first_write));
    end
  end

  // ring access
  bit [7:0] ring_seen [$];

  always @(posedge clk_ring) begin
    if (out_valid)
      ring_seen.push_back(out_data);
  end

  task automatic ring_frame(input bit [1:0] command, input bit [2:0] hop, input bit [7:0] address,
                            input bit [15:0] data, output bit [15:0] data_back, output bit [1:0] reply);
    bit [7:0] frame [5];
    int wait_cycles;
    frame[0] = {1'b1, command, 2'b00, hop};
    frame[1] = address;
    frame[2] = data[15:8];
    frame[3] = data[7:0];
    frame[4] = 8'h00;
    ring_seen.delete();
    for (int i = 0; i < 5; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[i];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    wait_cycles = 0;
    while (ring_seen.size() < 5 && wait_cycles < 10) begin
      @(negedge clk_ring);
      wait_cycles++;
    end
    if (ring_seen.size() != 5) begin
      fail("frame did not come back");
      data_back = 16'd0;
      reply = 2'd0;
      return;
    end
    if (ring_seen[0][2:0] != (hop == 3'd0 ? 3'd6 : (hop == 3'd1 ? 3'd7 : hop - 3'd2)))
      fail($sformatf("hop count %0d came back for hop %0d", ring_seen[0][2:0], hop));
    if (ring_seen[1] != address)
      fail("address byte changed");
    data_back = {ring_seen[2], ring_seen[3]};
    reply = ring_seen[4][1:0];
    @(negedge clk_ring);
  endtask

  task automatic ring_write(input bit [2:0] hop, input bit [7:0] address, input bit [15:0] data,
                            input bit [1:0] expect_reply);
    bit [15:0] data_back;
    bit [1:0]  reply;
    ring_frame(CMD_WRITE, hop, address, data, data_back, reply);
    if (reply != expect_reply)
      fail($sformatf("write %02h: reply %0d, expected %0d", address, reply, expect_reply));
  endtask

  task automatic ring_read(input bit [2:0] hop, input bit [7:0] address, output bit [15:0] value,
                           input bit [1:0] expect_reply);
    bit [1:0] reply;
    ring_frame(CMD_READ, hop, address, 16'hA5A5, value, reply);
    if (reply != expect_reply)
      fail($sformatf("read %02h: reply %0d, expected %0d", address, reply, expect_reply));
  endtask

  task automatic ring_check(input bit [2:0] hop, input bit [7:0] address, input bit [15:0] expect_value);
    bit [15:0] value;
    ring_read(hop, address, value, DONE);
    if (value != expect_value)
      fail($sformatf("register %02h reads %04h, expected %04h", address, value, expect_value));
  endtask

  task automatic wait_not_busy();
    bit [15:0] value;
    int tries;
    tries = 0;
    do begin
      ring_read(0, 8'h3F, value, DONE);
      tries++;
    end while (value[10:8] != 3'd0 && tries < 20);
    if (value[10:8] != 3'd0)
      fail("domain stays in reset");
  endtask

  // div_sync with the counter at a chosen value after the capture edge
  task automatic sync_at(input int offset);
    int old_rise [4] = '{4, 4, 2, 1};
    int k_s;
    int expect_edge;
    int seen;
    @(posedge clk_q);
    k_s = edge_of($realtime) + 4 + offset;
    grid_check = 0;
    repeat (3 + offset) @(posedge clk_1x);
    #0.7;
    div_sync = 1'b1;
    #0.6;
    div_sync = 1'b0;
    if (cnt != 2'(offset))
      fail($sformatf("counter %0d after edge k_s, expected %0d", cnt, offset));
    repeat (30) @(posedge clk_1x);
    #0.1;
    expect_edge = wrong_expectation ? k_s + 7 : k_s + 8;
    if (!q_rise.exists(expect_edge))
      fail($sformatf("counter at %0d: no clk_q rise on edge k_s+%0d", offset, expect_edge - k_s));
    for (int e = k_s + 5; e < k_s + 8; e++)
      if (q_rise.exists(e) && e != expect_edge)
        fail($sformatf("counter at %0d: clk_q rise on edge k_s+%0d", offset, e - k_s));
    seen = 0;
    for (int e = k_s + 1; e <= k_s + 8; e++)
      if (q_rise.exists(e))
        seen++;
    if (seen != 2 || !q_rise.exists(k_s + old_rise[offset]))
      fail($sformatf("counter at %0d: last clk_q rise of the old phase not on k_s+%0d", offset, old_rise[offset]));
    $display("div_sync with counter %0d: %0d clk_q rise(s) in k_s+1..k_s+8, on k_s+8: %0d",
             offset, seen, q_rise.exists(k_s + 8));
    grid_base = k_s + 8;
    grid_check = 1;
  endtask

  // second div_sync captured while the first one's hold runs
  task automatic sync_during_load();
    int k_s;
    @(posedge clk_q);
    k_s = edge_of($realtime) + 7;
    grid_check = 0;
    repeat (6) @(posedge clk_1x);
    #0.7;
    div_sync = 1'b1;
    #0.6;
    div_sync = 1'b0;
    repeat (1) @(posedge clk_1x);
    #0.7;
    div_sync = 1'b1;
    #0.6;
    div_sync = 1'b0;
    k_s = k_s + 2;
    repeat (30) @(posedge clk_1x);
    #0.1;
    if (!q_rise.exists(k_s + 8))
      fail("div_sync during a load: no clk_q rise on k_s+8");
    for (int e = k_s + 5; e < k_s + 8; e++)
      if (q_rise.exists(e))
        fail($sformatf("div_sync during a load: clk_q rise on k_s+%0d", e - k_s));
    grid_base = k_s + 8;
    grid_check = 1;
  endtask

  realtime phase_set_time = -1.0;
  always @(posedge phase_set) begin
    phase_set_time = $realtime;
    fmt_valid_allowed = 1;
  end

  initial begin
    bit [15:0] value;
    int drops_before;
    int taken_before;
    realtime release_time;
    int level_before;

    if ($test$plusargs("wrong_expectation"))
      wrong_expectation = 1;

    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    div_sync      = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    fmt_ready     = 1'b1;
    rst_n         = 1'b1;
    #3;
    rst_n         = 1'b0;

    // reset from power-up
    #0.2;
    if (fmt_valid !== 1'b0)
      fail("fmt_valid not low before clk_q runs");
    if (mid_valid !== 1'b0)
      fail("ring_out_valid not low before clk_ring runs");
    #100;
    edges_q_in_reset = 0;
    edges_h_in_reset = 0;
    edges_1x_in_reset = 0;
    rst_n = 1'b1;
    release_time = $realtime;
    #400;
    $display("reset release: gen %0.1f, q %0.1f, 1x %0.1f, h %0.1f, ring %0.1f ns after rst_n",
             rise_gen - release_time, rise_q - release_time, rise_1x - release_time,
             rise_h - release_time, rise_ring - release_time);
    $display("edges in reset after rst_n: clk_q %0d, clk_1x %0d, clk_h %0d",
             edges_q_in_reset, edges_1x_in_reset, edges_h_in_reset);
    if (!(rise_gen < rise_q && rise_q < rise_1x && rise_1x < rise_h && rise_h < rise_ring))
      fail("reset release order");
    if (edges_q_in_reset < 2 || edges_h_in_reset < 2 || edges_1x_in_reset < 2)
      fail("a domain reset held for fewer than two of its own edges");
    if ({rst_gen_n, rst_q_n, rst_1x_n, rst_h_n, rst_ring_n, cfg_rst_1x_n, cfg_rst_q_n} !== 7'h7F)
      fail("reset not released");
    if (ring_busy !== 3'b000 || fmt_valid !== 1'b0 || phase_set !== 1'b0 || mid_valid !== 1'b0)
      fail("control output unknown or wrong after reset");
    if (cfg1_gain != 8'd64 || cfgq_coef_init[10*(EQ_TAPS/2) +: 10] != 10'd256 || cfgq_mu != 4'd6)
      fail("configuration copy reset values");
    period_check = 1;

    // div_sync for every counter value
    source_on = 1;
    sync_at(1);
    if (phase_set_time != grid_base + 1.5)
      fail("phase_set not set on edge k_s+9");
    sync_at(0);
    sync_at(2);
    sync_at(3);
    sync_at(1);
    sync_during_load();

    // ring through one node and through a hop
    ring_check(0, 8'h01, 16'h4000);
    ring_check(0, 8'h02, 16'h0408);
    ring_check(0, 8'(16 + EQ_TAPS / 2), 16'd256);
    ring_write(0, 8'h01, 16'h40F3, DONE);
    ring_check(0, 8'h01, 16'h40F3);
    ring_write(1, 8'h01, 16'h5511, DONE);
    ring_check(1, 8'h01, 16'h5511);
    ring_check(0, 8'h01, 16'h40F3);
    ring_write(0, 8'h12, 16'h03FF, DONE);
    ring_check(0, 8'h12, 16'h03FF);
    ring_write(0, 8'h40, 16'h0001, ERROR);
    ring_read(0, 8'h07, value, ERROR);
    ring_write(0, 8'h05, 16'h0903, DONE);
    #100;
    if (cfg1_offset != 8'hF3 || cfg1_gain != 8'h40)
      fail("clk_1x copy not loaded");
    if (cfgq_mu != 4'd3 || cfgq_leak != 4'd9 || cfgq_coef_init[20 +: 10] != 10'h3FF)
      fail("clk_q copy not loaded");

    // fifo: through, fill, full drop, full with ready, drain
    fmt_ready = 1'b1;
    #400;
    if (st_fifo_level > 10'd4)
      fail($sformatf("fifo holds %0d pairs with fmt_ready high", st_fifo_level));
    if (gap_total != 0)
      fail("pairs lost with fmt_ready high");
    @(posedge clk_q);
    #0.2;
    fmt_ready = 1'b0;
    level_before = int'(st_fifo_level);
    offered = 0;
    counting_offers = 1;
    #(4.0 * 600);
    counting_offers = 0;
    $display("fifo after 600 cycles stalled: level %0d, high %0d, drops %0d",
             st_fifo_level, st_fifo_high, st_fifo_drops);
    if (st_fifo_level != 10'd512 || st_fifo_high != 10'd512)
      fail("fifo not full");
    if (int'(st_fifo_drops) != offered - (512 - level_before))
      fail($sformatf("%0d drops, expected %0d", st_fifo_drops, offered - (512 - level_before)));
    drops_before = int'(st_fifo_drops);
    fmt_ready = 1'b1;
    #(4.0 * 50);
    if (int'(st_fifo_drops) != drops_before || st_fifo_level != 10'd512)
      fail("full fifo with fmt_ready high dropped or lost a pair");
    source_on = 0;
    ready_percent = 50;
    ready_random = 1;
    #(4.0 * 1600);
    ready_random = 0;
    fmt_ready = 1'b1;
    #40;
    $display("fifo drained: level %0d, pairs taken %0d, gaps %0d, drops %0d",
             st_fifo_level, taken_count, gap_total, st_fifo_drops);
    if (st_fifo_level != 10'd0 || fmt_valid)
      fail("fifo not drained");
    if (gap_total != int'(st_fifo_drops))
      fail("gaps in the taken pairs differ from the drop count");
    if (!stall_seen)
      fail("no stall seen");

    // snapshot
    ring_write(0, 8'h3F, 16'h0003, DONE);
    #200;
    ring_check(0, 8'h3F, 16'h0003);
    ring_check(0, 8'h40, 16'h1234);
    ring_check(0, 8'h41, 16'h2A5C);
    ring_check(0, 8'h42, 16'hBEEF);
    ring_check(0, 8'h48, st_fifo_drops);
    ring_check(0, 8'h49, 16'd512);
    ring_check(0, 8'h4A, 16'd0);
    ring_check(0, 8'h53, 16'(37 * 3 + 5));
    ring_check(0, 8'h80 + 8'd45, 16'(13 * 45 + 100));
    ring_check(0, 8'h80 + 8'd63, 16'(13 * 63 + 100));

    // clk_q soft reset in mid traffic
    source_on = 1;
    ready_percent = 80;
    ready_random = 1;
    #400;
    taken_before = taken_count;
    ring_write(0, 8'h00, 16'h0074, DONE);
    ring_write(0, 8'h05, 16'h0A06, REFUSED);
    ring_write(0, 8'h02, 16'h0408, REFUSED);
    ring_write(0, 8'h01, 16'h4001, DONE);
    ring_write(0, 8'h3F, 16'h0002, REFUSED);
    ring_check(0, 8'h05, 16'h0903);
    if (rst_q_n || !rst_1x_n || !rst_h_n)
      fail("clk_q soft reset reached the wrong domain");
    if (fmt_valid || st_fifo_level != 10'd0)
      fail("fifo not flushed by the clk_q reset");
    if (cfgq_mu != 4'd3)
      fail("clk_q soft reset changed the configuration copy");
    ring_write(0, 8'h00, 16'h0070, DONE);
    wait_not_busy();
    ring_write(0, 8'h05, 16'h0A05, DONE);
    #400;
    if (cfgq_mu != 4'd5)
      fail("first write after the clk_q reset not loaded");
    if (taken_count < taken_before + 50)
      fail("traffic did not resume after the clk_q reset");

    // clk_1x and clk_h soft resets
    ring_write(0, 8'h00, 16'h0071, DONE);
    ring_write(0, 8'h01, 16'h4002, REFUSED);
    if (rst_1x_n || !rst_q_n || !rst_h_n)
      fail("clk_1x soft reset reached the wrong domain");
    ring_write(0, 8'h00, 16'h0070, DONE);
    wait_not_busy();
    ring_write(0, 8'h01, 16'h4003, DONE);
    ring_write(0, 8'h00, 16'h0072, DONE);
    ring_write(0, 8'h01, 16'h4004, DONE);
    if (!rst_1x_n || !rst_q_n || rst_h_n)
      fail("clk_h soft reset reached the wrong domain");
    ring_write(0, 8'h00, 16'h0070, DONE);
    wait_not_busy();
    ring_check(0, 8'h01, 16'h4004);

    // writes refused from the frame that sets the soft reset until the
    // release has come back; the stopped clock holds each state
    source_on = 0;
    #100;
    clock_run = 0;
    period_check = 0;
    grid_check = 0;
    ring_write(0, 8'h00, 16'h0074, DONE);
    ring_write(0, 8'h05, 16'h0A07, REFUSED);
    clock_run = 1;
    #100;
    clock_run = 0;
    ring_write(0, 8'h00, 16'h0070, DONE);
    ring_write(0, 8'h05, 16'h0A07, REFUSED);
    ring_check(0, 8'h3F, 16'h0403);
    clock_run = 1;
    wait_not_busy();
    ring_write(0, 8'h05, 16'h0A07, DONE);

    // snapshot interrupted by a reset
    #100;
    clock_run = 0;
    ring_write(0, 8'h3F, 16'h0002, DONE);
    ring_write(0, 8'h00, 16'h0074, DONE);
    clock_run = 1;
    #200;
    ring_check(0, 8'h3F, 16'h0421);
    ring_write(0, 8'h00, 16'h0070, DONE);
    wait_not_busy();
    ring_write(0, 8'h3F, 16'h0002, DONE);
    #200;
    ring_check(0, 8'h3F, 16'h0003);

    // a reset that comes and goes before the snapshot returns
    #100;
    clock_run = 0;
    ring_write(0, 8'h3F, 16'h0002, DONE);
    ring_read(0, 8'h48, value, REFUSED);
    ring_check(0, 8'h40, 16'h1234);
    ring_write(0, 8'h00, 16'h0074, DONE);
    ring_write(0, 8'h00, 16'h0070, DONE);
    clock_run = 1;
    #200;
    ring_check(0, 8'h3F, 16'h0021);

    // rst_n during a frame that passes on: ring_out_valid falls with rst_n
    wait_not_busy();
    begin
      bit [7:0] frame [5];
      frame[0] = {1'b1, CMD_WRITE, 2'b00, 3'd1};
      frame[1] = 8'h05;
      frame[2] = 8'h12;
      frame[3] = 8'h34;
      frame[4] = 8'h00;
      for (int i = 0; i < 4; i++) begin
        @(negedge clk_ring);
        ring_in_valid = 1'b1;
        ring_in_data  = frame[i];
      end
      @(posedge clk_ring);
      #5;
      if (mid_valid !== 1'b1 || mid_data !== frame[3])
        fail("byte 3 not on ring_out before rst_n");
      rst_n = 1'b0;
      #0.1;
      if (mid_valid !== 1'b0)
        fail("ring_out_valid still high after rst_n fell");
      #4.9;
      ring_in_data = frame[4];
      for (int i = 0; i < 8; i++) begin
        #5;
        if (mid_valid !== 1'b0)
          fail($sformatf("ring_out_valid high %0d ns after rst_n fell", 5 * i + 10));
        if (i == 3) begin
          ring_in_valid = 1'b0;
          ring_in_data  = 8'h00;
        end
      end
    end
    rst_n = 1'b1;
    #400;
    wait_not_busy();
    ring_write(0, 8'h05, 16'h0A07, DONE);

    // shift mode releases every reset
    rst_n = 1'b0;
    #50;
    if ({rst_q_n, rst_1x_n, rst_h_n, rst_ring_n, fmt_valid} !== 5'b00000)
      fail("rst_n did not assert every reset");
    scan_mode = 1'b1;
    #1;
    if ({rst_gen_n, rst_q_n, rst_1x_n, rst_h_n, rst_ring_n} !== 5'h1F)
      fail("resets not released in shift mode");
    scan_mode = 1'b0;

    if (errors == 0)
      $display("UNIT PASS ctl");
    else begin
      $display("UNIT FAIL ctl (%0d errors)", errors);
      $error("ctl bench failed");
    end
    $finish;
  end

endmodule
