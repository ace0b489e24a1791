r24: release 4.0 signed off
===========================

Run r24 built release 4.0 from synthesis to GDS with the settings that run
r23 settled (``make lp``, 04:33 to 05:32, eight threads), then signed it off
with ``make lp-signoff SIGNOFF_ARGS=--record`` (05:33 to 05:56, fourteen
threads), which also ran the four project scripts on the final database::

    SIGNOFF PASS tupelo_mip_lp: 31 passed; not applicable: rebuilt, levels, record
    SCAN PASS
    check_clocks PASS
    check_targets PASS
    check_floorplan PASS

The record check wrote 4.0's 17 figures into ``runs/signoff.csv``. The
globally routed database was identical byte for byte to r23's trial with the
same settings, and the final database's SHA-256 is
``645b9542760b51413bc783b4e6f91e911b2cddab30e84173ab596ee10c9ba980``.
Release 3.0's synthesis was run again after its design-description generator
gained an argument for 4.0, and wrote the same database, so 3.0's final
database stayed ``27e190bc...`` (r21).

Power
-----

=====================  ============  ============  ==========  ===========
mW, typical corner     3.0 (r21)     4.0 (r24)     measured    estimate
=====================  ============  ============  ==========  ===========
macros                 48.38         37.92         -10.46      -10.4
sequential             20.20         18.71         -1.50
clock                  11.33         11.02         -0.31       +0.1
combinational          13.13         11.71         -1.42
total                  93.04         79.36         -13.68      -13.3
internal               76.92         64.49
switching              16.10         14.86
=====================  ============  ============  ==========  ===========

The goal of at most 88.0 mW is met by 8.6 mW. Port A reads 5.29 words a
sample, weighed exactly because its read enable is tied high. The filter's
logic, the gather's and filter's registers and the banks' registers draw
less, as at global routing (r23). The hold cells drew 0.88 mW (3.0: 0.82),
0.39 of it in 467 cells at macro inputs (3.0: 406).

The power run weighs port-B writes at about 62% of their true rate in both
releases, so each sign-off figure is about 9 mW below the Liberty energy of
the macros' true accesses (run r22).

Timing, clocks and layout
-------------------------

=========================================  ==============  ==============
figure                                     3.0 (r21)       4.0 (r24)
=========================================  ==============  ==============
setup, worst mode, slow corner             +0.483 ns       +0.110 ns
hold, worst mode and corner                +0.111 ns       +0.074 ns
``core_clk`` register spread, slow / fast  0.199 / 0.111   0.206 / 0.108
``aclk`` offset, slow                      -0.156 ns       -0.171 ns
macro lead, slow, least and most           0.423, 0.534    0.309, 0.379
static IR drop, worst rail                 0.13%           0.13%
cell area                                  637,647 um2     641,096 um2
logic cells                                30,826          30,771
scan flops in eight chains                 4,589           4,605
routed wire length                         2.260 m         2.289 m
DRC markers                                0               0
=========================================  ==============  ==============

Setup fell from +0.483 to +0.110 ns. The flow's own figure after the
post-route ECO was +0.072 ns, so the release has less margin than 3.0 but
meets the slow corner with OCV. The macro lead fell to 0.309 ns at its least,
0.009 ns above the clock target's floor of 0.3 ns, because the macro branch
now arrives at 2.06 ns against the registers' 2.42 ns mean. Both are within
the targets, and neither was repaired further.

The frozen check held the ports, pin shapes, pin order and outline to 3.0's
routed database. ``make views RELEASE=4.0`` built the views and passed all
five checks, and its abstract and pin-order file are identical byte for byte
to 3.0's. Equivalence leaves 346 of 16,505 compare points to random
simulation (3.0: 265 of 16,481), among them the filter's coarse lerp
registers. The mutant draw caught 26 of 30 and 19 of 20, with 3.0's
survivors. The layout is ``runs/low_power.png``.

After the release commit, ``signoff run signoff/tupelo_mip_lp.toml
--release -j 14 --out build/signoff/lp_release`` passed on the same build
(05:57 to 06:06)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tupelo_mip_lp: 32 passed; not applicable: rebuilt, levels

The release run leaves the kit's extra DRC rules out at this size, and the
whole run before it ran them with no marker. Density was not checked, and
glitch and shift-mode power were not looked at.

CI
--

``.ci/run`` in a fresh clone of commit c2f8c7a with an empty HOME, on a
machine running nothing else, passed all 26 steps of its four lanes in 697 s
(11 min 37 s; r21: 18 steps in 506 s). The lane of 3.0 and 4.0 took 696 s,
of which 4.0's comparison with 3.0 took 77 s and its flow through placement
330 s, waiting for its turn at the flow lock::

    PASS  lp_four_state  (0 s)
    PASS  lp_proof  (1 s)
    PASS  lp_compare  (77 s)
    PASS  lp_flow  (330 s)
    PASS  lp_floorplan_targets  (3 s)
    PASS  signoff_lp_early  (21 s)
    26 passed, 0 failed, 697 s in all
