r21: release 3.0 and four configurations signed off
===================================================

Run r21 signed off release 3.0 on its second build (r20) and then all four
configurations together, on the working tree of commit f56fedb.

First, ``signoff run signoff/tupelo_mip_compact.toml -j 14 --record``
(00:41 to 00:57) wrote the derivative's rows of ``runs/signoff.csv``::

    SIGNOFF PASS tupelo_mip_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

Then ``make signoff`` (00:57 to 01:33, 36 min) ran the four configurations
side by side at four threads each and the thirteen project scripts after
them. No flow stage ran, because every stage was up to date by content::

    SIGNOFF PASS tupelo_mip: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS counter_clear: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS tupelo_mip_125: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tupelo_mip_compact: 31 passed; not applicable: frozen, rebuilt, levels

``scan-sim``, ``check-clocks`` and ``check-targets`` passed on each of the
four final databases, with their ``eco-``, ``grade-`` and ``compact-``
forms, and the compact floorplan check passed on 3.0's final database.

==================================  ============  ============  ============  ============
figure                              1.0           1.1           2.0           3.0
==================================  ============  ============  ============  ============
setup, worst mode                   +0.434 ns     +0.433 ns     +0.058 ns     +0.483 ns
hold, worst mode and corner         +0.110 ns     +0.109 ns     +0.110 ns     +0.111 ns
power, typical                      93.41 mW      93.44 mW      102.06 mW     93.04 mW
static IR drop, worst rail          0.15%         0.15%         0.16%         0.13%
cell area                           635,035 um2   637,382 um2   639,585 um2   637,647 um2
routed wire length                  2.259 m       2.269 m       2.277 m       2.260 m
die area                            3,558,829     3,558,829     3,558,829     2,989,750
``core_clk`` spread, slow           0.287 ns      0.286 ns      0.287 ns      0.199 ns
mutants, all and control            26/30, 19/20  26/30, 19/20  26/30, 19/20  26/30, 19/20
mutant check time                   1,468 s       1,470 s       1,487 s       1,278 s
DRC time, extra rules included      1,431 s       1,436 s       1,437 s       1,186 s
==================================  ============  ============  ============  ============

The record check passed in all four, so every main figure lies within 2% of
``runs/signoff.csv``, and the figures of 1.0, 1.1 and 2.0 equal r17's to the
last digit shown. Release 3.0's ``aclk`` offset is -0.156 ns and its macro
lead 0.423 to 0.534 ns at the slow corner.

On the same build, ``signoff run signoff/tupelo_mip_compact.toml -j 14
--release`` passed with 31 passed and nothing open (01:35 to 02:13), with the
kit's extra DRC rules left out at this size, as in the release runs of 1.1
and 2.0.

``make views RELEASE=3.0`` built 3.0's views from the same database and
passed its five checks, and ``make views`` built 1.1's beside them for the
comparison of the abstracts in the integration notes. Both pin-order files
list the same pins in the same order. ``runs/compact.png`` is this build's
``make compact-image``, reduced to 800 pixels wide.

Which levels were rebuilt from empty
------------------------------------

Every database signed off here was built from an empty build folder in this
session. Releases 1.0, 1.1 and 2.0 were built in a fresh clone in run r19,
and their build folder was copied into this checkout, where the three stages
whose scripts had gained settings ran again and wrote the same databases.
Release 3.0 was built from synthesis in this checkout's empty build folder
(r18 and r20), its tree and later stages a second time after the fixes of
r20. So no single ``make signoff`` took all four from empty, and the one
that signed them off reused those builds. The final databases::

    release 1.0  final.odb  2aaa7346e70fccbdc3225483584139e96c9a00470c0f791f069c5770e2c61d18
    release 1.1  final.odb  f822fb0e81f51a64dab7f91f46f52afdf04437265feef351a847f2c1c557c44a
    release 2.0  final.odb  b61e8afa9338c69a6d422e0a6b4c0d3635a4b0ef5b395e8ede14e4323b2eabd8
    release 3.0  final.odb  27e190bcb7eb690bd3ee60579eff358b9efeb00effedb21cbeccb336c4312588

CI
--

``.ci/run`` in a fresh clone of commit 67b8f06 with an empty HOME, on a
machine running nothing else, passed all 18 steps of its four lanes in
506 s (8 min 26 s), against 22 min 40 s for 13 steps in r17 on a loaded
machine. The flows through placement took 359 s (1.0), 129 s (2.0) and
255 s (3.0, with its synthesis), one at a time beside the mutant runs.
