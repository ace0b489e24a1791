r08: clock tree rebuilt around the clock gates
==============================================

In r07 the project's clock check missed its ``core_clk`` spread target
(0.567 ns slow, 0.305 ns fast, against 0.3 ns). The tree builder had given each
of the 98 clock gates a tree of its own and put the gates 7 to 18 buffers deep
in the root tree, then padded the shallow branches with 61 delay buffers. On
the r07 database the gates' clock inputs arrived between 1.28 and 2.19 ns at the
slow corner, and their registers between 2.23 and 2.76 ns. The largest gates
spread their registers over the whole spine (the gather operand gate drove 292
registers over 713 x 835 um).

The tree stage (``flow/cts.tcl``) now builds the tree in three parts:

* Each gate drives one group of at most 64 registers within 450 um of
  half-perimeter. Wider gates are cloned, one clone per group (105 clones of
  95 gates). The 159 registers on the bare clock get 39 head buffers.
* Below each gate or head stands one driver buffer, up to eight leaf buffers
  and up to eight registers a leaf, so every register sits at the same depth.
* The tree builder builds only the trunks, ``-clk_nets`` with the two clock
  nets, to the 239 gates and heads (11 levels of ``sg13g2_buf_16``) and to the
  ``aclk`` registers. The groups are then balanced to the latest one by sizing
  their driver buffers and by stages ahead of them.

Seven variants were run at the tree stage on the placement estimate before
the flow went on. With the leaf buffers driven straight from the gates and
groups within 300 um, the spread was 0.726 ns: the gate stage took 0.25 to
0.83 ns, since ``sg13g2_slgcp_1`` is too weak for a group's wires. Balancing
to the median and sizing late groups' drivers up ran away (group means up to
2.89 ns against a target that rose from 2.29 to 2.77 ns), because a larger
driver loads the gate more and arrives later. Late groups are therefore left
alone. Undoing a smaller driver that overshot changed little (0.172 against
0.163 ns) and was dropped.

=======================================  ===============  ===============
tree stage, placement estimate           r07              r08
=======================================  ===============  ===============
core_clk spread, slow / fast             0.470 / 0.255    0.163 / 0.074
core_clk insertion, slow / fast          2.523 / 1.119    2.449 / 1.082
clock gates and heads                    98               239
=======================================  ===============  ===============

The flow then ran from a clean clone at commit 2848d68 with ``make signoff
SIGNOFF_ARGS=--record`` (23:27 to 00:27, eight threads)::

    figures: ... cell_area_um2=6.3848e+05 wire_length_um=2.258e+06 power_mw=78.119
    period_ns=8.695 setup_slack_ns=0.41212 hold_slack_ns=0.11126
    SIGNOFF PASS tupelo_mip: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SCAN PASS
    MISS core_clk skew at the slow corner is 0.425 ns, above 0.3 ns
    check_clocks FAIL 1
    check_targets PASS

The spread had grown from 0.163 ns at the tree stage to 0.425 ns. The latest
groups all carried buffers from the ECO's clock-leaf step, which had split 146
slow clock pins' nets (23 in r07). It judges the clock-pin slew at the slow
corner against 0.12 ns, now with sign-off's 12% higher capacitance, and the
new leaf buffers were ``sg13g2_buf_4`` with up to eight registers. Each split
either loaded a gate driver with up to three ``sg13g2_buf_8`` or added a
stage below a leaf buffer.

Fix (commit 513e7c0): the tree stage sizes a leaf buffer to ``sg13g2_buf_8``
where its registers' slow slew exceeds 0.09 ns (148 of 828), before the groups
are balanced, and the ECO sizes such a driver up one step instead of adding
buffers. The next run added one ECO leaf buffer.

=======================================  ===============  ===============
sign-off run (``make signoff``)          r07              r08
=======================================  ===============  ===============
setup, worst mode, slow                  +0.495 ns        +0.412 ns
hold, worst mode and corner              +0.065 ns        +0.111 ns
clock power (``clock_power_mw``)         21.1 mW          10.9 mW
total power                              88.6 mW          78.1 mW
clock-pin slew, typical                  106 ps           77 ps
port-register skew                       0.279 ns         0.303 ns
cell area                                682,840 um2      638,480 um2
clock tree cells (check_clocks)          1,624            1,744
core_clk spread, slow / fast (check)     0.567 / 0.305    0.425 / 0.250
=======================================  ===============  ===============

The clock power halved because the old tree was ``sg13g2_buf_16``
throughout. The hold figure of r08 includes the ECO's scaled corner
capacitance (commit b12c3ea). The lock check had nothing to judge in the clean
clone, and the ``die_area_um2`` goal passed (``goals`` 6 of 6).
