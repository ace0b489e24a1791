r07: clock trees balanced on a calibrated wire model
====================================================

In r06 the project's clock check read the extracted final database and found
the aclk offset (0.264 ns) and the macro lead (0.21 to 0.28 ns) off the values
that the tree stage had set from its own estimate. We compared the two on the
r06 database. The capacitance of the routed clock nets agrees with the
platform's clock wire model within 1% (34.9 pF extracted against 35.1 pF
estimated over 1,733 nets), but their resistance in the SPEF, over the length
that this capacitance implies, comes to about 0.3 ohm/um, against the model's
2.49 ohm/um. The model thus put
``core_clk``, whose tree has long wires, 0.3 ns later than extraction does,
while the ``aclk`` delay chain, which is mostly cells, was read nearly right.

With the clock wire resistance at 0.4 ohm/um, the placement estimate on the
same r06 database gave a ``core_clk`` mean of 2.713 ns against 2.743 ns
extracted, an offset of 0.290 against 0.264 ns and a macro lead of 0.301
against 0.248 ns. The flow now sets 0.5 ohm/um for clock nets after the
platform's model in every stage (``flow/common.tcl``).

The ``aclk`` stages are cells and the ``core_clk`` tree is partly wire, so the
two scale differently between the corners. The tree stage now matches
``aclk`` to the mean of its slow and fast leads, which splits the difference.

The run was made in a separate build folder at commit e086dc5 from the
floorplan stage on (synthesis unchanged), with eight threads, and a rebuild of
that commit from a clean clone was started beside it.

Results
-------

At the tree stage (placement estimate)::

    aclk_lead slow 0.013 fast 0.043
    clock_core_clk_insertion_slow_ns 2.523
    clock_core_clk_spread_slow_ns 0.470
    clock_macro_lead_slow_ns 0.504

``make check-clocks`` on the extracted final database:

=====================================  ================  ================
figure                                 r06               r07
=====================================  ================  ================
core_clk insertion, slow / fast        2.741 / 1.264 ns  2.522 / 1.157 ns
core_clk spread, slow / fast           1.005 / 0.466 ns  0.567 / 0.305 ns
aclk offset, slow / fast               0.264 / 0.029 ns  -0.037 / -0.085 ns
macro lead, slow                       0.21 to 0.28 ns   0.41 to 0.44 ns
=====================================  ================  ================

Sign-off's timing groups on the same database (20:42)::

    PASS  slack        42 of 42 items passed, 42 s
    PASS  electrical   19 of 19 items passed, 43 s
    PASS  clocks       16 of 16 items passed, 107 s
    figures: period_ns=8.695 setup_slack_ns=0.49515 hold_slack_ns=0.065281

The whole sign-off run with ``--record`` on that build folder (20:48 to
21:12, six threads) passed::

    PASS  slack        42 of 42 items passed, 96 s
    PASS  clocks       16 of 16 items passed, 172 s
    PASS  ir           2 of 2 items passed, 379 s
    PASS  lvs          10 of 10 items passed, 406 s
    PASS  drc          3 of 3 items passed, 1160 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6.8284e+05 wire_length_um=2.3172e+06 power_mw=88.557
    period_ns=8.695 setup_slack_ns=0.49515 hold_slack_ns=0.065281
    SIGNOFF PASS tupelo_mip: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The lock check was not applicable there, since that build folder has no
locked limits beside it. The same lock check passed in r06 on the main checkout,
and no locked file has changed since. Static IR drop is 0.163% on ``VDD``
and 0.137% on ``VSS``, the worst port-register skew 0.279 ns (limit 0.5) and
the worst clock-pin slew 106 ps (limit 150). ``make scan-sim`` (SCAN PASS,
eight chains of 572 to 573 flip-flops), ``make check-targets`` (PASS) and
``make views`` ran on the same database.

Clean checkout
--------------

A fresh clone of e086dc5 rebuilt everything with ``make gds final-image``
(eight threads, 20:47 to 21:29). Its synthesized, routed and final databases
are byte-identical to those of the run above (``cmp``). The clone was then
brought to 85f43c0, which adds only documents and ``runs/signoff.csv``, so no
stage reran, and ``make signoff`` gave (21:53)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tupelo_mip: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SCAN PASS
    check_clocks FAIL 2
    check_targets PASS

The make target exits non-zero because the project's clock check misses its
skew target, as listed below. ``.ci/run`` in another fresh clone, with an
empty ``HOME``, passed its six steps in 323 s.

What still misses
-----------------

The ``core_clk`` spread of 0.567 ns at the slow corner (0.305 ns at the fast
one) is over the project's target of 0.3 ns. The tree builder gives each of
the 98 clock gates a tree of its own and places the gates 7 to 18 buffers deep
in the root tree, so the gated groups land up to 0.4 ns apart, and inside the
largest group (the gather operand registers, 292 flops) the spread alone was
0.37 ns at r06. Meeting the target needs a tree built for it, for example a
trunk to the gates with the gates cloned next to their registers, which was
not tried.
