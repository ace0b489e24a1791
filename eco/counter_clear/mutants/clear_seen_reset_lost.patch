--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -35,11 +35,8 @@
   logic              clear_seen;
   logic [EVENTS-1:0] clear;
 
-  always_ff @(posedge clk or negedge rst_n)
-    if (!rst_n)
-      clear_seen <= 1'b0;
-    else
-      clear_seen <= |counter_clear;
+  always_ff @(posedge clk)
+    clear_seen <= |counter_clear;
 
   assign clear = clear_seen ? '0 : counter_clear;
 
