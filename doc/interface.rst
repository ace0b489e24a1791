Tupelo-MIP interface
====================

The block has three valid/ready streams on the bottom edge (tile load, sample
request, result) in ``core_clk``, an AXI4-Lite slave on the left edge in
``aclk``, and clocks, resets and scan on the left edge. A stream transfer takes
place at a rising ``core_clk`` edge at which valid and ready are both high.
A source may lower valid or change its data before the transfer. The block
holds ``res_valid`` and ``res_data`` until the result transfers. Every stream
port is registered at the pins, and every ready output comes from a flip-flop.

Ports
-----

==============  ===  =====  =======  ==========================================================
port            dir  width  clock    meaning
==============  ===  =====  =======  ==========================================================
core_clk        in   1      --       115 MHz core clock
aclk            in   1      --       57.5 MHz AXI clock, phase-aligned with core_clk
core_rst_n      in   1      core     core reset, active low
aresetn         in   1      aclk     AXI reset, active low
load_data       in   128    core     one quad: word k at [32k+31:32k], texel (2qx + k mod 2, 2qy + k/2)
load_valid      in   1      core     quad valid
load_ready      out  1      core     quad accepted at an edge with load_valid high
req_data        in   107    core     request: u, v, Jacobian, tag, last (see the specification)
req_valid       in   1      core     request valid
req_ready       out  1      core     request accepted at an edge with req_valid high
res_data        out  46     core     Y [9:0], Cb [19:10], Cr [29:20], tag [45:30]
res_valid       out  1      core     result valid
res_ready       in   1      core     result taken at an edge with res_valid high
axi_awaddr      in   8      aclk     write address (bits [1:0] ignored)
axi_awvalid     in   1      aclk
axi_awready     out  1      aclk
axi_wdata       in   32     aclk
axi_wstrb       in   4      aclk     byte enables
axi_wvalid      in   1      aclk
axi_wready      out  1      aclk
axi_bresp       out  2      aclk     always OKAY (0)
axi_bvalid      out  1      aclk
axi_bready      in   1      aclk
axi_araddr      in   8      aclk     read address (bits [1:0] ignored)
axi_arvalid     in   1      aclk
axi_arready     out  1      aclk
axi_rdata       out  32     aclk
axi_rresp       out  2      aclk     always OKAY (0)
axi_rvalid      out  1      aclk
axi_rready      in   1      aclk
scan_en         in   1      --       scan shift enable, 0 in functional mode
test_mode       in   1      --       1 in scan modes: resets come straight from their ports
scan_in         in   8      --       chain inputs
scan_out        out  8      --       chain outputs (low until the chains are stitched)
==============  ===  =====  =======  ==========================================================

Bottom-edge pin order, left to right: ``load_data[0]`` to ``load_data[127]``,
``load_valid``, ``load_ready``, ``req_data[0]`` to ``req_data[106]``,
``req_valid``, ``req_ready``, ``res_data[0]`` to ``res_data[45]``,
``res_valid``, ``res_ready``.

Registers
---------

Addresses are byte addresses, and every register is 32 bits. Unused bits read
0. Writes to read-only or unmapped addresses are ignored, reads of unmapped
addresses return 0, and every response is OKAY. The table describes release
1.1, in which the event counters are of type WC: any write to a counter's
address clears it. The write data and ``axi_wstrb`` are ignored for a WC
register, so a write with no strobe set clears it too.

=======  ==================  ====  ========  ===============================================================
address  name                type  reset     fields
=======  ==================  ====  ========  ===============================================================
0x00     LOD_BIAS            RW    0         [7:0] signed bias in 1/16 level
0x04     LEVEL_CLAMP         RW    0x50      [2:0] MIN_LEVEL, [6:4] MAX_LEVEL; values above 5 act as 5
0x08     STATUS              RO    0         [0] TILE_RESIDENT, [1] LOADING, [2] BUILT (waiting to commit),
                                             [3] LAST_SEEN (a last request waits for the commit), [4] ROLE
                                             of the resident tile
0x0C     SAMPLE_COUNT        WC    0         requests transferred
0x10     TILE_COUNT          WC    0         tiles committed
0x14     REQ_STALL_COUNT     WC    0         cycles with req_valid high, req_ready low and a tile resident
0x18     LOAD_STALL_COUNT    WC    0         cycles with load_valid high and load_ready low
0x1C     RESULT_STALL_COUNT  WC    0         cycles with res_valid high and res_ready low
=======  ==================  ====  ========  ===============================================================

