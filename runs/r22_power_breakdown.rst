r22: power breakdown of release 3.0
===================================

Run r22 repeated sign-off's power and IR checks on release 3.0's final
database (``signoff run signoff/tupelo_mip_compact.toml --only power,ir -j 6
--out build/signoff/compact_r22``, commit 5ea3e73) and broke the figure down
with ``lp/power_breakdown.py build/signoff/compact_r22
build/compact/results/final.v``. The power run gave r21's 93.039 mW exactly.
The script reads sign-off's per-instance power, the activity it annotated and
the final netlist. It stops with an error on a folder without a report
(tried on a partial sign-off folder) and on any line it cannot parse.

Groups
------

::

    power_mw                     93.039
    macro_power_mw               48.379
    clock_power_mw               11.328
    sequential_power_mw          20.203
    combinational_power_mw       13.129
    internal_power_mw            76.924
    switching_power_mw           16.103
    leakage_power_mw              0.011

Macros
------

Each macro draws 6.03 to 6.06 mW. Port A reads on 98.4% of the cycles, once
for every sample, and the power run weighs the read at 0.967, the product of
the memory and read enables' duties. Port B writes on about 61% of the cycles
(175.9 writes per tile on each of bank 0's macros, 352 per bank with the copy)
and reads 7.9 words per tile for the copy of the parked level-2 texels::

    u_bank0.u_sram0.u_macro  A read 0.967 / 0.984  B write 0.379 / 0.611  B read 0.027  per tile: B writes 175.9 B reads  7.9     6.062
    u_bank3.u_sram1.u_macro  A read 0.967 / 0.984  B write 0.375 / 0.607  B read 0.026  per tile: B writes 174.9 B reads  7.4     6.031
    port-A reads per sample:  8.00 by the enables,  7.87 as the power run weighs them (0.984 samples per cycle)

With the typical Liberty's 36.01 pJ a read and 42.32 pJ a write, port A draws
32.04 mW and port-B writes 14.68 mW as weighed. The power run takes a write at
``0.638 x 0.611 x 0.973 = 0.379`` of the cycles, the product of the memory,
write and inverted read enables' duties, where 0.611 of the cycles write. At
their true rate the writes' Liberty energy would be about 9 mW higher. This
holds for every release, which all share the macro wrapper's port B.

The model's count over the workload's requests gives the share of samples
whose words do not reach the result: a level fraction of zero in 47.6% (level
0 alone in 76%), and a clamped edge that duplicates one bank's word on x in
12.7% of fine and 18.6% of coarse footprints, on y in 12.9% and 19.2%. Reading
only the used words would take a sample from 8 reads to 5.29.

Clock network
-------------

::

    trunk tap (leaf driver)                  sg13g2_buf_4        662    3.395
    tree builder (roots to trunk taps)       sg13g2_buf_16       124    3.290
    trunk tap (leaf driver)                  sg13g2_buf_8        148    1.008
    trunk drive                              sg13g2_buf_4        121    0.746
    gated-group delay                        sg13g2_buf_2        271    0.714
    clock gate (sg13g2_slgcp_1)              sg13g2_slgcp_1      183    0.619
    clock network together   11.328

By level from the clock port, levels 9 to 14 hold 1,521 of the 1,703 cells
and 8.3 mW.

Registers and logic
-------------------

Of 4,590 registers (the scan flops and one lockup latch), 4,373 sit behind a
clock gate. The 217 on a free clock draw 1.0 mW, and most of them change on
fewer than 2% of cycles. The busiest
units are the datapath's, which load on every valid cycle::

    u_gather               free     3    0.018 0.000 | gated   414    3.181 0.421
    u_filter               free     2    0.011 0.000 | gated   236    1.971 0.453
    u_lod                  free     3    0.017 0.000 | gated   292    1.812 0.246
    u_queue                free    17    0.086 0.000 | gated   598    1.606 0.037

The combinational cells split into logic (8.74 mW, of it 5.12 in the
filter), repair buffers (3.31 mW), hold cells (0.82 mW, 0.35 of it in the 406
at macro inputs) and port buffers (0.22 mW). The registers that hold the
coarse level draw 0.78 mW in the filter, 0.99 mW in the gather's operands and
0.40 mW in the footprint unit, and the capture registers at the macros 1.68 mW.

What follows
------------

The breakdown points at port A and at the coarse half of the datapath. The
specification's Release 4.0 section derives the changes and their estimates
from these figures. Not looked at: glitch power (the activity is taken without
cell delays, as sign-off notes), and the power of the ``shift`` mode.
