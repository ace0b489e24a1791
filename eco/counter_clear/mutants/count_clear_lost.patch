--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -57,8 +57,6 @@
     always_ff @(posedge counter_clk or negedge rst_n)
       if (!rst_n)
         count <= '0;
-      else if (clear[e])
-        count <= '0;
       else
         count <= count + 32'd1;
 
