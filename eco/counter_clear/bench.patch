--- a/tb/tupelo_tb.sv
+++ b/tb/tupelo_tb.sv
@@ -150,6 +150,7 @@
   bit           s_res_ready = 1'b0;
   logic [45:0]  s_res_data = '0;
   bit           s_awvalid = 1'b0;
+  logic [7:0]   s_awaddr = '0;
   bit           s_awready = 1'b0;
   bit           s_wvalid = 1'b0;
   bit           s_wready = 1'b0;
@@ -182,6 +183,7 @@
     if (aclk) begin
       s_aresetn = aresetn;
       s_awvalid = axi_awvalid;
+      s_awaddr = axi_awaddr;
       s_awready = axi_awready;
       s_wvalid = axi_wvalid;
       s_wready = axi_wready;
@@ -252,6 +254,14 @@
 
   int unsigned counts [5];                         // sample, tile, request stall, load stall, result stall
   int unsigned counts_before [5];
+  logic [4:0]  counter_events = '0;
+
+  // counter clears
+  bit [4:0]    clear_waiting = '0;                 // a counter write whose clear has not acted yet
+  int          clear_write [5];                    // aclk edge of the counter's last write
+  int          clear_edge [5];                     // core edge at which that write cleared it, -1 for none
+  int unsigned clear_from [5];                     // the count it cleared
+  bit [4:0]    clear_dropped = '0;                 // an event fell on the clear edge
   logic [4:0]  status_now = '0;
   logic [4:0]  status_before = '0;
 
@@ -271,6 +281,12 @@
     return rows[row][152:107];
   endfunction
 
+  function automatic int counter_index(logic [7:0] address);
+    if (address[7:2] >= SAMPLE_COUNT[7:2] && address[7:2] <= RESULT_STALL_COUNT[7:2])
+      return int'(address[7:2] - SAMPLE_COUNT[7:2]);
+    return -1;
+  endfunction
+
   // EDGE ACCOUNTING
   task automatic account_edge();
     int  n = cycle;
@@ -384,13 +400,25 @@
       fail($sformatf("%0d requests outstanding", scoreboard_row.size()));
 
     // counters, status and figures
+    // A write clears its counter at the first of the two core edges after W
+    // that is out of core reset, and an event at that edge is lost.
     counts_before = counts;
+    counter_events = {s_res_valid && !s_res_ready, s_load_valid && !s_load_ready,
+                      s_req_valid && !s_req_ready && resident_before, commit_now, req_fire};
+    for (int i = 0; i < 5; i++) begin
+      bit clear = clear_waiting[i] && !core_held;
+      if (clear || n >= clear_write[i] + 2)
+        clear_waiting[i] = 1'b0;
+      if (clear) begin
+        clear_edge[i] = n;
+        clear_from[i] = counts[i];
+        clear_dropped[i] = counter_events[i];
+        counts[i] = 0;
+      end else if (!core_held) begin
+        counts[i] += 32'(counter_events[i]);
+      end
+    end
     if (!core_held) begin
-      counts[0] += 32'(req_fire);
-      counts[1] += 32'(commit_now);
-      counts[2] += 32'(s_req_valid && !s_req_ready && resident_before);
-      counts[3] += 32'(s_load_valid && !s_load_ready);
-      counts[4] += 32'(s_res_valid && !s_res_ready);
       if (checks_on) begin
         stall_cycles += int'(s_req_valid && !s_req_ready && resident_before && s_res_ready);
         load_stall_cycles += int'(s_load_valid && !s_load_ready);
@@ -451,6 +479,13 @@
         if (n == axi_release_edge + 2 && s_arready)
           fail("axi_arready rose at the first aclk edge after the AXI reset release");
       end
+      // A write at the edge that samples aresetn low is discarded.
+      if (!axi_held && s_awvalid && s_awready && s_wvalid && s_wready && counter_index(s_awaddr) >= 0) begin
+        int index = counter_index(s_awaddr);
+        clear_write[index] = n;
+        clear_edge[index] = -1;
+        clear_waiting[index] = s_aresetn;
+      end
       b_waiting = s_bvalid && !s_bready && s_aresetn;
       r_waiting = s_rvalid && !s_rready && s_aresetn;
       r_waiting_data = s_rdata;
@@ -658,17 +693,24 @@
   endtask
 
   task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
