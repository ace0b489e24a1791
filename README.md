# Tupelo-MIP

Tupelo-MIP is the trilinear mip-map prefilter of one HD channel of a broadcast
DVE processor. It takes 32x32-texel tiles of 10-bit 4:4:4 YCbCr on a 128-bit
stream, builds each tile's six-level pyramid into eight two-port 512x32 SRAMs
(four banks selected by texel parity, two macros a bank that swap even and odd
levels from tile to tile), and answers one trilinear sample per cycle at
115 MHz while the next tile loads. It is a flat block on IHP SG13G2 with an
AXI4-Lite register bank on a synchronous 57.5 MHz clock. Release 2.0 is a
125 MHz grade of the same function in the same outline and pins, release
3.0 the same function at 115 MHz in a compact outline of 2.99 mm2, and
release 4.0 release 3.0 at 80.8 mW on the sustained workload in place of
102.7 mW, with the macros' accesses counted (71.7 and 93.0 mW by sign-off's
power check).

![Routed layout: eight macros in two columns, filter spine in the middle](runs/routed.png)

| release | commit | change | signed off by |
|---|---|---|---|
| 1.0 | 4e4c8b3 | the design as specified | r11, and again in r12 |
| 1.1 | dd31850 | the five event counters clear on a write to their address, made as an ECO on 1.0's routed database | r12 |
| 2.0 | f3982f3 | 1.1's function at 125 MHz (core_clk 8.0 ns, aclk 16.0 ns), implemented again from synthesis in 1.0's outline, pins, grid and macro placement | r16, again in r17 and r21 |
| 3.0 | 8461b38 | 1.1's function at 115 MHz in an outline of 1929.12 x 1549.80 um (2,989,750 um2), implemented again from synthesis with 1.0's pins, pin order and macro arrangement | r21 |
| 4.0 | df6afb1 | 3.0 at lower power: a macro is read only where a footprint texel of a weighted level lies in it, the coarse operands hold at a zero level fraction, and a bank serves a repeated read from its capture register; implemented again from synthesis in 3.0's outline, pins and grid | r27 (first attempt, 02e422d: r24) |

**Release 4.0** is commit df6afb1, signed off by run r27, and rebuilt from
an empty build folder to the same database and signed off again in r29
(commit 8c5b090, with its top-level held-word bench). It is release 3.0
at 71.67 mW on the sustained workload at the typical corner by sign-off's
power check (3.0: 93.04 mW), and at 80.80 mW with the macros' clock-pin
states counted on the same workload (3.0: 102.70 mW), against a goal of at
most 88.0 mW. Sign-off's power run weighs each state of a macro's clock pin
by the product of its enables' duties, so port-B writes count at about 62%
of their rate in every release. `make lp-access-energy` counts the states
and stands in for the goal, and the item stays in `signoff/pending` with a
'tool:' reason. The breakdown of 3.0's power (r22) put a third of it in the
macros' read port. 4.0's sources are 3.0's copy with two patches.
`lp/power.patch` reads a macro only where a footprint texel of a weighted
level lies in it (5.29 reads a sample in place of 8), holds the coarse
coordinates, operands and lerp registers at a zero fraction, and ties port
A's read enable high. That first attempt gave 79.36 mW by sign-off (r24),
but 88.49 mW counted (r26), 0.49 mW over the goal. `lp/read_reuse.patch`
then lets a bank serve a read of its macro's previous address from the
capture register unless port B has written that word since, which skips
36.8% of the remaining reads (3.34 a sample). Every port behaves as in 3.0
at every core edge (`make lp-compare`), Yosys proves that no result depends
on a skipped word and that a held word equals the macro's (`make lp-proof`),
a bank-level testbench checks every read against a shadow of the macros
(`make lp-held-word`), and a top-level one reads rewritten held words again
(`make lp-reread`). It runs 3.0's stage scripts and settings but for an
80 um keep-out at the channel mouths, a Metal3 reserve of 0.1 in global
routing, and an ECO round that buffers drivers near the slew limit
(`lp/settings.mk`, `lp/global_route.tcl`, `lp/eco.tcl`). The plan is the
specification's Release 4.0 section, and its reviews are in
`doc/design_review.rst` (P1 to P12, Q1 to Q4). In r27, `make lp-signoff
SIGNOFF_ARGS=--record` gave **SIGNOFF PASS** (31 passed) and wrote 4.0's
rows of `runs/signoff.csv`, and its five project scripts passed. The frozen
check holds the ports, pins, pin order and outline to 3.0's routed database,
and `make views RELEASE=4.0` built views whose abstract and pin-order file
equal 3.0's byte for byte. `signoff run signoff/tupelo_mip_lp.toml --release`
passed on the same build (32 passed, the kit's extra DRC rules left out at
this size as in 1.1 to 3.0). `make lp-signoff` builds and signs off 4.0 alone. The layout is in
`runs/low_power.png`. After scan, functional operation must begin with a
reset (the integration notes, Release 4.0).

