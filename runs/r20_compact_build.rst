r20: first builds of the compact outline
========================================

Run r20 built release 3.0 from synthesis to GDS on attempt A's floorplan
(``make compact``, 22:48 to 23:30, eight threads) and signed it off with
``signoff run signoff/tupelo_mip_compact.toml -j 7`` (23:31 to 23:50). Two
items missed, and the project's clock check missed the spread::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank0.u_sram0.u_macro/A_DOUT[19] 64.05 fF (at most 64)
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.15838 ns (at least 0), u_writer3.l0_valid$_DFF_PN0_/Q to u_writer2.queue_texel[9]$_DFFE_PN0P_/D; 4 of 9786 endpoints miss, by 0.3602 ns in all
    MISS core_clk skew at the slow corner is 0.316 ns, above 0.3 ns

Detailed routing ended with no violation, and every other item passed, the
IR drop and DRC and LVS among them. The scan simulation, the targets check
and the compact floorplan check passed.

Causes
------

* Setup. ``u_writer3.l0_valid`` drives eleven loads in three channels from
  one ``sg13g2_sdfrbpq_1``, 268 fF at 1.68 ns of slew, and the inverter after
  it 280 fF. Global routing had given the path +0.434 ns (the design review,
  H2), and the routed net took 0.59 ns more. The post-route ECO repairs hold
  and capacitance but not setup.
* Capacitance. The ECO's second round rerouted a read-data net of bank 0 to
  64.05 fF at sign-off's capacitance, as in the grade's first build (r15).
* Spread. The registers spread from 2.237 to 2.596 ns after routing at
  nominal capacitance, and the 108 leaf trims of the ECO's second round could
  not bring the late end in. The late groups sit in the band's left end, the
  loader's counts, the event counters and the queue's credits. Their trunk
  branch, ``clkbuf_5_0_0_core_clk``, was placed by the tree builder in bank
  0's channel at (288, 619) um and drives four loads in the band below the
  macro, so its net routes round the macro through the spine, and so does its
  parent's. The two nets carry 0.23 and 0.30 pF and take 0.2 ns more than a
  trunk stage, which the tree's balance on placement estimates did not see.

Fixes
-----

A trial ECO on the routed database with a setup repair and a second trim
round (``ECO_ROUNDS=3``, setup margin 0.05 ns) brought setup to +0.078 ns on
the flow's constraints and the capacitance under its limit, but the spread to
0.326 ns, so the trims were dropped and the tree was built again:

* ``flow/cts.tcl`` takes ``CTS_BAND_TRUNK``, which gives the 79 gates and
  heads below the macro columns a trunk of their own from a root beside the
  clock pin, and the 137 above it another.
* ``flow/eco.tcl`` takes ``ECO_SETUP_MARGIN``, which repairs setup against
  the extracted wires in each round ahead of hold.
* The derivative's settings (``compact/settings.mk``) set both, and three ECO
  rounds as in the grade.

Unset, both settings leave the released scripts' databases as they were
(run r19).

Second build
------------

``make compact`` ran again from the tree (00:00 to 00:40).

=====================================  ==============  ==============
figure                                 first build     second build
=====================================  ==============  ==============
tree, ``core_clk`` insertion, slow     2.252 ns        2.266 ns
tree, spread on placement estimate     0.144 ns        0.161 ns
tree, macro lead, slow                 0.505 ns        0.443 ns
ECO, clock groups after routing        2.094 to 2.525  2.285 to 2.509
ECO, registers after its first round   2.237 to 2.596  2.259 to 2.504
final, setup (flow constraints)        -0.214 ns       +0.318 ns
final, hold slow and fast              +0.131, +0.090  +0.109, +0.108
``core_clk`` spread, sign-off's slow   0.316 ns        0.199 ns
``aclk`` offset, slow                  -0.110 ns       -0.156 ns
macro lead, slow                       0.542 to 0.574  0.423 to 0.534
routed wire length                     2.269 m         2.260 m
=====================================  ==============  ==============

The spread is ``make compact-check-clocks`` at sign-off's slow-corner
capacitance. The negative setup of the first build under the flow's own
constraints was
``scan_en`` into the clock gates' test enables, which sign-off's modes do
not time. The sign-off of the second build is in run r21.
