--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -58,7 +58,7 @@
       if (!rst_n)
         count <= '0;
       else if (clear[e])
-        count <= '0;
+        count <= count;
       else
         count <= count + 32'd1;
 
