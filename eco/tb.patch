diff -ruN a/tb/zanzibar_prml_tb.sv b/tb/zanzibar_prml_tb.sv
--- a/tb/zanzibar_prml_tb.sv
+++ b/tb/zanzibar_prml_tb.sv
@@ -345,6 +345,13 @@
     return e;
   endfunction
 
+  // first rise of fmt_valid once first_valid_edge is set to -1
+  longint first_valid_edge = -3;
+
+  always @(posedge fmt_valid)
+    if (outputs_armed && first_valid_edge == -1)
+      first_valid_edge = edge_at($realtime) < 0 ? -2 : edge_at($realtime);
+
   always @(fmt_valid or fmt_data) begin
     longint e;
     if (outputs_armed && rst_n && first_change_edge == -1)
@@ -416,6 +423,7 @@
   int          requests_done = 0;
   logic [39:0] answer_frame;
   bit          answer_returned;
+  real         taken_time;
 
   task automatic ring_frame(input logic [39:0] frame_in, output logic [39:0] frame_out, output bit returned);
     ring_frame_at(frame_in, 1'b0, frame_out, returned);
@@ -459,6 +467,8 @@
       for (int i = 4; i >= 0; i--) begin
         ring_in_valid = 1'b1;
         ring_in_data = frame_in[8 * i +: 8];
+        if (i == 1)
+          taken_time = $realtime + RING_PERIOD_NS / 2.0;
         @(negedge clk_ring);
       end
       ring_in_valid = 1'b0;
@@ -732,6 +742,10 @@
     return res;
   endfunction
 
+  // the tracker takes its first pair on the 198th clk_q edge after its release, and the port offers it three
+  // edges later
+  localparam int FIRST_PAIR_EDGE = 198 + 3;
+
   // common bring-up
   longint release_edge;
 
@@ -779,9 +793,14 @@
 
   // case sequence: configuration, the three domains reset together, then line 0 on an edge of clk_q parity
   task automatic start_case(input logic [15:0] ctrl, input bit adapt, input int phase_init, input bit restart);
+    int polls;
     write_ok(REG_LOOP, 16'h0043);
-    if (adapt)
+
+    // clk_q takes no writes until its level fill has ended, which SNAP[10] shows
+    if (adapt) begin
+      wait_domain(2, 1'b0, polls);
       write_ok(REG_ADAPT, 16'h0E06);
+    end
     if (phase_init >= 0)
       write_ok(REG_PHASE_INIT, 16'(phase_init));
     write_ok(REG_CTRL, ctrl | CTRL_SOFT_1X | CTRL_SOFT_H | CTRL_SOFT_Q);
@@ -1013,6 +1032,64 @@
       fail($sformatf("SLIPS reads %0d with a frequency offset, expected at least %0d", last, SLIP_MIN));
   endtask
 
+  // the nominal fill of LEVEL[l] from a TARGET value
+  function automatic logic [15:0] fill_level(input logic [15:0] target, input int l);
+    return 16'(4 * nominal_y(int'(target[7:0]), int'(target[15:8]), l / 8, l % 8)) & 16'h03FF;
+  endfunction
+
+  // every branch 32 times after a burst of noise: each level sum is that of its last 32 entries, so the table
+  // must read the nominal fill exactly
+  localparam int CYCLE_NOISE_FROM = 2000;
+  localparam int CYCLE_NOISE_TO = 6000;
+  localparam int CYCLE_SAMPLES = 11400;
+  localparam int CYCLE_NOISE_LSB = 2;
+
+  task automatic branch_cycle_case();
+    logic [15:0] status;
+    logic [15:0] value;
+    logic [15:0] expected;
+    int order [64];
+    int n;
+    int y;
+
+    // de Bruijn order: every (previous, current) pair once in 64 symbols
+    n = 0;
+    for (int i = 0; i < 8; i++) begin
+      order[n] = i;
+      n++;
+      for (int j = i + 1; j < 8; j++) begin
+        order[n] = i;
+        order[n + 1] = j;
+        n += 2;
+      end
+    end
+
+    // two equal samples a symbol, at its nominal value
+    for (int k = 0; k < CYCLE_SAMPLES / 2; k++) begin
+      y = nominal_y(8, 4, order[(k + 63) % 64], order[k % 64]);
+      if (2 * k >= CYCLE_NOISE_FROM && 2 * k < CYCLE_NOISE_TO)
+        y += int'($urandom_range(2 * CYCLE_NOISE_LSB)) - CYCLE_NOISE_LSB;
+      stim[2 * k] = y;
+      stim[2 * k + 1] = y;
+    end
+    stim_count = CYCLE_SAMPLES;
+
+    power_on_reset();
+    sync_and_flow(seed % 4);
+    start_case(16'h0000, 1'b0, -1, 1'b1);
+    at_sample(1900);
+    write_ok(REG_CTRL, CTRL_TRACK);
+    at_sample(stim_count - 100);
+    snapshot(2'b10, status);
+    for (int l = 0; l < 64; l++) begin
+      read_ok(REG_LEVEL + 8'(l), value);
+      expected = fill_level(16'h0408, l);
+      if (value !== expected)
+        fail($sformatf("branch cycle: LEVEL[%0d] reads %0d after samples %0d to %0d with noise, expected %0d", l,
+                       $signed(value[9:0]), CYCLE_NOISE_FROM, CYCLE_NOISE_TO - 1, $signed(expected[9:0])));
+    end
+  endtask
+
   task automatic run_levels();
     logic [15:0] status;
     logic [15:0] value;
@@ -1038,6 +1115,7 @@
           fail($sformatf("%s: LEVEL[%0d] reads %0d, expected %0d", names[i], l, got, expected));
       end
     end
+    branch_cycle_case();
   endtask
 
   task automatic run_reset();
@@ -1136,6 +1214,34 @@
       fail($sformatf("%s: write of %04h to %02h replied %0d, expected %0d", what, value, address, reply, expected));
   endtask
 
+  // clk_1x edge of the count-th clk_q edge after time t; an edge within 10 ps of t counts as after it, with late as
+  // before it
+  function automatic longint clk_q_edge_after(input real t, input int count, input bit late);
+    longint e;
+    int n;
+    e = longint'($floor((late ? t + 0.01 : t - 0.01) / period_ns + 0.5)) + 1;
+    n = 0;
+    forever begin
+      if (formatter_edge(e))
+        n++;
+      if (n == count)
+        return e;
+      e++;
+    end
+  endfunction
+
+  function automatic void expect_first_pair(input longint earliest, input longint latest, input string what);
+    if (first_valid_edge == -1)
+      fail($sformatf("%s: no pair on the port", what));
+    else if (first_valid_edge == -2)
+      fail($sformatf("%s: fmt_valid rose between clk_1x edges", what));
+    else if (first_valid_edge < earliest || first_valid_edge > latest)
+      fail($sformatf("%s: fmt_valid first rose on clk_1x edge %0d, expected %0d to %0d from the tracker's start",
+                     what, first_valid_edge, earliest, latest));
+    else
+      note($sformatf("%s: fmt_valid first rose on clk_1x edge %0d", what, first_valid_edge));
+  endfunction
+
   task automatic run_soft(input int domain);
     stream_result_t res;
     stream_result_t earlier;
@@ -1148,10 +1254,19 @@
     int rx_at_reset;
     int ref_at_release;
     int lost_at_start;
+    longint first_pair_at;
+    longint first_pair_late;
 
     ctrl = 16'h00F0;
     snap_bit = domain == 0 ? 2'b01 : 2'b10;
+    if (domain == 2)
+      first_valid_edge = -1;
     closed_loop_case("lock", -1);
+
+    // clk_q leaves reset on clk_1x edge release_edge + 10, and the div_sync load stretches it by up to three edges
+    if (domain == 2)
+      expect_first_pair(release_edge + 10 + 4 * FIRST_PAIR_EDGE, release_edge + 13 + 4 * FIRST_PAIR_EDGE,
+                        "after rst_n");
     at_sample(8000);
 
     // pairs held in the FIFO over the reset
@@ -1187,10 +1302,23 @@
       drain_to(1);
 
     // release, then an access in the first cycle after it has come back
-    valid_must_be_low = 1'b0;
+    // after the clk_q release the port stays idle until the tracker's first pair has passed the FIFO
+    valid_must_be_low = domain == 2;
     if (domain != 1)
       ready_mode = READY_HIGH;
+    if (domain == 2)
+      first_valid_edge = -1;
     write_ok(REG_CTRL, ctrl);
+    if (domain == 2) begin
+      first_pair_at = clk_q_edge_after(taken_time, 2 + FIRST_PAIR_EDGE, 1'b0);
+      first_pair_late = clk_q_edge_after(taken_time, 2 + FIRST_PAIR_EDGE, 1'b1);
+      fork
+        begin
+          wait_until_edge(first_pair_at);
+          valid_must_be_low = 1'b0;
+        end
+      join_none
+    end
     wait_domain(domain, 1'b0, polls);
     if (domain == 0) begin
       write_ok(REG_TRIM, 16'h4000);
@@ -1206,6 +1334,10 @@
     if (domain == 1)
       offer_after_restart();
     wait_cycles(200);
+    if (domain == 2) begin
+      wait_until_edge(first_pair_late + 4);
+      expect_first_pair(first_pair_at, first_pair_late, "after the clk_q release");
+    end
     reset_window = 1'b0;
     hold_pending = 1'b0;
     snapshot(2'b11, status);
@@ -1221,9 +1353,11 @@
 
     check_stream(0, rx_at_reset, 0, 3000, 1'b1, "before the soft reset", earlier);
     check_clean(earlier, "before the soft reset", 0, 0, 800);
-    check_stream(rx_at_reset, rx_byte.size(), earlier.last_ref, ref_at_release + 3000, 1'b1,
-                 "after the soft reset", res);
+    check_stream(rx_at_reset, rx_byte.size(), earlier.last_ref, domain == 2 ? earlier.last_ref : ref_at_release + 3000,
+                 1'b1, "after the soft reset", res);
     check_clean(res, "after the soft reset", 0, 0, 2000);
+    if (domain == 2 && res.tolerated != 0)
+      fail($sformatf("after the soft reset: %0d symbols before the first match, none expected", res.tolerated));
     lost_at_start = res.first_ref - earlier.last_ref;
     note($sformatf("%0d pairs held, %0d symbols lost at the reset", held, lost_at_start));
     if (res.gaps != 0)
@@ -1271,9 +1405,20 @@
     offer_until_edge = edge_1x + 4 * 64;
   endtask
 
+  // FIFO_HIGH and FIFO_LEVEL of one clk_q snapshot
+  task automatic fifo_marks(input string what, output logic [15:0] high, output logic [15:0] level);
+    read_ok(REG_FIFO_HIGH, high);
+    read_ok(REG_FIFO_LEVEL, level);
+    note($sformatf("%s: FIFO_HIGH %0d, FIFO_LEVEL %0d", what, high, level));
+    if (high < level)
+      fail($sformatf("%s: FIFO_HIGH %0d below FIFO_LEVEL %0d", what, high, level));
+  endtask
+
   task automatic run_div_sync();
     stream_result_t res;
     logic [15:0] status;
+    logic [15:0] high;
+    logic [15:0] level;
     longint k_s;
     int rx_second;
     int ref_second;
@@ -1315,6 +1460,23 @@
     note($sformatf("FIFO_HIGH %0d after div_sync", status));
     if (status >= 16'(FIFO_PAIRS))
       fail("the FIFO is full after div_sync: pairs from before it were kept");
+    read_ok(REG_FIFO_LEVEL, level);
+    if (status < level)
+      fail($sformatf("FIFO_HIGH %0d below FIFO_LEVEL %0d after div_sync", status, level));
+
+    // the FIFO filling with fmt_ready low: the high mark takes the occupancy of the same edge
+    ready_mode = READY_LOW;
+    wait_cycles(4 * 300);
+    snapshot(2'b10, status);
+    fifo_marks("fmt_ready low for 300 cycles", high, level);
+    if (high > level)
+      fail($sformatf("FIFO_HIGH %0d above FIFO_LEVEL %0d while the FIFO fills", high, level));
+    if (level < 300)
+      fail($sformatf("FIFO_LEVEL %0d after 300 cycles of fmt_ready low", level));
+    ready_mode = READY_HIGH;
+    wait_cycles(4 * 100);
+    snapshot(2'b10, status);
+    fifo_marks("fmt_ready high again", high, level);
 
     start_case(16'h0090, 1'b1, -1, 1'b1);
     at_sample(5900);
@@ -1425,6 +1587,105 @@
   localparam int RAMP_STEPS = 36;
   localparam int RAMP_SAMPLES = 1600;
 
+  // clk_q writes and snapshots from the first frame after a clk_q release: refused while the level fill runs,
+  // with SNAP[10] set, then done on a retry
+  task automatic write_during_fill(input logic [15:0] target, input string what);
+    logic [15:0] status;
+    logic [1:0] reply;
+    int tries;
+    reg_write(REG_TARGET, target, reply);
+    if (reply !== REPLY_REFUSED)
+      fail($sformatf("%s: TARGET write in the first frame replied %0d, expected refused during the level fill", what,
+                     reply));
+    expect_reply(REG_SNAP, 16'h0002, REPLY_REFUSED, {what, ": clk_q snapshot during the level fill"});
+    read_ok(REG_SNAP, status);
+    if (status[10] !== 1'b1)
+      fail($sformatf("%s: SNAP reads %04h during the level fill, clk_q not shown busy", what, status));
+    tries = 1;
+    while (reply !== REPLY_DONE && tries < 20) begin
+      if (tries > 1)
+        read_ok(REG_SNAP, status);
+      reg_write(REG_TARGET, target, reply);
+      if (reply === REPLY_REFUSED && status[10] !== 1'b1)
+        fail($sformatf("%s: TARGET write refused after SNAP read %04h", what, status));
+      tries++;
+    end
+    if (reply !== REPLY_DONE)
+      fail($sformatf("%s: TARGET write still replied %0d after %0d tries", what, reply, tries));
+    note($sformatf("%s: TARGET write done on try %0d", what, tries));
+  endtask
+
+  // all 64 levels from one TARGET: the one the fill used or the one written after it
+  task automatic expect_one_target(input logic [15:0] filled, input logic [15:0] written, input string what);
+    logic [15:0] status;
+    logic [15:0] value;
+    logic [15:0] old_level;
+    logic [15:0] new_level;
+    int from_filled;
+    int from_written;
+
+    // past the end of any fill still running
+    wait_cycles(4 * 128);
+    snapshot(2'b10, status);
+    from_filled = 0;
+    from_written = 0;
+    for (int l = 0; l < 64; l++) begin
+      read_ok(REG_LEVEL + 8'(l), value);
+      old_level = fill_level(filled, l);
+      new_level = fill_level(written, l);
+      from_filled += int'(value === old_level);
+      from_written += int'(value === new_level);
+      if (value !== old_level && value !== new_level)
+        note($sformatf("%s: LEVEL[%0d] reads %0d, %0d from TARGET %04h, %0d from %04h", what, l, $signed(value[9:0]),
+                       $signed(old_level[9:0]), filled, $signed(new_level[9:0]), written));
+    end
+    if (from_filled != 64 && from_written != 64)
+      fail($sformatf("%s: %0d levels hold the fill of TARGET %04h and %0d that of %04h", what, from_filled, filled,
+                     from_written, written));
+  endtask
+
+  // rst_n asserted for 200 ns
+  task automatic pulse_reset_low();
+    rst_n = 1'b0;
+    @(negedge clk_ring);
+    ring_must_be_idle = 1'b1;
+    #(200.0);
+  endtask
+
+  // a frame whose byte 0 is taken on the last clk_ring edge with the ring in reset is dropped whole
+  task automatic frame_at_ring_release();
+    logic [39:0] straddling;
+    int passed;
+    straddling = {header(CMD_READ, 3'd0), REG_LEVEL + 8'd32, 8'h00, 8'h00, 8'h00};
+    pulse_reset_low();
+    @(negedge clk_ring);
+    #(0.21 * RING_PERIOD_NS);
+    rst_n = 1'b1;
+    ring_must_be_idle = 1'b0;
+    fragments_allowed = 1'b1;
+
+    // the ring leaves reset on the second clk_ring edge after the clk_h release, 16 clk_1x edges after rst_n
+    repeat (16) @(posedge clk_1x);
+    @(posedge clk_ring);
+    @(negedge clk_ring);
+    passed = 0;
+    for (int i = 4; i >= 0; i--) begin
+      ring_in_valid = 1'b1;
+      ring_in_data = straddling[8 * i +: 8];
+      @(negedge clk_ring);
+      passed += int'(ring_out_valid === 1'b1);
+    end
+    ring_in_valid = 1'b0;
+    repeat (2) begin
+      @(negedge clk_ring);
+      passed += int'(ring_out_valid === 1'b1);
+    end
+    if (passed != 0)
+      fail($sformatf("%0d bytes of a frame running at the ring release left on ring_out", passed));
+    fragments_allowed = 1'b0;
+    expect_read(REG_CTRL, CTRL_RESET, "CTRL after a frame running at the ring release");
+  endtask
+
   task automatic run_ring();
     logic [15:0] value;
     logic [15:0] written;
@@ -1564,6 +1825,18 @@
     expect_read(REG_PHASE, 16'h1234, "PHASE with zero input and kp 2");
     expect_read(REG_INTEG, 16'h0000, "INTEG with zero input");
     expect_read(REG_SLIPS, 16'h0000, "SLIPS with zero input");
+
+    // TARGET from the first frame after the ring release, then after a clk_q soft reset
+    pulse_reset_low();
+    release_reset();
+    write_during_fill(16'h0810, "after rst_n");
+    expect_one_target(16'h0408, 16'h0810, "after rst_n");
+    write_ok(REG_CTRL, CTRL_RESET | CTRL_SOFT_Q);
+    write_ok(REG_CTRL, CTRL_RESET);
+    write_during_fill(16'h0408, "after a clk_q soft reset");
+    expect_one_target(16'h0810, 16'h0408, "after a clk_q soft reset");
+
+    frame_at_ring_release();
   endtask
 
   // watchdog
