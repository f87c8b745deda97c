diff -ruN a/tests/unit/ctl_tb.sv b/tests/unit/ctl_tb.sv
--- a/tests/unit/ctl_tb.sv
+++ b/tests/unit/ctl_tb.sv
@@ -111,6 +111,7 @@
     .soft_rst_1x  (soft_rst_1x),
     .soft_rst_h   (soft_rst_h),
     .soft_rst_q   (soft_rst_q),
+    .fill_busy_q  (1'b0),
     .rst_gen_n    (rst_gen_n),
     .rst_1x_n     (rst_1x_n),
     .rst_h_n      (rst_h_n),
@@ -121,19 +122,21 @@
     .ring_busy    (ring_busy)
   );
 
+  // the level tracker is not in this testbench: its fill is taken as ended and tracking as started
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
+    .tracker_started (1'b1),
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
