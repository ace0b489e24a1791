--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -41,7 +41,7 @@
     else
       clear_seen <= |counter_clear;
 
-  assign clear = (clear_seen || !bank_reset_n) ? '0 : counter_clear;
+  assign clear = (clear_seen || !bank_reset_n) ? counter_clear : '0;
 
   for (genvar e = 0; e < EVENTS; e++) begin : g_counter
     logic        counter_clk;
