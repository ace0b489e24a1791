--- a/model/tupelo_model.py
+++ b/model/tupelo_model.py
@@ -269,3 +269,105 @@
         if request.last:
             tile += 1
     return results
+
+
+# EVENT COUNTERS
+
+COUNTER_MASK = (1 << 32) - 1
+COUNTER_ADDRESSES = (0x0C, 0x10, 0x14, 0x18, 0x1C)   # SAMPLE, TILE, REQ_STALL, LOAD_STALL, RESULT_STALL
+
+
+class EventCounters:
+    """The counters and their clear requests, one core_clk edge at a time; the even edges are aclk edges.
+
+    A reset is given as the level that its register samples at an edge, and holds the logic from just after
+    that edge. A write or read is the byte address that transfers at an aclk edge."""
+
+    def __init__(self):
+        self.counts = [0] * 5
+        self.requests = [0] * 5
+        self.clear_seen = 0
+        self.core_held = False
+        self.axi_held = False
+        self.edge = 0
+
+    def step(self, events, core_reset=False, axi_reset=False, write=None, read=None):
+        aclk_edge = self.edge % 2 == 0
+        if (write is not None or read is not None) and (not aclk_edge or self.axi_held):
+            raise ValueError(f"no AXI transfer can take place at core edge {self.edge}")
+        data = self.counts[COUNTER_ADDRESSES.index(read & 0xFC)] if read is not None else None
+
+        if not self.core_held:
+            clears = [request and not self.clear_seen for request in self.requests]
+            self.counts = [0 if clear else (count + event) & COUNTER_MASK
+                           for clear, count, event in zip(clears, self.counts, events)]
+            self.clear_seen = int(any(self.requests))
+        if aclk_edge:
+            self.requests = [int(write is not None and write & 0xFC == address) for address in COUNTER_ADDRESSES]
+
+        # Both reset registers act just after the edge, so a write at the edge that samples aresetn low
+        # never reaches the core.
+        if core_reset:
+            self.counts = [0] * 5
+            self.clear_seen = 0
+        self.core_held = core_reset
+        if aclk_edge:
+            if axi_reset:
+                self.requests = [0] * 5
+            self.axi_held = axi_reset
+        self.edge += 1
+        return data
+
+
+def run_counters(reads, events=None, writes=None, core_reset=(), axi_reset=()):
+    """Reads of a short stimulus: reads and writes map a core edge to a byte address, events is the set of
+    edges with an event on every counter (all of them by default), and a reset is the set of edges at which
+    its register samples it low."""
+    bank = EventCounters()
+    writes = writes or {}
+    results = {}
+    for edge in range(max(reads) + 1):
+        every = events is None or edge in events
+        data = bank.step([int(every)] * 5, edge in core_reset, edge in axi_reset, writes.get(edge), reads.get(edge))
+        if data is not None:
+            results[edge] = data
+    return results
+
+
+# Ordering cases of the counter clear. The write transfers at aclk edge W = core edge 10, so W + 1/2 is core
+# edge 11 and W + 1 is core edge 12. Each case gives its stimulus and the reads it must return.
+W = 10
+CLEAR_CASES = [
+    ("a read at W returns the value before the clear",
+     dict(writes={W: 0x0C}, reads={W: 0x0C}), {W: 10}),
+    ("a read at W + 1 returns 0, and the event at W + 1/2 is lost",
+     dict(writes={W: 0x0C}, reads={W + 2: 0x0C}), {W + 2: 0}),
+    ("a later read counts the events from W + 1 on, so a write clears exactly once",
+     dict(writes={W: 0x0C}, reads={W + 6: 0x0C}), {W + 6: 4}),
+    ("a closed clock gate still clears",
+     dict(writes={W: 0x10}, reads={W + 2: 0x10, W + 6: 0x10}, events={3}), {W + 2: 0, W + 6: 0}),
+    ("only the written counter clears, and bits 1:0 of the address are ignored",
+     dict(writes={W: 0x17}, reads={W + 2: 0x18, W + 4: 0x14}), {W + 2: 12, W + 4: 2}),
+    ("STATUS, the settings and unmapped addresses clear nothing",
+     dict(writes={W: 0x08, W + 6: 0x00, W + 12: 0x20}, reads={W + 14: 0x0C}), {W + 14: 24}),
+    ("a request inside a core reset does nothing",
+     dict(writes={W: 0x0C}, reads={W + 6: 0x0C}, core_reset=range(W - 2, W + 3)), {W + 6: 2}),
+    ("a core reset that ends between the two edges clears at W + 1",
+     dict(writes={W: 0x0C}, reads={W + 6: 0x0C}, core_reset=range(W - 4, W + 1)), {W + 6: 3}),
+    ("a write at the edge that first samples the core reset high clears at W + 1/2",
+     dict(writes={W: 0x0C}, reads={W + 6: 0x0C}, core_reset=range(W - 4, W)), {W + 6: 4}),
+    ("a core reset clears every counter",
+     dict(reads={W + 2: 0x1C, W + 6: 0x10}, core_reset={W}), {W + 2: 0, W + 6: 4}),
+    ("a write at the edge that samples aresetn low is discarded",
+     dict(writes={W: 0x0C}, reads={W + 6: 0x0C}, axi_reset={W}), {W + 6: 16}),
+    ("an AXI reset sampled at W + 1 comes after the clear",
+     dict(writes={W: 0x0C}, reads={W + 6: 0x0C}, axi_reset={W + 2}), {W + 6: 4}),
+]
+
+
+def check_counter_clear():
+    for name, stimulus, expected in CLEAR_CASES:
+        reads = run_counters(**stimulus)
+        if reads != expected:
+            raise AssertionError(f"counter clear, {name}: reads {reads}, expected {expected}")
+    return True
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -414,6 +414,7 @@
 def generate(folder, weight_bits):
     model.check_log2_table()
     model.check_storage_map()
+    model.check_counter_clear()
     folder.mkdir(parents=True, exist_ok=True)
     tiles = make_tiles()
     if len(tiles) > MAX_TILES:
