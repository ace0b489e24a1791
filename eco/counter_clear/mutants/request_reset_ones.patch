--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -108,7 +108,7 @@
 
   always_ff @(posedge aclk or negedge rst_n)
     if (!rst_n)
-      counter_clear <= 5'd0;
+      counter_clear <= 5'h1F;
     else if (write_fire)
       counter_clear <= counter_hit;
     else
