r05: clean-checkout rebuild and the post-route ECO stage
========================================================

We rebuilt the design from a fresh clone of commit a94439d with ``make route``
(eight threads). Every stage from synthesis to detailed routing ran, and the
routed database ``6_5_route.odb`` came out byte-identical to the one that r04
signed off from (``cmp`` found no difference, 53,589,358 bytes). The flow is
therefore reproducible at a fixed thread count, and r04's figures stand for a
clean checkout up to routing.

The ECO stage
-------------

``flow/eco.tcl`` is a scripted stage on the routed database. It extracts the
routed wires with the kit's OpenRCX rules in a separate session
(``flow/extract.tcl``), reads the parasitics at both corners, and then:

* gives each group of register clock pins whose slew is over 120 ps at the slow
  corner a buffer of its own at the group's centre (leaf buffers of the
  register tree stood up to 530 um from their registers);
* repairs capacitance and slew with a 15% margin against the extracted loads;
* repairs hold with 0.1 ns of margin at both corners;
* legalizes only the new and resized cells, removes the wires of every net
  whose pins changed or moved, and routes them again incrementally.

The first attempt stopped in detailed routing with ``DRT-1010`` (non-orthogonal
wires on nets it had not touched), because extraction had rewritten the
router's wires in the same session. Extraction now runs in its own session,
which saves nothing.

Figures of the ECO run on the r04 routed database (flow extraction, before
the incremental route)::

    eco_before_hold_wns_slow_ns -0.390
    eco_before_hold_wns_fast_ns -0.066
    clock_leaf_buffers 22
    [INFO RSZ-0038] Inserted 14 buffers in 26 nets.
    [INFO RSZ-0032] Inserted 223 hold buffers.
    eco_repaired_hold_wns_slow_ns 0.100
    eco_repaired_hold_wns_fast_ns 0.101
    eco_repaired_setup_wns_slow_ns 0.326
    eco_rerouted_nets 514

After the incremental route, extracted again (17:01)::

    [INFO DRT-0199]   Number of violations = 0.
    eco_antenna_violations 0
    eco_route_drc_markers 0
    eco_after_setup_wns_slow_ns 0.314
    eco_after_hold_wns_slow_ns -0.210
    eco_after_hold_tns_slow_ns -0.210
    eco_after_hold_wns_fast_ns 0.025
    eco_after_max_capacitance_violations 1
    FAIL the design has unrouted nets

=====================================  ================  ================
figure (flow extraction)               before the ECO    after the ECO
=====================================  ================  ================
hold WNS slow / fast (flow SDC)        -0.390 / -0.066   -0.210 / +0.025
hold TNS slow                          -3.458            -0.210
setup WNS slow                         +0.326            +0.314
pins over capacitance                  5                 1 (A_DOUT[25])
router markers, antenna nets           0, 0              0, 0
=====================================  ================  ================

What failed or went unchecked
-----------------------------

* The stage ends with ``FAIL the design has unrouted nets``: ``design_is_routed``
  found a net without wires after the incremental route. Which net was not
  read, and the stage is not yet part of the Makefile's flow, so ``make
  signoff`` still signs off the r04 database without the ECO.
* One slow-corner hold endpoint is left at -0.210 ns. Its path was not read.
* ``report_check_types`` flags ``clkbuf_5_6_0_core_clk_regs/X`` with a fanout
  of 17, because OpenROAD counts the 15 antenna diodes on that clock net as
  loads. Sign-off counts diodes as capacitance only; this was not run on the
  ECO database.
* The sign-off command was not run on the ECO database, and no run was made
  with ``--record``.
