--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -112,7 +112,7 @@
     else if (write_fire)
       counter_clear <= counter_hit;
     else
-      counter_clear <= 5'd0;
+      counter_clear <= counter_clear;
 
   // READ CHANNELS
   logic        read_fire;
