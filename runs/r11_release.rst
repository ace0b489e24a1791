r11: release 1.0
================

Run r11 rebuilt commit 4e4c8b3 from a clean clone with ``make signoff
SIGNOFF_ARGS=--record`` (04:27 to 05:22, eight threads), then ran
``signoff run signoff/tupelo_mip.toml --release`` and ``make views`` on the
same build::

    PASS  drc          3 of 3 items passed, 1157 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... bench_cycles=18738 ... cell_area_um2=6.3503e+05 wire_length_um=2.2594e+06
    power_mw=93.412 period_ns=8.695 setup_slack_ns=0.43419 hold_slack_ns=0.10968
    SIGNOFF PASS tupelo_mip: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SCAN PASS
    check_clocks PASS
    check_targets PASS

    (--release, 05:22 to 05:30)
    PASS  drc          3 of 3 items passed, 399 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tupelo_mip: 30 passed; not applicable: lock, frozen, rebuilt, levels

Both runs exited 0, and ``signoff/pending`` is empty. The flow is
deterministic at eight threads: the routed database is byte-identical to
r10's, and the final database to the one that the second ECO try below made
on a copy of r10's build.

Since r10 the workload has become a sustained run of 64 tiles, the hand-off
views have their own constraints and checks, the clock check reads sign-off's
corner capacitance, and the post-route ECO trims the clock leaves once more.
``runs/signoff.csv`` and ``routed.png`` come from this run.

Workload
--------

The ``workload`` run of the bench loads 64 random tiles at one every 288
cycles, and each tile gets 200 requests from the raster of a random affine
warp and up to 100 uniform random ones (the verification notes, Workload run).
Its figures are the specification's goals, and sign-off's power check takes
its activity from it.

==============================  ==================  ==================
figure                          r10 (five tiles)    r11 (64 tiles)
==============================  ==================  ==================
requests checked                1,315               18,446
core cycles (``bench_cycles``)  1,607               18,738
sample rate                     100%                100%
conflict stalls, load stalls    0, 0                0, 0
largest latency                 12 cycles           12 cycles
power (typical corner)          77.99 mW            93.41 mW
IR drop, worst rail             0.131%              0.145%
==============================  ==================  ==================

The rise in power comes with the longer share of the run at full rate, since
the first load and the final drain now take about 2% of the run instead of
about 20%. The two parts were not measured apart.

Clock spread at sign-off's capacitance
--------------------------------------

The clock check read the nominal SPEF at both corners, while sign-off times
the slow corner with 12% more capacitance. Read that way, r10's ``core_clk``
spread at the slow corner was 0.319 ns, over the 0.3 ns target that r10 had
reported met at 0.298 ns. The check now scales the capacitance unit per
corner as sign-off does (commit 84c0a8c) and failed on r10's database::

    core_clk_slow_skew_ns 0.319
    MISS core_clk skew at the slow corner is 0.319 ns, above 0.3 ns
    check_clocks FAIL 1

The latest registers sat under gates at the far end of the trunk beside
bank 3 (``clkbuf_leaf_54``, ``clkbuf_leaf_57``), 0.20 ns after the median,
with ``sg13g2_buf_4`` leaf buffers. The earliest were in the bottom band
under drivers already at the smallest size allowed, 0.11 ns before it.

Two changes to the ECO's second round were tried, each on a copy of r10's
routed database (ECO stage and final only):

===============================================  ==================  ==================
second round of the ECO                          spread, slow        spread, fast
===============================================  ==================  ==================
none (r10)                                       0.319 ns            0.189 ns
leaf buffers over 0.1 ns from the median sized   0.327 ns            0.179 ns
one step toward it (17 up, 3 down)
the same over 0.08 ns, leaf or else its driver,  0.287 ns            0.170 ns
a step kept only where the timer shows the
registers moving toward the median (26 kept)
===============================================  ==================  ==================

In the first try, two leaves with one or two registers each were made
smaller and came out earlier, because the smaller leaf's input load sped up
its driver more than it slowed itself (``clock_tap_805`` fell from 2.06 to
2.01 ns). A leaf made larger under a ``sg13g2_buf_4`` driver loaded it and
gained nothing (``clock_tap_659``). The second try measures each step on the
extracted wiring before it keeps it, and its first measurements read no change
until the timer was asked to update after each swap. The kept steps landed
close to their prediction once routed (``clock_tap_657`` 2.34 to 2.30 ns,
predicted 0.05 ns). The second try is in the flow (commit 4e4c8b3).

