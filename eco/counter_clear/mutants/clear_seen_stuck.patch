--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -39,7 +39,7 @@
     if (!rst_n)
       clear_seen <= 1'b0;
     else
-      clear_seen <= |counter_clear;
+      clear_seen <= 1'b0;
 
   assign clear = clear_seen ? '0 : counter_clear;
 
