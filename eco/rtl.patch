diff -ruN a/rtl/level_tracker.sv b/rtl/level_tracker.sv
--- a/rtl/level_tracker.sv
+++ b/rtl/level_tracker.sv
@@ -7,7 +7,9 @@
   input  logic [5:0]   pair_u,
   input  logic [15:0]  pair_y,
   input  logic [1:0]   pair_valid,
-  output logic [639:0] levels
+  output logic [639:0] levels,
+  output logic         fill_busy,
+  output logic         started
 );
 
   localparam int TRACK_LAG = 37;
@@ -28,8 +30,6 @@
 
   // fill and start
   logic [7:0]  start_count;
-  logic        started;
-  logic        fill_busy;
   logic [6:0]  fill_addr;
   logic [5:0]  fill_level;
   logic signed [4:0]  amp_new;
diff -ruN a/rtl/output_port.sv b/rtl/output_port.sv
--- a/rtl/output_port.sv
+++ b/rtl/output_port.sv
@@ -2,6 +2,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        phase_set,
+  input  logic        tracker_started,
   input  logic [5:0]  pair_u,
   input  logic [9:0]  pair_rel,
   input  logic [1:0]  pair_valid,
@@ -23,6 +24,7 @@
   logic [9:0]  write_pointer;
   logic [9:0]  read_pointer;
   logic [9:0]  occupancy;
+  logic [9:0]  occupancy_next;
   logic        ram_empty;
 
   logic        issue;
@@ -46,7 +48,7 @@
 
   // write side
   assign pair_word    = {pair_rel[9:5], pair_u[5:3], pair_rel[4:0], pair_u[2:0]};
-  assign pair_offered = phase_seen & (pair_valid == 2'b11);
+  assign pair_offered = rst_n & phase_seen & tracker_started & (pair_valid == 2'b11);
   assign take         = out_valid & fmt_ready;
   assign write_ok     = pair_offered & ((occupancy != DEPTH) | take);
 
@@ -85,7 +87,7 @@
         write_pointer <= write_pointer + 10'd1;
       if (issue)
         read_pointer <= read_pointer + 10'd1;
-      occupancy <= occupancy + 10'(write_ok) - 10'(take);
+      occupancy <= occupancy_next;
 
       if (ram_out_accept) begin
         ram_out_valid <= issue;
@@ -105,6 +107,8 @@
     end
   end
 
+  assign occupancy_next = occupancy + 10'(write_ok) - 10'(take);
+
   // the register alone would show its power-up value until clk_q runs
   assign fmt_valid = out_valid & rst_n;
 
@@ -116,8 +120,8 @@
     end else begin
       if (pair_offered && !write_ok && st_fifo_drops != 16'hFFFF)
         st_fifo_drops <= st_fifo_drops + 16'd1;
-      if (occupancy > st_fifo_high)
-        st_fifo_high <= occupancy;
+      if (occupancy_next > st_fifo_high)
+        st_fifo_high <= occupancy_next;
     end
   end
 
diff -ruN a/rtl/reset_ctrl.sv b/rtl/reset_ctrl.sv
--- a/rtl/reset_ctrl.sv
+++ b/rtl/reset_ctrl.sv
@@ -8,6 +8,7 @@
   input  logic       soft_rst_1x,
   input  logic       soft_rst_h,
   input  logic       soft_rst_q,
+  input  logic       fill_busy_q,
   output logic       rst_gen_n,
   output logic       rst_1x_n,
   output logic       rst_h_n,
@@ -106,7 +107,7 @@
   end
 
   always_ff @(posedge clk_q) begin
-    in_reset_q <= ~rst_q_n;
+    in_reset_q <= ~rst_q_n | fill_busy_q;
   end
 
   sync_2ff u_busy_1x (
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -17,6 +17,8 @@
   localparam logic [1:0] CMD_WRITE = 2'd1;
   localparam logic [1:0] CMD_READ  = 2'd2;
 
+  localparam logic [2:0] SKIP = 3'd7;
+
   localparam logic [1:0] REPLY_DONE  = 2'd1;
   localparam logic [1:0] REPLY_ERROR = 2'd3;
 
@@ -33,12 +35,13 @@
   logic [7:0] next_out;
 
   // byte position in the frame, 5 for bytes past the reply
+  // a frame that is already running at the release is skipped to its end
   always_ff @(posedge clk) begin
     if (!rst_n)
-      position <= 3'd0;
+      position <= in_valid ? SKIP : 3'd0;
     else if (!in_valid)
       position <= 3'd0;
-    else if (position != 3'd5)
+    else if (position != 3'd5 && position != SKIP)
       position <= position + 3'd1;
   end
 
@@ -117,7 +120,7 @@
       out_valid <= 1'b0;
     end else begin
       out_data  <= next_out;
-      out_valid <= in_valid;
+      out_valid <= in_valid & (position != SKIP);
     end
   end
 
diff -ruN a/rtl/zanzibar_prml.sv b/rtl/zanzibar_prml.sv
--- a/rtl/zanzibar_prml.sv
+++ b/rtl/zanzibar_prml.sv
@@ -105,6 +105,10 @@
   logic [9:0]  st_fifo_high;
   logic [9:0]  st_fifo_level;
 
+  // level fill and tracking start
+  logic        level_fill_busy;
+  logic        level_started;
+
   clock_gen u_clkgen (
     .clk_1x        (clk_1x),
     .clk_ring      (clk_ring),
@@ -133,6 +137,7 @@
     .soft_rst_1x  (soft_rst_1x),
     .soft_rst_h   (soft_rst_h),
     .soft_rst_q   (soft_rst_q),
+    .fill_busy_q  (level_fill_busy),
     .rst_gen_n    (rst_gen_n),
     .rst_1x_n     (rst_1x_n),
     .rst_h_n      (rst_h_n),
@@ -221,7 +226,9 @@
     .pair_u       (pair_u),
     .pair_y       (pair_y),
     .pair_valid   (pair_valid),
-    .levels       (levels)
+    .levels       (levels),
+    .fill_busy    (level_fill_busy),
+    .started      (level_started)
   );
 
   coef_engine #(.EQ_TAPS(EQ_TAPS)) u_coef (
@@ -243,18 +250,19 @@
   );
 
   output_port u_output (
-    .clk           (clk_q),
-    .rst_n         (rst_q_n),
-    .phase_set     (phase_set),
-    .pair_u        (pair_u),
-    .pair_rel      (pair_rel),
-    .pair_valid    (pair_valid),
-    .fmt_ready     (fmt_ready),
-    .fmt_data      (fmt_data),
-    .fmt_valid     (fmt_valid),
-    .st_fifo_drops (st_fifo_drops),
-    .st_fifo_high  (st_fifo_high),
-    .st_fifo_level (st_fifo_level)
+    .clk             (clk_q),
+    .rst_n           (rst_q_n),
+    .phase_set       (phase_set),
+    .tracker_started (level_started),
+    .pair_u          (pair_u),
+    .pair_rel        (pair_rel),
+    .pair_valid      (pair_valid),
+    .fmt_ready       (fmt_ready),
+    .fmt_data        (fmt_data),
+    .fmt_valid       (fmt_valid),
+    .st_fifo_drops   (st_fifo_drops),
+    .st_fifo_high    (st_fifo_high),
+    .st_fifo_level   (st_fifo_level)
   );
 
   register_ring #(.EQ_TAPS(EQ_TAPS)) u_ring (