=======================================  ================  ================
figure                                   r10               r11
=======================================  ================  ================
core_clk spread, slow / fast, nominal C  0.298 / 0.204 ns  not read
core_clk spread, slow / fast, corner C   0.319 / 0.189 ns  0.287 / 0.170 ns
aclk offset, slow / fast, corner C       -0.030 / -0.034   -0.029 / -0.034
macro lead, slow, corner C               0.53 to 0.56 ns   0.53 to 0.56 ns
clock power (``clock_power_mw``)         11.67 mW          11.73 mW
clock-pin slew, typical                  66 ps             66 ps
setup, worst mode, slow (sign-off)       +0.433 ns         +0.434 ns
hold, worst mode and corner (sign-off)   +0.110 ns         +0.110 ns
hold cells (``sg13g2_dlygate4sd3_1``)    837               839
cell area                                634,733 um2       635,035 um2
=======================================  ================  ================

The r10 clock power is that of the 64-tile workload on r10's database
(``signoff run --only bench,power,ir``). Sign-off's own ``clock_skew_ns`` of
r11 is 0.2865 ns. Of the 839 hold cells, 356 feed macro inputs, as in r10.

Views
-----

``make views`` built every view and passed its five checks in about eight minutes, beside the release run.

============  ==================================================================
check         result on r11
============  ==================================================================
models        every port within 0.23 ps of the final database at both corners;
              the fast model at least 1.445 ns faster at every output
sdc           worst setup and hold of both modes at slow and fast within 0.91 ps
lef           size, 407 signal pins, 449 macros and rows under the obstructions,
              27 ``VDD`` and 28 ``VSS`` shapes on their straps
liberty       both models read by OpenSTA and Yosys without a warning
access        407 of 407 nets routed, 0 violations, 459 and 448 supply vias
============  ==================================================================

Each new check was seen to fail once on a bad input, on the views of r10:

==================  ==============================================  =================================================================
check               bad input                                       what it printed
==================  ==============================================  =================================================================
models              the slow model checked at the fast corner       ``FAIL fast: 266 of 266 setup figures differ by more than 2.0 ps``,
                    (``MODEL_FAST`` naming the slow model)          ``FAIL 94 of 94 outputs are no faster in the fast model than in
                                                                    the slow one``, ``check_models FAIL 16``
sdc                 ``core_clk`` reference moved to sign-off's      ``FAIL func slow: worst setup slack is 0.4552 ns with the
                    fast-corner register (-20.7 ps at slow)         stand-alone SDC and 0.4334 ns with the sign-off SDC``,
                                                                    ``check_sdc FAIL 1``
lef                 ``load_valid`` and ``load_ready`` swapped in    ``MISS bottom pin 129 is 'load_ready', the specification's is
                    the pin-order file                              'load_valid'``, ``check_lef FAIL 4``
lef                 the Metal4 obstruction deleted                  ``MISS macro u_bank0.u_sram0.u_macro is not under the Metal4
                                                                    obstructions``, ``check_lef FAIL 4``
lef                 the last line (``END LIBRARY``) removed         ``FAIL LEF has no END LIBRARY``
liberty             the model as ``write_timing_model`` wrote it,   ``FAIL slow: OpenSTA reads VDD and VSS as input pins``,
                    in place of the slow model                      ``FAIL slow: no pg_pin VDD of type primary_power``,
                                                                    ``check_liberty FAIL 7``
access              ``VDD`` pins moved to Metal5 in the LEF         ``[ERROR PDN-0006] VDD on Metal5 is blocked by obstructions on
                                                                    TopMetal1``, ``MISS pdngen stops: PDN-0006``,
                                                                    ``check_access FAIL 9``
==================  ==============================================  =================================================================

The bad inputs were written by ``sed`` into copies, or copied from the
checks folder, and the checks passed again on the real views.
``check_power_grid`` reports an empty net as connected, so the access check
also counts the vias on every supply strap.

Not run
-------

* The views were read by OpenSTA, Yosys and OpenROAD only, and the access
  test top had no DRC or LVS run.
* No ATPG and no flat timing of the block inside a chip.
* The release run leaves out the kit's extra DRC rules at this size; the whole
  run before it ran them. Density was not checked in either.
* ``.ci/run`` passed afterwards in a fresh clone of commit af58a92 (the
  release commit with its records) with an empty HOME, six steps in 332 s.
* The model and access checks were then given one shared wrapper writer
  (commit 2e122ae), and ``make views`` at that commit on the r11 build passed
  all five checks again with the same figures.
