Runs
====

One row for each run that decided something. Figures are from the tools'
own reports of that run, at the slow corner (1.08 V, 125 C) unless a column
says otherwise. Timing before the clock tree uses ideal clocks. A dash means
that the stage was not reached, so the figure does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 8 8 14 10 8 18

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns), slow / fast
     - overflow
     - DRC
     - cell area (um2), cells
   * - r01
     - 0d4d038
     - synthesis, ``WEIGHT_BITS`` 7, 8, 9
     - --
     - --
     - --
     - --
     - --
     - 471,615 without ABC buffers (8); 30,465 logic cells (8)
   * - r02
     - 0d4d038
     - detailed placement, repaired
     - +0.392 (func), +0.213 (flow SDC)
     - 0
     - -0.708 / -0.289, not repaired
     - 0 (global-route estimate)
     - --
     - 589,822, 36,907 cells, 51.4% utilization

   * - r04
     - 6f2baab
     - routed, GDS, whole sign-off (second run)
     - +0.301 (extracted, func)
     - 0
     - -0.413 / -0.061 (func)
     - 0
     - 0 (router and KLayout deck)
     - 684,236, 40,815 cells, 54.3% utilization

   * - r05
     - a94439d + ECO script
     - clean rebuild to route (identical), post-route ECO stage
     - +0.314 (flow extraction)
     - 0
     - -0.210 / +0.025 (flow SDC, one endpoint)
     - 0
     - 0 (router)
     - 1 pin over capacitance; ECO stage fails on an unrouted net

   * - r06
     - 281d3c2
     - ECO stage in the flow, GDS, whole sign-off run with ``--record``
     - +0.306 (extracted, worst mode)
     - 0
     - +0.015 (worst mode and corner)
     - 0
     - 0 (router and KLayout deck)
     - 688,773; every check passes but the record, which had no row yet

   * - r07
     - e086dc5
     - calibrated clock wire model, whole sign-off run with ``--record``
     - +0.495 (extracted, worst mode)
     - 0
     - +0.065 (worst mode and corner)
     - 0
     - 0 (router and KLayout deck)
     - 682,840; SIGNOFF PASS

   * - r08
     - 2848d68
     - clock tree built around the gates, whole sign-off from a clean clone
     - +0.412 (extracted, worst mode)
     - 0
     - +0.111 (worst mode and corner)
     - 0
     - 0 (router and KLayout deck)
     - 638,480; SIGNOFF PASS, clock check misses (0.425 ns slow)

   * - r09
     - 513e7c0
     - tree stage to GDS in a build folder, three ECO variants
     - +0.419 (extracted, worst mode)
     - 0
     - +0.110 (worst mode and corner)
     - 0
     - 0 (router)
     - clock check misses (0.333 ns slow); 0.298 ns with the driver sizing

   * - r10
     - 821bbd3
     - whole sign-off from a clean clone with ``--record``
     - +0.433 (extracted, worst mode)
     - 0
     - +0.110 (worst mode and corner)
     - 0
     - 0 (router and KLayout deck)
     - 634,733; SIGNOFF PASS and every project script passes

   * - r11
     - 4e4c8b3
     - release 1.0: whole sign-off from a clean clone with ``--record``, then
       ``--release`` and ``make views``
     - +0.434 (extracted, worst mode)
     - 0
     - +0.148 / +0.110 (worst mode)
     - 0
     - 0 (router and KLayout deck)
     - 635,035; SIGNOFF PASS, release passes, every project script and view
       check passes

   * - r12
     - dd31850
     - release 1.1 ECO: whole sign-off of 1.0 and 1.1 from a clean clone with
       ``--record``, then ``--release`` on 1.1 and ``make views`` of both
     - +0.433 (1.1, extracted, worst mode)
     - 0
     - +0.149 / +0.109 (1.1, worst mode)
     - 0
     - 0 (router and KLayout deck)
     - 637,382, 215 cells added, 474 nets rerouted; SIGNOFF PASS on both,
       release passes, every project script and view check passes

   * - r13
     - 5be7ba3 + grade stages
     - release 2.0 trial: 1.1's sources at 8.0 ns through the tree's repair
     - +0.120 (func, after the tree), +0.057 (flow SDC)
     - 0
     - +0.043 / +0.049 (flow SDC)
     - --
     - --
     - 30,826 logic cells, 49% utilization

   * - r14
     - 1bef1d1
     - sign-off's mutant check of 1.1 under four loads
     - --
     - --
     - --
     - --
     - --
     - 26 of 30 and 19 of 20 in every run

   * - r15
     - 1bef1d1 + ECO setting
     - release 2.0, first build to GDS and whole sign-off
     - +0.058 (extracted, func)
     - 0
     - +0.146 / +0.110 (worst mode)
     - 0
     - 0 (router and KLayout deck)
     - 639,554; SIGNOFF FAIL on one macro output at 64.18 fF (limit 64)

   * - r16
     - 8947125
     - release 2.0, third ECO round, GDS, whole sign-off with ``--record``,
       views
     - +0.058 (extracted, func)
     - 0
     - +0.146 / +0.110 (worst mode)
     - 0
     - 0 (router and KLayout deck)
     - 639,585; SIGNOFF PASS, every project script and view check passes

   * - r17
     - f3982f3
     - ``make -j2 signoff``: 1.0, 1.1 and 2.0 signed off side by side, then
       the nine project scripts
     - +0.434 / +0.433 / +0.058 (1.0 / 1.1 / 2.0)
     - 0
     - +0.110 / +0.109 / +0.110 (worst mode and corner)
     - 0
     - 0 (router and KLayout deck)
     - SIGNOFF PASS on all three, every project script passes

   * - r18
     - c04486b + 3.0 set-up
     - release 3.0 trial, attempt A, through global routing; 1.0's routing
       demand
     - -0.035 (flow constraints, ``scan_en``), +0.084 functional
     - --
     - +0.157 / +0.114
     - 0 after rip-up (first pass 6,693, of which 6,585 over the macros)
     - --
     - 58.0% at the floorplan; 30,826 logic cells

   * - r19
     - c04486b
     - releases 1.0, 1.1 and 2.0 rebuilt from an empty build folder to GDS
     - as r12 and r16
     - --
     - --
     - 0
     - --
     - final databases of 1.0 and 1.1 identical to r12's by SHA-256

   * - r20
     - 561e413 + settings
     - release 3.0 first build and sign-off; second build from the tree
     - -0.158 (extracted, func), first build
     - -0.360
     - +0.092 (worst mode and corner)
     - 0
     - 0 (router and KLayout deck)
     - 638,304; SIGNOFF FAIL on setup and one macro output at 64.05 fF;
       spread 0.316 ns, then 0.199 ns in the second build

   * - r21
     - 8461b38
     - release 3.0 sign-off with ``--record``, views; ``make signoff`` of
       the four configurations side by side
     - +0.434 / +0.433 / +0.058 / +0.483 (1.0 / 1.1 / 2.0 / 3.0)
     - 0
     - +0.110 / +0.109 / +0.110 / +0.111
     - 0
     - 0 (router and KLayout deck)
     - 637,647 (3.0); SIGNOFF PASS on all four, every project script and the
       views of 3.0 pass

   * - r22
     - 5ea3e73
     - release 3.0's power and IR checks again, and the power breakdown
     - --
     - --
     - --
     - --
     - --
     - 93.039 mW exactly as r21; macros 48.38, sequential 20.20, clock
       11.33, combinational 13.13

   * - r23
     - 5ea3e73 + 4.0 set-up
     - release 4.0 first attempt through global routing, six floorplan and
       routing settings
     - +0.009 (flow constraints, after repair)
     - 0
     - +0.120 / +0.100 (flow margin)
     - 99, 93, 8, 1, 44, then 0 with the mouth at 80 um and Metal3 at 0.2
     - --
     - 30,771 logic cells; 80.14 mW estimated at global routing (3.0:
       94.01 on the same script)

   * - r24
     - 02e422d
     - release 4.0 to GDS, sign-off with ``--record`` and ``--release``,
       views, CI in a fresh clone
     - +0.110
     - 0
     - +0.074 (worst mode and corner)
     - 0
     - 0 (router and KLayout deck)
     - 641,096; 79.36 mW (3.0: 93.04); SIGNOFF PASS, every project script
       and the views pass

   * - r25
     - 73b01ae
     - ``make signoff`` of the five configurations on the existing builds;
       4.0 rebuilt in a clean clone
     - as r21 and r24
     - 0
     - as r21 and r24
     - 0
     - 0 (router and KLayout deck)
     - SIGNOFF PASS on all five, all 17 project scripts pass; 4.0's final
       database identical to r24's

   * - r26
     - 94259ed
     - ``make -j2 signoff`` in a clean clone from an empty build folder
       (2 h 26 min 31 s); the macros' states counted on the workload
     - as r21 and r24
     - 0
     - as r21 and r24
     - 0
     - 0 (router and KLayout deck)
     - SIGNOFF PASS on all five, all 17 project scripts pass; all five
       final databases identical to r21's and r24's; 4.0 at 88.49 mW with
       the counted macro states (sign-off: 79.36), 0.49 over the goal

   * - r27
     - df6afb1
     - release 4.0, second attempt (the held word) to GDS, sign-off with
       ``--record``
     - +0.157
     - 0
     - +0.109 (worst mode and corner)
     - 0 (2 with a Metal3 reserve of 0.2)
     - 0 (router and KLayout deck)
     - 651,108; 71.67 mW by sign-off, 80.80 mW with the macros' states
       counted (goal 88.0); SIGNOFF PASS, all five project scripts pass

   * - r28
     - df6afb1, 9cd63c8
     - ``make -j2 signoff`` in a clean clone from an empty build folder
       (2 h 51 min 54 s, partly beside r27); CI in a fresh clone
     - as r21 and r27
     - 0
     - as r21 and r27
     - 0
     - 0 (router and KLayout deck)
     - SIGNOFF PASS on all five (4.0's after the record commit), all 18
       project scripts pass; all five final databases identical to r21's
       and r27's; CI 27 steps in 824 s

   * - r29
     - 8c5b090
     - top-level held-word bench; ``make -j2 signoff`` in a clean clone
       from an empty build folder (5 h 15 min 57 s)
     - as r21 and r27
     - 0
     - as r21 and r27
     - 0
     - 0 (router and KLayout deck)
     - SIGNOFF PASS on all five in one run, all 18 project scripts pass;
       all five final databases identical to r21's and r27's; 4.0's
       mutants 26 of 30 and 19 of 20

Records: ``r01_weight_bits.rst``, ``r02_placed.rst``, ``r03_check_faults.rst``
for the project's own checks on bad inputs, ``r04_first_full_pass.rst``, and ``r05_eco.rst`` for the clean rebuild and
the post-route ECO stage, and ``r06_eco_signoff.rst`` for the ECO stage in the flow and the first whole
sign-off run without a miss, and ``r07_clock_model.rst`` for the calibrated clock wire model and the first
SIGNOFF PASS. ``r08_clock_structure.rst`` covers the clock tree built around the gates,
``r09_clock_eco.rst`` the clock groups after routing, and ``r10_closing.rst`` the closing run with its
worst paths, hold cells and congestion. ``r11_release.rst`` covers release 1.0: the sustained workload, the
hand-off views and their checks, and the clock spread at sign-off's corner capacitance.
``r12_counter_clear.rst`` covers release 1.1, the counter clear made as an ECO on 1.0's
routed database, with the figures before and after and the trials that shaped the ECO.
``r13_grade_trial.rst`` covers the trial of 1.1 at 8.0 ns with its path classes,
``r14_mutants_under_load.rst`` the mutant check under load, and ``r15_grade_first_build.rst``
the first build of release 2.0 and its capacitance miss, and ``r16_grade_signoff.rst`` its
sign-off at 125 MHz, and ``r17_three_configurations.rst`` the three releases signed off side by side.
``r18_compact_trial.rst`` covers the trial of the compact outline with 1.0's routing demand,
``r19_rebuild.rst`` the rebuild of releases 1.0, 1.1 and 2.0 from an empty build folder,
``r20_compact_build.rst`` the first builds of release 3.0 with their misses and fixes, and
``r21_four_configurations.rst`` the sign-off of release 3.0 and of all four configurations.
``r22_power_breakdown.rst`` breaks down release 3.0's power, ``r23_low_power_attempt.rst`` covers
release 4.0's attempt through global routing with its estimate and routing settings, and
``r24_low_power_signoff.rst`` its sign-off, views and CI, and ``r25_five_configurations.rst``
the five configurations signed off side by side and 4.0 rebuilt in a clean clone, and
``r26_from_empty.rst`` all five levels built and signed off from an empty build folder, with the
macros' clock-pin states counted on the workload. ``r27_held_word.rst`` covers release 4.0's second attempt, the
held word, from its estimate to its sign-off. ``r28_from_empty.rst`` covers all
five levels built and signed off again from an empty build folder with the
held word, and the CI run. ``r29_from_empty.rst`` covers release 4.0's
top-level held-word bench, the mutant margin on this machine, and all five
levels built and signed off in one run from an empty build folder.
The routed layout ``routed.png`` is from run r11, and ``counter_clear.png`` and
``counter_clear_detail.png``, the 1.1 layout with the change's cells picked out, from r12,
and ``grade125.png``, the layout of release 2.0, from r16, ``compact.png``, the layout of
release 3.0, from r21, and ``low_power.png``, the layout of release 4.0, from r27.
