r09: clock groups after routing
===============================

Run r09 took the flow of commit 513e7c0 from the tree stage to GDS in a
separate build folder, from the same scan-stitched database as r08. The tree
stage sized 148 leaf buffers for slew and estimated 0.171 ns of ``core_clk``
spread at the slow corner and 0.080 ns at the fast one. The ECO added one clock
leaf buffer and sized one driver up (146 leaf buffers in r08). ``make
check-clocks`` on the final database::

    core_clk_slow_insertion_min_ns 2.251
    core_clk_slow_insertion_max_ns 2.584
    MISS core_clk skew at the slow corner is 0.333 ns, above 0.3 ns
    core_clk_fast_skew_ns 0.223

Sign-off's timing groups on the same database passed (setup +0.419 ns, hold
+0.110 ns). The latest registers were in groups at the far ends of the trunk,
such as the bank 3 channel at x = 1,917 um, whose gate outputs arrived 0.2 ns
after those of the spine, and the earliest were in a 41-register group whose
driver was already ``sg13g2_buf_2``. The tree stage had balanced both on the
placement estimate.

Three ways of correcting the groups in the ECO's first round were run on the
routed database of r09, each in a build folder of its own. The ECO measures
the group means on its own extraction, with sign-off's 12% higher capacitance
at the slow corner.

==========================================  ===================  ===================  ==============
ECO variant                                 means before         means after round 1  check_clocks
==========================================  ===================  ===================  ==============
none (r09)                                  --                   --                   0.333 / 0.223
driver one size up or down, 0.05 ns from    2.275 to 2.548       2.311 to 2.618       0.298 / 0.204
the median, ``sg13g2_buf_2`` smallest
drivers down to ``sg13g2_buf_1``, towards   2.275 to 2.548       2.315 to 2.657       not run
the latest, checked on the extraction       (2.307 predicted)
as above, and a buffer stage where the      2.275 to 2.548       2.342 to 2.739       not run
driver is smallest                          (2.342 predicted)
==========================================  ===================  ===================  ==============

The last two were stopped before the clock check, because the latest group
had moved by 0.11 and 0.19 ns once the changed nets were routed again, although
each change had been checked against the prediction on the old wires. A
driver of ``sg13g2_buf_1`` or a new stage makes a group sensitive to its new
wire. The first variant went into the ECO (commit 821bbd3). It meets the
target by 2 ps at the slow corner, which leaves no margin, and the flow is
repeatable at a fixed thread count, so the clean rebuild of the same commit
was expected to give the same figure (run r10).