| power on the sustained workload, mW (typical corner) | 3.0 (r21) | 4.0, first attempt (r24) | 4.0 (r27) |
|---|---|---|---|
| macros | 48.38 | 37.92 | 30.08 |
| sequential | 20.20 | 18.71 | 18.86 |
| clock network | 11.33 | 11.02 | 11.06 |
| combinational | 13.13 | 11.71 | 11.67 |
| total, sign-off's power check | 93.04 | 79.36 | 71.67 |
| total with the macros' states counted (r26, r27) | 102.70 | 88.49 | 80.80 |

**Release 3.0** is commit 8461b38, signed off by run r21. Its sources are
1.1's patched copy, synthesized again with 1.0's settings, and its
constraints are 1.0's (`compact/constraints`). It runs the released stage
scripts with its own settings (`compact/settings.mk`): the compact outline
and 1.0's channel sizes in the floorplan, a `core_clk` trunk of its own for
the band below the macros, and a post-route ECO that also repairs setup and
takes a third round. The plan, derived from 1.0's measured routing demand and
a trial on the new floorplan, is the specification's Release 3.0 section,
and its review is in `doc/design_review.rst` (H1 to H13). The trial, the
rebuild of the released levels, the first builds and the sign-off are in
`runs/r18` to `r21`. In r21, `signoff run signoff/tupelo_mip_compact.toml
--record` gave **SIGNOFF PASS** (30 passed) and wrote the derivative's rows
of `runs/signoff.csv`, and `make signoff` then signed off all four
configurations side by side and ran the project's scripts on each final
database. `signoff run signoff/tupelo_mip_compact.toml --release` passed on
the same build (31 passed, the kit's extra DRC rules left out at this size as
in 1.1 and 2.0). `make compact-signoff` builds and signs off 3.0 alone, and `make
views RELEASE=3.0` builds and checks its views. The layout is in
`runs/compact.png`.

