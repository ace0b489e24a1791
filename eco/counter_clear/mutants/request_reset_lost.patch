--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -106,10 +106,8 @@
   assign counter_hit[3] = axi_awaddr[7:2] == LOAD_STALL_COUNT_WORD;
   assign counter_hit[4] = axi_awaddr[7:2] == RESULT_STALL_COUNT_WORD;
 
-  always_ff @(posedge aclk or negedge rst_n)
-    if (!rst_n)
-      counter_clear <= 5'd0;
-    else if (write_fire)
+  always_ff @(posedge aclk)
+    if (write_fire)
       counter_clear <= counter_hit;
     else
       counter_clear <= 5'd0;
