r06: ECO stage in the flow, and the first whole sign-off run without a miss
===========================================================================

The machine was new, so ``make route`` rebuilt every stage from synthesis
(17:29 to 18:05, eight threads). ``flow/eco.tcl`` then became the stage
between routing and the final database (``make eco``), and it took four tries
on the same routed database before sign-off's timing, clock and electrical
groups passed. Commit 281d3c2 holds the result.

What the tries found
--------------------

* The unrouted net of r05 came from the order of the commands. The incremental
  global route was started after the edits, so the router never saw the new
  buffers and nets. Each round now calls ``global_route -start_incremental``
  before its first edit, and no net is left without wires.
* With the clock leaf buffers fed from the leaf's own net, every far register
  gained a stage. One of them, ``u_loader.build_count[2]``, sits on a port
  path and arrived 0.509 ns after the mean of the port registers (the limit
  is 0.5 ns). The leaf buffer now takes its input from the net ahead of the
  leaf driver, so the group keeps its latency.
* ``repair_design`` counts the antenna diodes as fanout. It split two nets
  with ``sg13g2_buf_1`` cells whose wires it could not see yet, and one of them
  then drove 163 fF with a 1.03 ns slew into the load port's clock gate
  (setup -0.105 ns at sign-off). It also leaves the macros' read-data outputs
  alone. The stage no longer calls it. Every driver over 85% of its Liberty
  limit is mended instead: buffers are sized up, and a macro output or a flop
  gets a buffer beside its pin that takes all its loads. The 85% allows for
  sign-off's slow extraction, which reads about 11% above ours.

Figures of the final ECO run (19:31, flow extraction with the kit's OpenRCX
rules, flow SDC)::

    eco_0_hold_wns_slow_ns -0.390      eco_0_hold_wns_fast_ns -0.066
    clock_leaf_buffers 22
    eco_1_capacitance_buffers 18       eco_1_capacitance_upsized 4
    [INFO RSZ-0032] Inserted 223 hold buffers.
    eco_1_rerouted_nets 543            eco_1_route_drc_markers 0
    eco_2_capacitance_upsized 3
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco_2_setup_wns_slow_ns 0.306      eco_2_hold_wns_slow_ns 0.107
    eco_2_hold_wns_fast_ns 0.100       eco_2_max_capacitance_violations 0

Sign-off
--------

The whole run on that database (19:47, ``build/signoff_full``) passed every
check but the record, which had no row to compare with::

    PASS  electrical   19 of 19 items passed, 75 s
    PASS  slack        42 of 42 items passed, 75 s
    PASS  clocks       16 of 16 items passed, 142 s
    PASS  lvs          10 of 10 items passed, 382 s
    PASS  ir           2 of 2 items passed, 454 s
    PASS  drc          3 of 3 items passed, 1110 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN tupelo_mip (not signed off): 30 passed; open: record;
    not applicable: frozen, rebuilt, levels

=====================================  ======================  ======================
figure                                 r04 (no ECO)            r06
=====================================  ======================  ======================
setup slack, slow (worst mode)         +0.301 ns               +0.306 ns
hold slack (worst mode and corner)     -0.413 ns               +0.015 ns
clock-pin slew at typical              232 ps (150)            95 ps
port-register skew, slow (core_clk)    not read                0.484 ns (0.5)
pins over capacitance                  12                      0
static IR drop (VDD), power            0.165%, 89.0 mW         0.131%, 89.2 mW
DRC, LVS                               0, pass                 0, pass
cell area, wire length                 684,236 um2             688,770 um2, 2.33 m
=====================================  ======================  ======================

``make views`` wrote the hand-off views from the same database: the abstract,
the pin-order file (407 pins, 287 on the bottom edge and 120 on the left),
timing models at the slow and fast corners, each from a session with one
corner loaded, the netlist, the parasitics and the constraints.

What still misses
-----------------

The project's clock check (``make check-clocks`` on the final database with
its extracted parasitics) misses four of its own targets::

    core_clk_slow_skew_ns 1.005        MISS (0.3)
    core_clk_fast_skew_ns 0.466        MISS (0.3)
    clock_offset_slow_ns 0.264         MISS (0.2)
    macro_lead_slow_min_ns 0.207       MISS (0.3 to 0.7)

The clock tree was balanced against the platform's wire model, whose clock
wire resistance is about five times what extraction gives for the routed
clock nets (their capacitance agrees within 1%). At the tree, ``core_clk``
read 3.06 ns at the slow corner, and 2.74 ns once extracted, so the offset
and the macro lead that the tree stage had set were both off by about
0.3 ns. The ``core_clk`` registers also spread over 0.47 ns behind the 98
clock gates, whose own depth in the tree runs from 7 to 18 buffers, and the
ECO's leaf buffers and the extraction widen that to 1.0 ns.
