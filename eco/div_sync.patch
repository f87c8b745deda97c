diff -ruN a/tests/div_sync/div_sync_tb.sv b/tests/div_sync/div_sync_tb.sv
--- a/tests/div_sync/div_sync_tb.sv
+++ b/tests/div_sync/div_sync_tb.sv
@@ -2,7 +2,9 @@
 
 module div_sync_tb;
 
-  localparam realtime SETTLE_NS = 400.0;
+  // release 1.2 offers no pair before the level tracker's first one, clk_q edge 198 after the
+  // clk_q release (about 800 ns after rst_n), so the first div_sync comes after that
+  localparam realtime SETTLE_NS = 1000.0;
   localparam realtime WATCH_NS = 400.0;
   localparam int MIN_PORT_CHANGES = 20;
   localparam int MAX_MISS_LINES = 8;
