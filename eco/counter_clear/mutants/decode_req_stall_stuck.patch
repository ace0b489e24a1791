--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -102,7 +102,7 @@
 
   assign counter_hit[0] = axi_awaddr[7:2] == SAMPLE_COUNT_WORD;
   assign counter_hit[1] = axi_awaddr[7:2] == TILE_COUNT_WORD;
-  assign counter_hit[2] = axi_awaddr[7:2] == REQ_STALL_COUNT_WORD;
+  assign counter_hit[2] = 1'b0;
   assign counter_hit[3] = axi_awaddr[7:2] == LOAD_STALL_COUNT_WORD;
   assign counter_hit[4] = axi_awaddr[7:2] == RESULT_STALL_COUNT_WORD;
 