Counters are 32 bits and wrap. A core reset clears every counter, and a write
clears one. Edges are counted in ``aclk`` cycles from the edge W at which the
write transfers, so W + 1 is the next ``aclk`` edge and W + 1/2 is the
``core_clk`` edge between them. The counter clears at W + 1/2. An event at that
edge is not counted, and counting resumes at W + 1. In release 1.0 (commit
4e4c8b3) the counters are read-only and clear only on a core reset.

LOADING is set from the transfer of a tile's first quad to its build edge
(Q + 26), and BUILT from the build edge to the commit edge.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave takes one write and one read at a time.

* A write needs both ``axi_awvalid`` and ``axi_wvalid``. ``axi_awready`` and
  ``axi_wready`` rise together for one cycle once both are valid and no write
  response is pending, so address and data transfer at the same edge W. A
  control register changes at W, under ``axi_wstrb``, and a counter clears at
  W + 1/2. ``axi_bvalid`` rises just after W and stays until ``axi_bready``.
* A read: ``axi_arready`` is high while no read response is pending. The read
  data is sampled at the edge at which the address transfers, and ``axi_rvalid``
  rises just after that edge and stays until ``axi_rready``.

Ordering cases
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - request at the commit edge C
     - it reads the old tile; requests after C read the new one
   * - last request before the tile is built
     - ``req_ready`` falls after it and rises after the commit edge
   * - last request while no next tile is loading
     - ``req_ready`` stays low until a tile is loaded, built and committed
   * - request while no tile is resident
     - impossible: ``req_ready`` is low until the first commit
   * - quad after the 256th, before C + 4
     - impossible: ``load_ready`` is low from the 256th quad to C + 3
   * - write to LOD_BIAS or LEVEL_CLAMP at aclk edge W while requests are in
       flight
     - a request that transfers at core edge E uses the new value if
       E >= W - 2, counted in ``core_clk`` edges, the old one otherwise (the
       value is read in the lod stage)
   * - AXI read and write of one register at one edge
     - the read returns the old value
   * - counter read while counting
     - the value counts every event up to the core edge before the address
       transfer
   * - counter write at W with an event at every edge
     - the counter is 0 after W + 1/2, and the event at W + 1/2 is lost. Every
       event from W + 1 on is counted, so the write clears exactly once
   * - counter write at W with no event at W + 1/2
     - the counter clears all the same
   * - counter read whose address transfers at W
     - the events up to W - 1/2, as for any read; the event at W is counted and
       then cleared, so the events at W and W + 1/2 reach no read
   * - counter read at W + 1
     - 0
   * - counter read at W + 2 or later
     - the events from W + 1 on
   * - write to STATUS, LOD_BIAS, LEVEL_CLAMP or an unmapped address
     - no counter changes, and STATUS stays read-only
   * - core reset alone in mid-traffic
     - a quad or request that transfers at the sampling edge itself (the edge
       that samples ``core_rst_n`` low) is discarded, and a result that
       transfers there is delivered; readies and ``res_valid`` fall after it;
       results in flight are lost; every counter is 0 from that edge on
   * - counter write with ``core_rst_n`` sampled low at W and at W + 1/2
     - nothing happens: the counters are held at 0 and no clear is left pending
   * - counter write at W with ``core_rst_n`` first sampled high at W + 1/2
     - the counter clears at W + 1, and an event at W + 1 is not counted
   * - counter write at the edge that first samples ``core_rst_n`` high
     - the counter clears at W + 1/2 as usual
   * - first transfer after the core reset ends
     - ``load_ready`` rises one edge after the edge that samples ``core_rst_n``
       high; the first quad starts a tile with role 0
   * - AXI reset alone in mid-traffic
     - the slave drops its pending responses and readies; bias and clamp return
       to 0 and 0x50 and the core uses them at once
   * - counter write at the edge that samples ``aresetn`` low
     - discarded, as every write at that edge is, and the counter keeps
       counting
   * - ``aresetn`` sampled low at W + 1 or later, after a counter write at W
     - the clear at W + 1/2 stands, and the counter counts on from W + 1
   * - first transfer after the AXI reset ends
     - ``axi_arready`` rises one aclk edge after the edge that samples
       ``aresetn`` high; ``axi_awready``/``axi_wready`` follow the write rule
   * - both resets end at the same edge A (both first sampled high at ``aclk``
       edge A)
     - no counter is cleared. The counters count from A + 1/2, so a load stall
       at A + 1/2, before ``load_ready`` rises, is counted
   * - result port held low
     - results wait in the queue in order; ``req_ready`` falls when 13 are in
       flight or queued; nothing is dropped
