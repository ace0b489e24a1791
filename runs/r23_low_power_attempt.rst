r23: release 4.0, first attempt through global routing
======================================================

Run r23 built release 4.0's first attempt (``lp/power.patch``: read only the
words that reach the result, hold the coarse operands at a zero fraction) from
synthesis to global routing, and judged its power there with the workload's
activity (``lp/power_estimate.sh``, which simulates the locked testbench on
the database's netlist and reports with global-routing parasitics). The same
script on 3.0's globally routed database gives 94.01 mW, 1.0% above 3.0's
sign-off figure, and 92.43 mW on 3.0's final database with its SPEF, 0.7%
below. The whole shortfall on the final database is in the read-data nets
behind the macros, to which the power engine gives no activity.

Function
--------

The locked testbench passes every test with 1.1's figures (100% sample rate,
no stall, latency 12, 18,738 cycles). ``lp/compare/run.sh`` ran every test
on 3.0's and 4.0's sources: the output ports agree at every core edge, port B
agrees, and every port-A read of 4.0 is one of 3.0's. On the workload 3.0
reads 147,568 words and 4.0 97,502, 5.29 a sample. The proofs
(``lp/proof/run.sh``) pass. ``lp/compare/faults.sh`` broke the design in
seven places, one at a time, and every break failed the comparison or a
proof (723 s)::

    banks_used_high         compare FAIL  proof FAIL (banks_read)
    capture_coarse_gate     compare FAIL  proof pass
    bank_capture_gate       compare FAIL  proof pass
    column_coarse_gate      compare FAIL  proof pass
    read_macro_swap         compare FAIL  proof pass
    blend_from_coarse       compare FAIL  proof FAIL (blend_skip)
    coarse_read_unweighted  compare FAIL  proof pass
    FAULTS PASS

The first six also fail the testbench. Only the seventh, a coarse read at a
zero fraction, shows the subset check catching what the testbench cannot.
Sign-off's function checks on 4.0's sources (``--only
lock,design,bench,coverage,mutants``) passed, with 26 of 30 and 19 of 20
mutants caught, as on 3.0. The four-state check passes on 4.0's sources.

Synthesis gave 30,771 logic cells (3.0: 30,826) and 110 clock gates (3.0:
95), which the tree script's cloning made 213 (3.0: 183).

Global routing
--------------

With 3.0's settings, global routing stopped with overflow:

=======================================================  ================  =========
floorplan and global-route settings                      overflow left     stage
=======================================================  ================  =========
3.0's (mouth keep-out 40 um, Metal3 0.3, 50 iterations)  99                first pass
3.0's with 100 iterations                                93                first pass
mouth 40 um, Metal3 0.2, 100 iterations                  0, then 8         after repair
mouth 80 um, Metal3 0.3, 50 and 100 iterations           1                 first pass
mouth 120 um, Metal3 0.3, 50 iterations                  44                first pass
mouth 80 um, Metal3 0.2, 100 iterations                  0, and 0          after repair
=======================================================  ================  =========

The overflow sat in the band below the left macro column, about x = 290 to
360 um and y = 290 to 375 um, horizontal on Metal5 and Metal3. After repair
with the 40 um mouth all eight overflowed gcells were in the column at
x = 313 um, under a ``VSS`` TopMetal1 strap, among load data, pyramid and
clock nets. The placement had packed that corner of the band more than 3.0's
had:

=======================  =====  ==============  ===================
x 280-370, y 280-389 um  cells  of them logic   pyramid builder's
=======================  =====  ==============  ===================
3.0                      619    293             111
4.0, mouth 40 um         727    398             225
4.0, mouth 80 um         571    279             --
=======================  =====  ==============  ===================

A wider soft keep-out at the channel mouths moved the placement, and the band
there held fewer cells than in 3.0. With it the first pass still left one
gcell one track over on the released Metal3 reserve, so 4.0's global-route
stage (``lp/global_route.tcl``) runs the released script with a Metal3
adjustment of 0.2. Metal3 is 37% used overall. The first pass then needed 9
rip-up iterations, and the routing after repair none. 4.0 keeps the mouth at
80 um (``lp/settings.mk``). The mouth keep-out is a soft placement blockage,
so the abstract does not change.

After repair the flow's setup slack was +0.014 ns with one endpoint at a
clock gate's test enable (``scan_en``, which the flow leaves free), and hold
+0.120 ns at the flow's margin.

Power at global routing
-----------------------

=====================  ============  ============  ==========  ===========
mW, typical corner     3.0 at grt    4.0 at grt    measured    estimate
=====================  ============  ============  ==========  ===========
macros                 48.26         37.84         -10.42      -10.4
sequential             20.04         18.60         -1.44
clock                  11.97         11.59         -0.39       +0.1
combinational          13.74         12.11         -1.63
total                  94.01         80.14         -13.88      -13.3
=====================  ============  ============  ==========  ===========

The register and logic savings (-3.46 mW together, against -3.0 estimated)
fall where the plan put them. The filter's logic drew 4.57 mW against 5.78,
the gather's registers 2.70 against 3.23, the filter's 1.68 against 2.00,
the footprint unit's 1.00 against 1.16 and the four banks' 2.95 against 3.49.
The clock network came out 0.39 mW lower, not 0.1 mW higher, because the
taps behind the new gates stop switching with them. Port A reads 5.28 words a
sample and each macro's read enable is high on 0.60 to 0.71 of the cycles.

The estimate at 80.1 mW is 7.9 mW under the goal of 88.0 mW. The database
went on to detailed routing (run r24).

Not checked here: glitch power, the shift mode's power, and power at the
slow and fast corners.