-    int waited = 0;
+    int read_edge;
     aclk_slot();
     axi_araddr = address;
     axi_arvalid = 1'b1;
     axi_rready = 1'b1;
+    finish_read(address, data, read_edge);
+  endtask
+
+  // The read address is already offered; returns the edge at which it transfers.
+  task automatic finish_read(input logic [7:0] address, output logic [31:0] data, output int read_edge);
+    int waited = 0;
     do begin
       aclk_slot();
       waited++;
     end while (!(s_arvalid && s_arready) && waited < AXI_TIMEOUT);
     if (waited >= AXI_TIMEOUT)
       abort_run($sformatf("AXI read of %h was never accepted", address));
+    read_edge = cycle;
     read_counts = counts_before;
     read_status = status_before;
     axi_arvalid = 1'b0;
@@ -718,6 +760,139 @@
       fail($sformatf("STATUS reads %h, expected %h", data, expected));
   endtask
 
+  // COUNTER CLEAR CASES
+  localparam int NO_CLEAR      = 0;                // expected clear edge, after W
+  localparam int CLEAR_AT_HALF = 1;
+  localparam int CLEAR_AT_NEXT = 2;
+  localparam int ANY_EVENT     = -1;
+
+  localparam int PLAIN                = 0;         // what happens around the write
+  localparam int CORE_RELEASE_AT_W    = 1;
+  localparam int CORE_RELEASE_AT_HALF = 2;
+  localparam int LAST_AT_HALF         = 3;
+  localparam int AXI_RESET_AT_W       = 4;
+  localparam int AXI_RESET_AT_NEXT    = 5;
+
+  logic [31:0] clear_data [5] = '{32'h0, 32'hFFFF_FFFF, 32'h1, 32'hA5A5_5A5A, 32'h8000_0000};
+  logic [3:0]  clear_strobe [5] = '{4'h0, 4'hF, 4'h1, 4'h8, 4'h6};
+  string       counter_name [5] = '{"SAMPLE_COUNT", "TILE_COUNT", "REQ_STALL_COUNT", "LOAD_STALL_COUNT",
+                                    "RESULT_STALL_COUNT"};
+
+  function automatic string read_at(int delay);
+    if (delay == 0)
+      return "read at W";
+    return $sformatf("read at W + %0d", delay);
+  endfunction
+
+  // A write to a counter address at aclk edge W and one read of that counter,
+  // read_delay aclk cycles after W (after the AXI reset for the AXI cases).
+  task automatic clear_case(input string label, input logic [7:0] address, input logic [31:0] data,
+                            input logic [3:0] strobe, input int read_delay, input int around,
+                            input int expect_clear, input int expect_event);
+    int          index = counter_index(address);
+    int          write_edge;
+    int          read_edge;
+    int          waited = 0;
+    bit          axi_case = around == AXI_RESET_AT_W || around == AXI_RESET_AT_NEXT;
+    logic [31:0] value;
+    string       outcome;
+
+    aclk_slot();
+    axi_awaddr = address;
+    axi_wdata = data;
+    axi_wstrb = strobe;
+    axi_awvalid = 1'b1;
+    axi_wvalid = 1'b1;
+    axi_bready = 1'b1;
+    axi_araddr = address;
+    axi_rready = 1'b1;
+    while (!(axi_awready && axi_wready) && waited < AXI_TIMEOUT) begin
+      aclk_slot();
+      waited++;
+    end
+    if (waited >= AXI_TIMEOUT)
+      abort_run($sformatf("clear case %s: the write to %h was never ready", label, address));
+
+    // the write transfers at the next aclk edge
+    if (read_delay == 0 && !axi_case)
+      axi_arvalid = 1'b1;
+    if (around == AXI_RESET_AT_W)
+      aresetn = 1'b0;
+    if (around == LAST_AT_HALF)
+      mark_edge = cycle + 3;
+    if (around == CORE_RELEASE_AT_W) begin
+      @(tick);
+      core_rst_n = 1'b1;
+    end
+    aclk_slot();
+    write_edge = cycle;
+    if (!(s_awvalid && s_awready && s_wvalid && s_wready))
+      fail($sformatf("clear case %s: the write did not transfer at edge %0d", label, write_edge));
+    axi_awvalid = 1'b0;
+    axi_wvalid = 1'b0;
+    if (around == CORE_RELEASE_AT_HALF)
+      core_rst_n = 1'b1;
+    if (around == AXI_RESET_AT_NEXT)
+      aresetn = 1'b0;
+
+    if (read_delay == 0 && !axi_case) begin
+      if (!(s_arvalid && s_arready))
+        fail($sformatf("clear case %s: the read did not transfer at W", label));
+      read_edge = cycle;
+      read_counts = counts_before;
+      axi_arvalid = 1'b0;
+      waited = 0;
+      do begin
+        aclk_slot();
+        waited++;
+      end while (!(s_rvalid && s_rready) && waited < AXI_TIMEOUT);
+      value = s_rdata;
+    end else begin
+      if (axi_case) begin
+        repeat (3) aclk_slot();
+        aresetn = 1'b1;
+      end else begin
+        repeat (read_delay - 1) aclk_slot();
+      end
+      axi_arvalid = 1'b1;
+      finish_read(address, value, read_edge);
+    end
+    if (!axi_case && read_edge != write_edge + 2 * read_delay)
+      fail($sformatf("clear case %s: the read transferred at edge %0d, planned %0d", label, read_edge,
+                     write_edge + 2 * read_delay));
+    waited = 0;
+    while (axi_bvalid && waited < AXI_TIMEOUT) begin
+      aclk_slot();
+      waited++;
+    end
+
+    // outcome against the case and against the bench's counts
+    if (expect_clear == NO_CLEAR) begin
+      if (clear_edge[index] != -1)
+        fail($sformatf("clear case %s: %s cleared at edge %0d, expected no clear", label, counter_name[index],
+                       clear_edge[index]));
+      outcome = "not cleared";
+    end else begin
+      if (clear_edge[index] != write_edge + expect_clear)
+        fail($sformatf("clear case %s: %s cleared at edge %0d, expected %0d", label, counter_name[index],
+                       clear_edge[index], write_edge + expect_clear));
+      if (expect_event != ANY_EVENT && clear_dropped[index] != expect_event)
+        fail($sformatf("clear case %s: the case needs %s event at the clear edge", label,
+                       expect_event ? "an" : "no"));
+      if (read_delay == 1 && !axi_case && value !== 32'd0)
+        fail($sformatf("clear case %s: the read at W + 1 returned %0d", label, value));
+      outcome = $sformatf("cleared from %0d at W + %0s", clear_from[index],
+                          expect_clear == CLEAR_AT_HALF ? "1/2" : "1");
+      if (clear_dropped[index])
+        outcome = {outcome, " with its event lost"};
+    end
+    if (value !== read_counts[index])
+      fail($sformatf("clear case %s: %s reads %0d, expected %0d", label, counter_name[index], value,
+                     read_counts[index]));
+    $display("clear case %s: %s written %h/%h at edge %0d, %s, read at edge %0d returns %0d", label,
+             counter_name[index], data, strobe, write_edge, outcome, read_edge, value);
+  endtask
+
   task automatic program_segment(int segment);
     write_register(LOD_BIAS, 32'(segment_bias[segment]));
     write_register(LEVEL_CLAMP, 32'(segment_clamp[segment]));
@@ -857,7 +1032,9 @@
   bit res_pattern = 1'b0;
 
   task automatic run_core_reset();
-    int reset_edge;
+    int          reset_edge;
+    int          read_edge;
+    logic [31:0] value;
     start_bench();
     queue_tile(0, 0, 0);
     begin_segment(0);
@@ -891,12 +1068,15 @@
     check_register(LEVEL_CLAMP, 32'(segment_clamp[1]));
     check_counters();
     check_status(5'b00000);
+    for (int i = 0; i < 5; i++)
+      clear_case("in core reset", SAMPLE_COUNT + 8'(4 * i), clear_data[i], clear_strobe[4 - i], 1, PLAIN, NO_CLEAR,
+                 0);
     while (cycle < reset_edge + 40)
       @(tick);
 
-    core_rst_n = 1'b1;
+    // the reset ends between the two core edges of a clear, with a quad waiting
     queue_tile(3, 0, 0);
-    wait_cycles(4);
+    clear_case("core reset ends at W + 1/2", LOAD_STALL_COUNT, 32'h0, 4'hF, 2, CORE_RELEASE_AT_HALF, CLEAR_AT_NEXT, 1);
     if (first_quad_after_release != release_edge + 2)
       fail($sformatf("first quad after the core reset at edge %0d, release sampled at edge %0d",
                      first_quad_after_release, release_edge));
@@ -906,6 +1086,52 @@
     wait_segments_done(2);
     check_counters();
 
+    // Short resets that end at W or at W + 1/2 of a clear, each with a quad
+    // offered across the release. Only the load stall has an event there.
+    for (int i = 0; i < 5; i++)
+      for (int half = 0; half < 2; half++) begin
+        core_rst_n = 1'b0;
+        wait_cycles(4);
+        queue_tile(i % 4, 0, 0);
+        clear_case(half ? "core reset ends at W + 1/2" : "core reset ends at W", SAMPLE_COUNT + 8'(4 * i),
+                   clear_data[(i + half) % 5], clear_strobe[i], 1, half ? CORE_RELEASE_AT_HALF : CORE_RELEASE_AT_W,
+                   half ? CLEAR_AT_NEXT : CLEAR_AT_HALF, i == 3);
+        if (first_quad_after_release != release_edge + 2)
+          fail($sformatf("first quad after the core reset at edge %0d, release sampled at edge %0d",
+                         first_quad_after_release, release_edge));
+      end
+    wait_cycles(20);
+    check_counters();
+
+    // Both resets end at the same aclk edge A with a quad offered. The request
+    // flops leave reset with clear_seen low, and the load stall at A + 1/2 must
+    // still be counted.
+    core_rst_n = 1'b0;
+    aresetn = 1'b0;
+    wait_cycles(4);
+    queue_tile(0, 0, 0);
+    aclk_slot();
+    @(tick);
+    core_rst_n = 1'b1;
+    aresetn = 1'b1;
+    aclk_slot();
+    axi_araddr = LOAD_STALL_COUNT;
+    axi_arvalid = 1'b1;
+    axi_rready = 1'b1;
+    finish_read(LOAD_STALL_COUNT, value, read_edge);
+    if (axi_release_edge != release_edge)
+      fail($sformatf("core reset released at edge %0d, AXI reset at edge %0d", release_edge, axi_release_edge));
+    if (first_quad_after_release != release_edge + 2)
+      fail($sformatf("first quad after both resets at edge %0d, release sampled at edge %0d",
+                     first_quad_after_release, release_edge));
+    if (read_counts[3] != 1)
+      fail($sformatf("the case needs one load stall before the read, the bench counts %0d", read_counts[3]));
+    if (value !== read_counts[3])
+      fail($sformatf("LOAD_STALL_COUNT reads %0d after both resets, expected %0d", value, read_counts[3]));
+    $display("reset case both resets end at edge %0d: a quad waits at A + 1/2, %s read at edge %0d returns %0d",
+             release_edge, counter_name[3], read_edge, value);
+    check_counters();
+
     // a second reset with the reset register bypassed
     test_mode = 1'b1;
     wait_cycles(2);
@@ -1010,6 +1236,31 @@
     if (stall_cycles != stalls_before)
       fail("the core stalled during the AXI reset");
 
+    // clears around AXI resets, once result and request stalls are counted
+    res_ready = 1'b0;
+    wait_cycles(30);
+    res_ready = 1'b1;
+    for (int i = 0; i < 5; i++) begin
+      clear_case("AXI reset sampled at W", SAMPLE_COUNT + 8'(4 * i), clear_data[i], clear_strobe[i], 0,
+                 AXI_RESET_AT_W, NO_CLEAR, 0);
+      clear_case("AXI reset sampled at W + 1", SAMPLE_COUNT + 8'(4 * i), clear_data[4 - i], clear_strobe[i], 0,
+                 AXI_RESET_AT_NEXT, CLEAR_AT_HALF, ANY_EVENT);
+    end
+
+    // a clear offered during an AXI reset transfers at the first edge it can
+    aclk_slot();
+    aresetn = 1'b0;
+    fork
+      begin
+        repeat (3) aclk_slot();
+        aresetn = 1'b1;
+      end
+    join_none
+    clear_case("first write after an AXI reset", SAMPLE_COUNT, 32'hFFFF_FFFF, 4'hF, 1, PLAIN, CLEAR_AT_HALF, ANY_EVENT);
+    if (clear_write[0] != axi_release_edge + 4)
+      fail($sformatf("the first write after the AXI reset transferred at edge %0d, release sampled at edge %0d",
+                     clear_write[0], axi_release_edge));
+
     wait_segments_done(4);
     check_counter(0);
     finish_run();
@@ -1242,13 +1493,73 @@
     wait_cycles(10);
     check_status(5'b10101);
     check_counters();
-    mark_edge = cycle + 1;
-    wait_segments_done(5);
+
+    // Requests pause here, so that the tile keeps rows for the cases below.
     res_pattern = 1'b0;
     res_ready = 1'b1;
+    req_pause = 1'b1;
+    while (scoreboard_row.size() > 0 || req_valid)
+      @(tick);
+    wait_cycles(4);
+
+    // writes that clear no counter, among them the unmapped words that differ
+    // from a counter's word in one upper address bit
+    axi_write(STATUS, 32'hFFFF_FFFF, 4'hF, write_edge);
+    check_status(5'b10101);
+    axi_write(LOD_BIAS, 32'h55, 4'h0, write_edge);
+    axi_write(8'h20, 32'hFFFF_FFFF, 4'hF, write_edge);
+    for (int bit_index = 5; bit_index < 8; bit_index++)
+      for (int i = 0; i < 5; i++)
+        axi_write((SAMPLE_COUNT + 8'(4 * i)) | 8'(1 << bit_index), clear_data[i], clear_strobe[i], write_edge);
+    check_counters();
+
+    // clears with every counter's clock gate closed
+    clear_case("gate closed, read at W", TILE_COUNT + 8'h3, 32'h0, 4'h0, 0, PLAIN, CLEAR_AT_HALF, 0);
+    for (int i = 0; i < 5; i++)
+      if (i != 1)
+        clear_case("gate closed, read at W + 1", SAMPLE_COUNT + 8'(4 * i + i % 4), clear_data[i], clear_strobe[i], 1,
+                   PLAIN, CLEAR_AT_HALF, 0);
+    check_counters();
+
+    // requests at full rate
+    req_pause = 1'b0;
+    wait_cycles(20);
+    clear_case("sample at every edge, read at W", SAMPLE_COUNT, 32'hFFFF_FFFF, 4'hF, 0, PLAIN, CLEAR_AT_HALF, 1);
+    clear_case("sample at every edge, read at W + 1", SAMPLE_COUNT, 32'h0, 4'h0, 1, PLAIN, CLEAR_AT_HALF, 1);
+    clear_case("sample at every edge, read at W + 3", SAMPLE_COUNT, 32'h1, 4'h1, 3, PLAIN, CLEAR_AT_HALF, 1);
+
+    // result and request stalls at every edge
+    res_ready = 1'b0;
+    wait_cycles(30);
+    for (int delay = 0; delay < 4; delay++)
+      if (delay != 2) begin
+        clear_case({"stall at every edge, ", read_at(delay)}, REQ_STALL_COUNT, clear_data[delay], clear_strobe[delay],
+                   delay, PLAIN, CLEAR_AT_HALF, 1);
+        clear_case({"stall at every edge, ", read_at(delay)}, RESULT_STALL_COUNT, clear_data[delay + 1],
+                   clear_strobe[delay + 1], delay, PLAIN, CLEAR_AT_HALF, 1);
+      end
+    res_ready = 1'b1;
+    wait_cycles(20);
+
+    // the commit at W + 1/2, which the last request of the tile sets
+    clear_case("commit at W + 1/2", TILE_COUNT, 32'hFFFF_FFFF, 4'h8, 1, LAST_AT_HALF, CLEAR_AT_HALF, 1);
+    wait_segments_done(5);
     wait_cycles(30);
     check_status(5'b00001);
     check_counters();
+
+    // load stalls at every edge: a built tile waits for a last request that
+    // never comes, and the next one is offered
+    queue_tile(0, 0, 0);
+    wait_tiles_loaded(4);
+    wait_built();
+    queue_tile(1, 0, 0);
+    wait_cycles(10);
+    for (int delay = 0; delay < 4; delay++)
+      if (delay != 2)
+        clear_case({"load stall at every edge, ", read_at(delay)}, LOAD_STALL_COUNT, clear_data[(delay + 2) % 5],
+                   clear_strobe[delay], delay, PLAIN, CLEAR_AT_HALF, 1);
+    check_counters();
     finish_run();
   endtask
 
@@ -1398,6 +1709,8 @@
   initial begin
     counts = '{default: 0};
     counts_before = '{default: 0};
+    clear_write = '{default: -100};
+    clear_edge = '{default: -1};
     foreach (follow[i])
       follow[i] = -1;
     foreach (row_latency[i])
