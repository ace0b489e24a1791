--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -49,7 +49,7 @@
 
     clock_gate u_counter_gate (
       .clk         (clk),
-      .enable      (event_pulse[e] | clear[e]),
+      .enable      (event_pulse[e] | counter_clear[e]),
       .test_enable (scan_en),
       .gated_clk   (counter_clk)
     );