**Release 2.0** is commit f3982f3, signed off at 125 MHz by run r16
(`signoff run signoff/tupelo_mip_125.toml --record`, **SIGNOFF PASS**) and
again in r17, in which `make -j2 signoff` signed off all three
configurations side by side. Its sources are 1.1's patched copy with the
grade's own patch (`grade125/result_queue.patch`, which takes `res_ready` off
the result queue's data selects), its constraints are in
`grade125/constraints`, and it runs the released stage scripts with a third
post-route ECO round. The plan is the specification's Release 2.0 section,
and the trial, the first build and the sign-off are in `runs/r13` to `r16`.
`signoff run signoff/tupelo_mip_125.toml --release` passed on the r17 build
(31 passed, the kit's extra DRC rules left out at this size as in 1.1).
`make grade-signoff` builds and signs off the grade alone, and `make views
RELEASE=2.0` builds its views, whose LEF and pin-order file are identical to
1.1's. The layout is in `runs/grade125.png`.

**Release 1.1** is commit dd31850, signed off by run r12. From a clean clone,
`make signoff` rebuilt release 1.0 to GDS and then the 1.1 ECO on its
database, ran `signoff` on both configurations (`signoff/tupelo_mip.toml` and
`signoff/counter_clear.toml`), and both ended in **SIGNOFF PASS**. The six
project scripts passed after them (`scan-sim`, `check-clocks`,
`check-targets` and their `eco-` forms on the 1.1 database). `signoff run
signoff/counter_clear.toml --release` passed on the same build with nothing
open, and `make views` built the 1.1 views and passed their five checks.
`signoff/pending` is empty. The 1.1 layout with the cells of the change
picked out is in `runs/counter_clear.png`, with a close-up in
`runs/counter_clear_detail.png`, and the ECO is recorded in
`runs/r12_counter_clear.rst`.

**Release 1.0** is commit 4e4c8b3, signed off by run r11. Its RTL, bench,
model, constraints, flow scripts and sign-off configuration are unchanged in
1.1. The Makefile gained the ECO's stages, and the view checks now share one
wrapper writer. r12 rebuilt its final database
with the same figures as r11, its own configuration gave SIGNOFF PASS again,
and `make views RELEASE=1.0` still builds and checks its views. The lock and
the rebuilt and levels checks had nothing to judge in the clean clone; the
lock check passes on this checkout.

The RTL is frozen as of commit 6f2baab. Later RTL changes need a reason from a
report, a review or a failing test, recorded in `runs/`. The outline was fixed
at RTL freeze and is stated in the floorplan: die 2106.24 x 1689.66 um (core
2086.08 x 1666.98 um, 1.25:1, long edge at the bottom), `die_area_um2`
3,558,829. The frozen netlist fills it to 48.5% at the floorplan. Release
3.0 has its own outline, die 1929.12 x 1549.80 um (core 1908.96 x 1527.12 um,
1.25:1), `die_area_um2` 2,989,750, filled to 58.0% at the floorplan.

## Targets and results

| target (the specification's) | 1.0 (r11, 4e4c8b3) | 1.1 (r12, dd31850) | 2.0 (r16, f3982f3) | 3.0 (r21, 8461b38) | 4.0 (r27, df6afb1) |
|---|---|---|---|---|---|
| core_clk and aclk periods | 8.695 and 17.39 ns | 8.695 and 17.39 ns | 8.0 and 16.0 ns | 8.695 and 17.39 ns | 8.695 and 17.39 ns |
| one sample per cycle while a tile is resident | 100% (`bench_sample_rate_pct`), 64 tiles | 100% | 100% | 100% | 100% |
| no request stall on the sustained workload | 0 cycles | 0 cycles | 0 cycles | 0 cycles | 0 cycles |
| latency at most 13 cycles with the result port ready | 12 | 12 | 12 | 12 | 12 |
| no load stall at one tile every 288 cycles | 0 cycles | 0 cycles | 0 cycles | 0 cycles | 0 cycles |
| about 31,000 cells, `WEIGHT_BITS` 7 to 9 | 30,465 logic cells at 8 bits (r01, 0d4d038), 30,238 at sign-off | 30,566 at sign-off | 30,747 at sign-off | 30,826 at sign-off | 31,255 at sign-off (first attempt: 30,771) |
| 48% starting utilization, 1.25:1, long edge at the bottom | 48.5%, die area goal passed | the same outline, die area goal passed | the same outline, 48.5%, die area goal passed | its own outline, 58.0% (57.5% without ties), die area goal of at most 3.0 mm2 passed | 3.0's outline, 58.0%, die area goal passed |
| setup at the slow corner with OCV, both domains | +0.434 ns, extracted, worst mode | +0.433 ns | +0.058 ns at 8.0 ns | +0.483 ns | +0.157 ns |
| hold at the slow and fast corners | +0.110 ns, worst mode and corner | +0.109 ns | +0.110 ns | +0.111 ns | +0.109 ns |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | routed so; 0 router markers; grid check passes | the same | the same | the same | the same |
| static IR drop at most 3% per rail | 0.140% (VDD), 0.145% (VSS) at 93.4 mW | 0.145% worst rail at 93.4 mW | 0.161% worst rail at 102.1 mW (125 MHz) | 0.13% worst rail at 93.0 mW | 0.10% worst rail at 71.7 mW |
| DRC and LVS clean | 0 markers, LVS passes | 0 markers, LVS passes | 0 markers, LVS passes | 0 markers, LVS passes | 0 markers, LVS passes |
| clock-pin slew, capacitance, fanout | 66 ps (150), no pin over | 66 ps, no pin over | 83 ps, no pin over | 77 ps, no pin over | 93 ps, no pin over |
| scan: eight chains, shift through every chain | 8 chains, 4,583 flops, SCAN PASS | 8 chains, 4,589 flops, SCAN PASS | 8 chains, 4,589 flops, SCAN PASS | 8 chains, 4,589 flops, SCAN PASS | 8 chains, 4,685 flops, SCAN PASS |
| core_clk register spread at most 0.3 ns (the specification, Main sizes and margins, and Release 2.0) | 0.287 ns slow, 0.170 ns fast at sign-off's corner capacitance | 0.286 ns slow, 0.170 ns fast | 0.287 ns slow, 0.131 ns fast | 0.199 ns slow, 0.111 ns fast | 0.184 ns slow, 0.105 ns fast |
| hand-off views: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC, pin order | built and checked (`make views RELEASE=1.0`) | built and checked (`make views`) | built and checked (`make views RELEASE=2.0`) | built and checked (`make views RELEASE=3.0`) | built and checked (`make views RELEASE=4.0`), LEF and pin order equal 3.0's |
| 1.1: cells added at most 240 (the specification, Release 1.1, Gate-level change) | | 215 | | | |
| 1.1: nets rerouted at most 500 | | 474 | | | |
| 1.1: no released cell moved, resized or removed; ports, pins, order, outline, placement and clock tree kept | | 0, 0, 0; frozen check passes | | | |
| 2.0: macro lead at least 0.45 ns at 8.0 ns (the specification, Release 2.0) | | | 0.492 to 0.574 ns slow | | |
| routed wire length | 2.259 m | 2.269 m | 2.277 m | 2.260 m | 2.276 m |
| 3.0: die area at most 3.0 mm2, 1.25:1, long edge at the bottom (the specification, Release 3.0) | | | | 2,989,750 um2, core 1.2500:1, `make compact-check-floorplan` passes | 2,989,750 um2, `make lp-check-floorplan` passes |
| 4.0: power at most 88.0 mW on the sustained workload, typical corner (the specification, Release 4.0) | | | | 93.04 mW (102.70 with the macros' states counted, r26) | 71.67 mW by sign-off; 80.80 mW with the macros' states counted (`make lp-access-energy`), which stands in for sign-off's figure (`signoff/pending`, 'tool:') |
| 4.0: ports, pins, pin order and outline of 3.0 | | | | | frozen check passes; LEF and pin-order file identical |

Coverage by the bench is 100% of lines and branches in every release, and the
mutant bars are met (26 of 30 over all modules, 19 of 20 in control logic; 4.0's control draw gives 18 of 20 with the locked bench alone, as a release run counts it). The project's clock check (`make check-clocks`, on the extracted final
database, with the capacitance scaled per corner as sign-off scales it) also
meets the core_clk to aclk offset target of 0.2 ns (-0.029 and -0.034 ns) and
the plan's macro lead of 0.3 to 0.7 ns (0.53 to 0.56 ns). Each clock gate
drives a compact group of registers at one depth under a shared trunk (`flow/cts.tcl`), and the
post-route ECO (`flow/eco.tcl`) sizes the gate drivers of groups that routing
moved and then the leaf buffers still far from the median, repairs hold with
0.11 ns of aim and capacitance against extracted parasitics with sign-off's
corner spread. The review findings and where each is covered are in
`doc/design_review.rst`.

## Hand-off

`make views` writes the hand-off views of release 1.1 into
`build/counter_clear/views` from the ECO's final database and checks them.
`make views RELEASE=1.0` writes those of 1.0 into `build/views`, and `make
views RELEASE=2.0` those of the 125 MHz grade into `build/grade125/views`,
and `make views RELEASE=3.0` those of the compact derivative into
`build/compact/views`. The files have the same names in every release. The
LEF and pin-order file of 1.1 and 2.0 are identical to 1.0's, and 3.0's keep
the pin order with a new size, pin positions, straps and obstructions, as the
integration notes list. None of them is committed.

| view | files |
|---|---|
| GDS | `tupelo_mip.gds` |
| LEF abstract | `tupelo_mip.lef` |
| pin-order file | `tupelo_mip_pins.csv` |
| Liberty, slow and fast | `tupelo_mip_slow.lib`, `tupelo_mip_fast.lib` |
| netlist | `tupelo_mip.v` |
| SPEF, nominal and per corner | `tupelo_mip.spef`, `tupelo_mip_slow.spef`, `tupelo_mip_fast.spef` |
| stand-alone SDC per mode | `tupelo_mip_func.sdc`, `tupelo_mip_shift.sdc`; model conditions in `tupelo_mip_model.sdc` |
| specification and model | `doc/plan.rst`, `doc/interface.rst`, `model/` |

The models are written without a driving cell, a load, derates or clock
uncertainty, one corner per session, and agree with the final database within
0.23 ps on every port. The conditions, the clock insertion, the chip grid
behind the IR figure and what was not checked are in `doc/integration.rst`,
and its Release 1.1 section says what the chip must change for 1.1 (the
register map, the timing models, netlist, SPEF and GDS, the scan patterns)
and what it need not (pins, outline, floorplan, supply straps).

## Open points

Every target in the table is met. Release 4.0's power goal is judged by the
project's count of the macros' states, which stands in `signoff/pending` for
sign-off's power figure with a 'tool:' reason. These points remain open:

- Release 1.1: the reference netlist for equivalence is release 1.0's
  synthesis with the changed cones taken from a resynthesis of the patched
  RTL (`eco/counter_clear/reference.py`), because equivalence against the
  whole resynthesis left 49 multiplier registers undecided. The RTL check
  against it leaves 290 compare points to random simulation, as in 1.0.
- Release 1.1: the mutant `request_reset_lost` survives the bench. It is
  proved equivalent in functional mode (`make eco-proof`), not with
  `test_mode` high, where an `aresetn` pulse between two clock edges separates
  it.
- Release 1.1: with `test_mode` high, `aresetn` reaches the counters' D pins
  through the bank-reset gate of the clear, -0.119 ns on the flow's own
  constraints at 115 MHz. Sign-off's modes do not time it at that speed, and
  an at-speed capture with `aresetn` moving would need it.
- Release 1.1: the goal of 500 rerouted nets includes the router's
  neighbours, which the plan estimates as a fifth more than the nets whose
  pins change. Scan chain 1 is six flops longer than the others.
- Sign-off's mutant bar over all modules is met with no spare in every
  release (26 of 30). One sign-off run of the 1.1 configuration on a loaded
  machine, before r12, reported 25 of 30. Runs of the mutant check under
  four loads, up to about 39 runnable threads on 15 cores and sign-off
  pinned to two cores, all gave 26 with the same verdicts (r14), because the
  proofs are bounded by CPU time, and so did the three configurations signed
  off side by side in r17 and the four in r21. The earlier run's cause is
  still not known. Release 4.0 on the present machine is nearer the edge.
  Its 26th catch is a port-B read enable stuck at 1 that only adds unused
  reads, which sign-off sets aside when its analysis ends within a CPU-time
  limit. That analysis took 10.00 s of ABC time in one trial and 9.31 s in
  r29's sign-off, and in two trials beside a flow it was stopped and the
  check gave 25 of 30 (r29).
- Release 4.0's power goal rests on the project's count, not on sign-off's
  figure. Sign-off's power run weighs each state of a macro's clock pin by
  the product of its enables' duties as if they were independent, so
  port-B writes (MEN, WEN and REN all in one state) count at about 62% of
  their rate in every release, about 9 mW below the macros' Liberty energy.
  `make lp-access-energy` counts each port's state at every edge of the same
  workload and takes each state's energy from the macro's Liberty (r26). The
  first attempt passed sign-off at 79.36 mW but drew 88.49 mW counted, so the
  held word followed. 4.0 now draws 80.80 mW counted and 71.67 mW by
  sign-off (r27). The item stays in `signoff/pending` with a 'tool:' reason.
- Release 4.0: one mutant of the held word in sign-off's control draw
  (`held_valid` inverted) passes the locked testbench, because none of its
  tests reads a held word again after port B rewrites it. The top-level
  held-word bench (`lp/reread`), an extra bench of 4.0's sign-off, catches
  it, so sign-off counts 19 of 20. A release run counts the locked bench
  alone and gives 18 of 20 against a bar of 14. A mutant that stops the
  skip changes no output, and no test can catch it.
- Release 4.0: a scan shift leaves a bank's held address and flag in any
  state, so functional operation after scan must begin with a reset. The
  held-word testbench checks this with a reset after each of its 40 scan
  entries. The proof ties `scan_en` low.
- `make -j2 signoff` in a clean clone of commit 8c5b090, from an empty build
  folder and with an empty HOME, rebuilt all five levels and signed them off
  in one run of 5 h 15 min 57 s on a machine running nothing else (r29), exit
  status 0. Every stage was slower on this machine than on the earlier one
  (the sign-off runs 64 min against 36 in r26, whose whole run took 2 h 26
  min 31 s). All five configurations gave SIGNOFF PASS and all eighteen project
  scripts passed, in that one run. Its five final databases are identical to r21's
  (1.0 to 3.0) and r27's (4.0), built on another machine than theirs. Commits
  after 8c5b090 change only documents, records and the CI script. The
  earlier runs from empty, r26 (2 h 26 min 31 s at 94259ed, the first
  attempt) and r28 (df6afb1, whose 4.0 record check read a stale
  `runs/signoff.csv`), came before the held word's top-level bench.
- Release 4.0: setup closes at +0.157 ns (3.0: +0.483 ns), and the macro
  lead is 0.388 ns at its least at the slow corner against the plan's floor
  of 0.3 ns. The hold at the worst mode and corner is +0.109 ns.
- Release 4.0: its floorplan keeps 3.0's outline, macros, pins and grid, but
  its channel-mouth keep-out is 80 um and global routing keeps a Metal3
  reserve of 0.1 (3.0: 40 um and 0.3). With 3.0's figures the placement
  packed the band below the left macro column and global routing kept one to
  99 gcells over (r23), and with the held word a reserve of 0.2 left two
  gcells over in a channel (r27). Only these settings were tried, one after
  the other.
- Release 4.0: the released ECO rounds repair capacitance, not slew, so 4.0's
  ECO stage adds a round that buffers each driver above 95% of the slew
  limit. It buffered one gate on a 530 um wire (r27). The other releases
  keep the released stage.
- Release 4.0: the equivalence check leaves 348 of 16,745 compare points to
  random simulation, among them the filter's coarse lerp registers. The
  proofs cover the read rule, the blend at a zero fraction and the held
  word, and `make lp-compare` covers the rest end to end on the bench's
  tests only.
- Release 4.0: the pre-route estimate (`make lp-estimate`) gives the read
  data behind the macros no activity, about 0.6 mW low on 3.0's final
  database, and its global-routing parasitics read about 1.8% high. It
  serves to compare databases at the same stage.
- Release 4.0: the cells, the scan chains and the tree are new, so the chip
  generates the scan patterns of 4.0 from its netlist. Glitch power, the
  shift mode's power and power at the slow and fast corners were not
  checked.
- Release 3.0: one floorplan was judged at global routing (attempt A). It
  met the thresholds for detailed routing, which were set after the trial
  from 1.0's figures at the same stage (the design review, H3), so the other
  two attempts that the specification names were not run. No other order of
  the banks was tried.
- Release 3.0: the mouths of banks 0 and 1 carry about 70% of their free
  Metal5 tracks on the trial's global routes, about 83% of the router's
  capacity after its layer adjustment, and at bank 1's mouth a TopMetal1
  strap's vias take 60 of those tracks. Both routed without a violation.
- Release 3.0: on the same paths, the outline costs wire. The writers'
  `l0_valid` net, which reaches three channels, stood 0.55 ns below 1.0 at
  global routing, and the first build missed setup on it by 0.158 ns until
  the post-route ECO repaired setup. The equivalence check leaves 265 of
  16,481 compare points to random simulation.
- Release 3.0: its clock tree gives the band below the macros a trunk of its
  own (`CTS_BAND_TRUNK`), because one tree put a branch buffer in a channel
  that drove the band round a macro (r20). The spread is 0.199 ns, and the
  macro lead 0.423 ns at its least, against the plan's 0.3 to 0.7 ns.
- Release 3.0: the cells, the scan chains and the tree are new, so the chip
  generates the scan patterns of 3.0 from its netlist, and takes its new
  LEF, pin positions, timing models, netlist, SPEF and GDS.
- Release 2.0: its setup margin at 8.0 ns is +0.058 ns, in the filter and
  blend arithmetic. The grade keeps 1.0's floorplan and uses the released
  stage scripts, so that margin is what synthesis at 8.0 ns and the released
  repair give.
- Release 2.0: the macro read rests on the macro branch's lead, held at
  0.45 ns or more by `make grade-check-clocks` (0.492 ns at its least).
- Release 2.0: the result queue of 2.0 loads other data than 1.1's in states
  that only scan can shift in, which are not thermometer codes of its
  occupancy. No port differs from reset on, but 1.1's scan patterns do not
  apply (the design review, G4).
- Release 2.0: the equivalence check of the grade leaves 269 of 16,481
  compare points to random simulation, as 1.0 and 1.1 leave 290.

- The core_clk spread meets its 0.3 ns target by 13 ps at the slow corner.
  The far trunk ends beside bank 3 arrive late after routing, and the ECO
  corrects them at the leaves. r10 reported the target met at 0.298 ns on
  nominal capacitance; at sign-off's 12% more it was 0.319 ns.
- The worst setup paths in `func` run from `res_ready` to the clock-gate
  enables of the result queue, whose gates are clocked 0.8 ns before the
  registers.
- The fast-corner hold ends at +0.110 ns, at the ECO's aim.
- The timing models' clock-to-output arcs hold the late delay only. The early
  delay is up to 27 ps shorter at the fast corner on the functional outputs,
  which the chip must keep as hold margin.
- The scan-enable to clock-gate paths are timed only in the flow's own
  constraints, not in the sign-off modes.
- The kit's macro has no -40 C view, so the fast corner pairs the cells'
  -40 C view with the macro's -55 C one.
- The release run leaves the kit's extra DRC rules out at this size (the
  whole run before it ran them), and density was not checked.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and the
  derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers and the outcome of each ordering case.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the reference model, the vectors and the bench's runs.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and a record of each run.

## Tools

The project needs the `signoff` command installed on the machine, which is
the project's sign-off, together with Yosys (with `read_slang`), Verilator,
Icarus Verilog, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), and the
IHP SG13G2 kit in `$PDK_ROOT`. Nothing of the kit is copied into the
repository.

## Test command

    make ci

It runs the checks of the five releases in four lanes side by side. Release
1.1's patched copy of the sources (`make eco-sources`) is made first, because
the lanes of 1.1, 2.0, 3.0 and 4.0 read it.

| lane | what it runs |
|---|---|
| 1.0 | the generated vectors against the model, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check in Icarus, the flow through detailed placement with its floorplan and scan checks, and `signoff run --early` on the placed database |
| 1.1 | `signoff run --only lock,design,bench,coverage,mutants` on the patched copy |
| 2.0 | its sources, the bench at 8.0 ns (`--only lock,design,bench`), the flow through global placement with the floorplan and scan checks, and `signoff run --early` on that placement |
| 3.0 and 4.0 | the sources of both, both benches (`--only lock,design,bench`), 4.0's four-state check, proofs, bank-level and top-level held-word testbenches and comparison with 3.0 on every test, then each flow through global placement with the floorplan and scan checks of the compact outline, and `signoff run --early` on each placement |

The flow stages pin eight threads, so the flows take turns beside the mutant
runs (`-j 4` for 1.0, `-j 3` for 1.1), and a flow step's time includes its
wait for its turn. Each lane's steps and wall time are printed when all lanes
have ended, then the count over every step and the whole wall time. A step
left without its input by an earlier failure, and a lane that stops early,
count as failed. `.ci/run` installs what it needs and calls it. In a fresh
clone of commit 9cd63c8 with an empty HOME it passed all 27 steps in 824 s
(13 min 44 s), the lane of 3.0 and 4.0 the longest, with another run's
project scripts beside it for 11 minutes (r28). On a machine running nothing
else, commit c2f8c7a passed 26 steps in 697 s (r24). Commit 0867f11 added a
28th step, `make lp-reread`, which builds and runs in about 20 s; `.ci/run`
was not run locally after it.

## Make targets

| target | what it does |
|---|---|
| `synth` | ORFS synthesis (`flow/config.mk`) |
| `floorplan`, `scan`, `pdn`, `place`, `repair` | our own stages, each reading the previous database |
| `stitch`, `cts`, `post-cts`, `grt`, `route` | scan chains, clock trees, routing |
| `eco`, `final`, `gds` | post-route ECO, final database with fill, GDS |
| `views` | hand-off views of 1.1 in `build/counter_clear/views` (`RELEASE=1.0`: 1.0's in `build/views`, `2.0`, `3.0` and `4.0` in `build/grade125/views`, `build/compact/views` and `build/lp/views`) and their checks (`check-models`, `check-sdc`, `check-lef`, `check-liberty`, `check-access`) |
| `eco-sources`, `eco-synth`, `eco-patch`, `eco-repair`, `eco-final`, `eco-gds` | release 1.1: patched sources, reference netlist, the ECO on 1.0's database, repair against extracted wiring, fill and GDS in `build/counter_clear` |
| `eco-mutants`, `eco-proof` | mutants of the 1.1 lines against the patched bench, and the equivalence proof of a listed mutant |
| `grade-sources`, `grade-synth`, `grade-floorplan` to `grade-final`, `grade` | release 2.0: the 1.1 copy with the grade's patches, and each flow stage of the grade into `build/grade125` |
| `grade-signoff`, `grade-paths`, `grade-ci-flow`, `grade-early` | the grade's sign-off and project scripts alone, its path classes on the placed database, and its placement checks |
| `compact-sources`, `compact-synth`, `compact-floorplan` to `compact-final`, `compact` | release 3.0: the 1.1 copy, its synthesis and each flow stage in the compact outline into `build/compact`, with the settings of `compact/settings.mk`; `COMPACT_TRIAL=<name>` runs the stages after synthesis in a trial folder of its own |
| `compact-signoff`, `compact-paths`, `compact-demand`, `compact-ci-flow`, `compact-early`, `compact-power-sources` | the derivative's sign-off and project scripts alone, its path classes at placement and global routing, the routing demand and first-pass congestion by region (`DEMAND_ODB` names another database), its placement checks, and its feed points |
| `lp-sources`, `lp-synth`, `lp-floorplan` to `lp-final`, `lp` | release 4.0: 3.0's copy with `lp/power.patch` and `lp/read_reuse.patch`, its synthesis and each flow stage into `build/lp`, with `lp/settings.mk`; `LP_TRIAL=<name>` runs the stages after synthesis in a trial folder |
| `lp-signoff`, `lp-paths`, `lp-ci-flow`, `lp-early`, `lp-power-sources` | 4.0's sign-off and project scripts alone, its path classes, placement checks and feed points |
| `lp-estimate`, `lp-breakdown`, `lp-access-energy`, `lp-proof`, `lp-held-word`, `lp-reread`, `lp-compare`, `lp-faults` | the workload's power on a globally routed database (`ESTIMATE_ODB`), the breakdown of a sign-off run's power (`BREAKDOWN_RUN`), the macros' clock-pin energy with each enable state counted on the workload against the power goal (`ENERGY_SOURCE`, `ENERGY_RUN`, `ENERGY_LIMITS` for another release), the proofs of the read rule and the held word, the bank-level and top-level testbenches of the held word, the comparison of 3.0 and 4.0 on every test, and that comparison with the proofs on eight broken copies |
| `signoff` | sign-off of the five configurations side by side, then `scan-sim`, `check-clocks`, `check-targets` and their `eco-`, `grade-`, `compact-` and `lp-` forms, the floorplan checks of 3.0 and 4.0, and `lp-access-energy`; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `power-sources` | writes the TopMetal2 feed points into the sign-off configuration |
| `report-paths` | worst paths per mode and corner and the global-route crowding; `PATHS_SPEF_DIR` takes sign-off's corner SPEFs |
| `check-floorplan`, `early` | floorplan and scan targets, early sign-off |
| `bench`, `xcheck`, `vectors` | bench runs, four-state check, vector generation |
| `ci` | the test command |

Each stage reruns only when the content of one of its inputs changes.
`build/` is a scratch area and is never committed.
