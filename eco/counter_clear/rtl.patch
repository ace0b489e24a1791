diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -41,7 +41,8 @@
   input  logic [31:0] tile_count,
   input  logic [31:0] req_stall_count,
   input  logic [31:0] load_stall_count,
-  input  logic [31:0] result_stall_count
+  input  logic [31:0] result_stall_count,
+  output logic [4:0]  counter_clear       // one aclk cycle after a write to a counter
 );
 
   // ADDRESS MAP
@@ -94,6 +95,25 @@
       end
     end
 
+  // COUNTER CLEARS
+  // A write to a counter's address clears it, whatever its data and strobes. The
+  // request is registered, so the core sees it for the whole aclk cycle after W.
+  logic [4:0] counter_hit;
+
+  assign counter_hit[0] = axi_awaddr[7:2] == SAMPLE_COUNT_WORD;
+  assign counter_hit[1] = axi_awaddr[7:2] == TILE_COUNT_WORD;
+  assign counter_hit[2] = axi_awaddr[7:2] == REQ_STALL_COUNT_WORD;
+  assign counter_hit[3] = axi_awaddr[7:2] == LOAD_STALL_COUNT_WORD;
+  assign counter_hit[4] = axi_awaddr[7:2] == RESULT_STALL_COUNT_WORD;
+
+  always_ff @(posedge aclk or negedge rst_n)
+    if (!rst_n)
+      counter_clear <= 5'd0;
+    else if (write_fire)
+      counter_clear <= counter_hit;
+    else
+      counter_clear <= 5'd0;
+
   // READ CHANNELS
   logic        read_fire;
   logic [31:0] read_value;
diff -ruN a/rtl/event_counters.sv b/rtl/event_counters.sv
--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -11,6 +11,10 @@
   input  logic        load_stall,
   input  logic        res_stall,
 
+  // CLEARS
+  input  logic [4:0]  counter_clear,      // aclk domain, high for two core edges
+  input  logic        bank_reset_n,       // register bank reset, aclk domain
+
   // COUNTS
   output logic [31:0] sample_count,
   output logic [31:0] tile_count,
@@ -26,13 +30,30 @@
 
   assign event_pulse = {res_stall, load_stall, req_stall, commit, req_fire};
 
+  // CLEAR EDGE
+  // A clear request from the register bank spans two core edges. clear_seen is
+  // set at the first of them, so each write clears its counter exactly once.
+  // Requests are ignored while the bank is in reset. A write at the edge that
+  // samples aresetn low then never clears, whatever the delay of the bank's
+  // asynchronous reset, because the bank reset is timed here as data.
+  logic              clear_seen;
+  logic [EVENTS-1:0] clear;
+
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n)
+      clear_seen <= 1'b0;
+    else
+      clear_seen <= |counter_clear;
+
+  assign clear = (clear_seen || !bank_reset_n) ? '0 : counter_clear;
+
   for (genvar e = 0; e < EVENTS; e++) begin : g_counter
     logic        counter_clk;
     logic [31:0] count;
 
     clock_gate u_counter_gate (
       .clk         (clk),
-      .enable      (event_pulse[e]),
+      .enable      (event_pulse[e] | clear[e]),
       .test_enable (scan_en),
       .gated_clk   (counter_clk)
     );
@@ -40,6 +61,8 @@
     always_ff @(posedge counter_clk or negedge rst_n)
       if (!rst_n)
         count <= '0;
+      else if (clear[e])
+        count <= '0;
       else
         count <= count + 32'd1;
 
diff -ruN a/rtl/tupelo_mip.sv b/rtl/tupelo_mip.sv
--- a/rtl/tupelo_mip.sv
+++ b/rtl/tupelo_mip.sv
@@ -493,6 +493,7 @@
   logic [31:0] req_stall_count;
   logic [31:0] load_stall_count;
   logic [31:0] result_stall_count;
+  logic [4:0]  counter_clear;
 
   event_counters u_counters (
     .clk                (core_clk),
@@ -503,6 +504,8 @@
     .req_stall          (req_stall),
     .load_stall         (load_stall),
     .res_stall          (res_stall),
+    .counter_clear      (counter_clear),
+    .bank_reset_n       (axi_reset_n),
     .sample_count       (sample_count),
     .tile_count         (tile_count),
     .req_stall_count    (req_stall_count),
@@ -538,7 +541,8 @@
     .tile_count         (tile_count),
     .req_stall_count    (req_stall_count),
     .load_stall_count   (load_stall_count),
-    .result_stall_count (result_stall_count)
+    .result_stall_count (result_stall_count),
+    .counter_clear      (counter_clear)
   );
 
   assign scan_out = '0;
