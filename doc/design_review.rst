Tupelo-MIP design review
========================

The architecture plan was reviewed before any design work, from the
requirements and the plan alone, by working concrete cases through it and
recomputing its budgets. Findings R1 to R6 come from that review. N1 and N2
come from a second review of the plan after it was changed, and led to the
``last`` bit and to the cap of 13 credits.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A tile arrives with gaps, so its last quad is late, and the next tile
       is already waiting when it commits at C. With ``load_ready`` raised at
       C, the first quad of the next tile writes word 0 of each even-role
       macro at about C + 3. A request accepted at C - 1 near texel (0, 0)
       reads the retired tile's word 0 at C + 5 and gets the new texel, or
       meets a write of that word at the same edge. The 288-cycle workload
       does not reach this case.
     - high
     - ``load_ready`` stays low after the commit for a drain count of 3, the
       sampler's read edge (6) minus the loader's level-0 write edge (3). The
       first write of the next tile then lands at C + 7, after the last read
       at C + 6.
     - Bench run ``gapped`` with the collision-flagging SRAM model. Passes on
       the RTL and the netlists in run r11.
   * - R2
     - A request in each cycle, ``res_ready`` low for 40 cycles, then high.
       With 16 credits the queue fills. Afterwards one result leaves and one
       request enters at each edge, the queue does not drain, and each later
       result leaves 15 cycles after its request while the port is ready.
     - high
     - Credits cap the requests in flight plus the queued results, and the
       queue has the same depth. The cap was first set to 14 and is now 13
       (N2).
     - Bench run ``backpressure``. Passes on the RTL and the netlists in run
       r11.
   * - R3
     - With the credit taken when a request leaves the two-entry port
       register, two requests can wait there while ``res_ready`` is low across
       a commit. They carry the retired tile's role, enter the pipeline after
       the next tile has begun writing, and read its texels. The drain count
       covers only the pipeline.
     - medium
     - The credit is taken when a request transfers at the port, so
       ``req_ready`` is high only when the request can enter the square stage
       at the next edge. The port register now holds one entry.
     - Bench run ``commit_stall``. Passes on the RTL and the netlists in run
       r11. No assertion on the port register.
   * - R4
     - In ``shift`` the flip-flops that drive ``A_MEN``, ``A_ADDR``,
       ``B_MEN``, ``B_WEN`` and ``B_ADDR`` carry random data. With eight
       macros and about 750 shift cycles per load, about half the loads hold
       a read and a write of one word at one edge. The SRAM model reports it,
       and the scan shift simulation fails.
     - medium
     - ``texel_sram`` holds both ``MEN`` inputs low while ``scan_en`` is high.
       In ``func``, ``scan_en`` is 0 by case analysis.
     - ``make scan-sim`` on the final database of run r11. SCAN PASS, no
       ``MEN`` high in shift, 0 SRAM model errors.
   * - R5
     - With the macro clock 0.5 ns early, 5% derate on a tree of about 2.2 ns
       leaves about 0.3 ns of hold credit. A register with 0.24 ns from clock
       to output reaches a macro pin 0.54 ns after the macro clock, against an
       input hold of about 0.8 to 1.0 ns, so about 400 inputs need a delay
       cell. About 255 constant inputs per macro take a tie cell each, 2,040
       in all. The cell estimate carried none of these.
     - low
     - The cells are placed in the channels beside the pins, and the channel
       width is sized for them. The cell-count comparison uses logic cells at
       synthesis with buffers and ties aside, as the sign-off size check does.
     - Run r11. Hold +0.148 ns (slow) and +0.110 ns (fast) with 839 hold
       cells, 356 of them at macro inputs. Size check 30,238 logic cells.
   * - R6
     - The smallest flip-flop of the kit is 49 um2, and 6,000 flip-flops take
       0.29 mm2. The first estimate of 0.45 mm2 of cells would leave about
       6.5 um2 for each other cell, less than a nand2. Scan flip-flops
       (63.5 um2) add about 16% of cell area, which was not counted.
     - low
     - The plan expects 0.55 to 0.65 mm2 of cells, and the outline is sized
       at RTL freeze from the measured synthesis area.
     - Run r01 (471,615 um2 without ABC's buffers, 547,744 um2 with them),
       and the specification (Main sizes and margins).
   * - N1
     - Nothing ties a request to its tile. The transform block holds its last
       requests for tile N while ``req_ready`` is low, for example with the
       credits used up behind a low ``res_ready``. Tile N+1 commits, the held
       requests transfer after the commit, and they read tile N+1 at the
       coordinates meant for tile N. The results are wrong and nothing flags
       them.
     - high
     - The request carries a ``last`` bit (``req_data[106]``). A built tile
       commits only once the resident tile's last request has transferred,
       and ``req_ready`` is low between that request and the commit.
     - Bench run ``last_early`` and the marks of ``workload``. Pass on the
       RTL and the netlists in run r11.
   * - N2
     - Fourteen credits allow a 14-cycle latency with the result port ready
       throughout. ``res_ready`` is low until 13 results are queued, a 14th
       request transfers while it is still low, and it then stays high. The
       13 results ahead leave at the next 13 edges and the last one an edge
       later, 14 cycles after its request.
     - high
     - Credits and the result queue are capped at 13, the least that
       sustains one request per cycle with the 12-cycle pipeline and a
       registered ``req_ready``. The reserve stage is withdrawn, because
       spending it would need a 14th credit.
     - Bench runs ``latency13`` and ``backpressure``. Pass on the RTL and the
       netlists in run r11.

Every run named in the table has been made and passes. The sign-off run of
r11 passed all twelve bench runs on the RTL, and on the synthesized and final
netlists from three random initial states and from all ones. The SRAM model
reported no collision in any of them.

The scan shift simulation ran on the same final database at 25 MHz with
the collision-flagging SRAM model. It walked a one and then a checkerboard
through the eight chains (4,583 flip-flops, chains of 572 and 573), checked
every flip-flop at every edge, and found no unknown after capture.

Hold slack at sign-off is the worst of both modes, after the post-route ECO.
The 839 hold cells are the ``sg13g2_dlygate4sd3_1`` instances counted in the
final database of r11, every one of them inserted by hold repair. 356 of them
stand in front of macro inputs (``B_DIN`` 228, ``A_ADDR`` 71, ``B_ADDR`` 57),
against about 400 estimated. The other 483 sit on scan paths, at input ports
and on register paths, which the estimate did not carry. In r07, with the
older clock tree, there were 1,303. Of the 2,063 tie cells of r07, 2,056
drive macro inputs. With all of these in place, the design routed with no
overflow and no DRC marker.

The following was not shown:

* R3 has no assertion that a request never waits in the port register,
  because the bench cannot see that register. The finding is shown by
  results only.

Cases that held
---------------

* The storage regions keep port A and port B apart in both tile roles while
  both tiles are live.
* The busiest odd-role port B (banks 2 and 3 in quad rows 7 and 15) needs 14
  writes in 16 cycles. The review expected a three-entry queue. With the
  writes registered and one pop a cycle, a search over every quad spacing
  showed that two entries suffice, and the bank writer has two.
* The macro read path, the gather, the channel exits, the pin edges, the
  12-cycle latency and the power and IR estimate closed on the recomputed
  numbers.

Release 1.1 review
------------------

The plan of the counter clear (the specification, Release 1.1) was reviewed
before the ECO, from the requirements and the plan alone, with the proposed
RTL of the register bank and the counters. The review worked the write, the
reads, the clock gate's latch and both reset registers edge by edge, and ran
the cases in a zero-delay simulation of the proposed RTL. It found no case in
which a write clears its counter twice or not at all, and four faults of the
plan.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Events at every core edge, and a read and a clearing write of
       ``REQ_STALL_COUNT`` that transfer at W. The read returns the events up
       to W - 1/2, the event at W is counted and then cleared at W + 1/2, and
       the event at W + 1/2 is dropped. The plan said only that the event at
       the clear edge is lost, and "the value before the clear" can be read
       as the value just before W + 1/2.
     - medium
     - The plan and the interface specification state the reads exactly: a
       read at W returns the events up to W - 1/2, the events at W and
       W + 1/2 are reported by no read, and a read at W + 1 returns 0.
     - Bench run ``axi_order``, its clear cases with an event at every edge,
       read at W, W + 1 and W + 3.
   * - C2
     - ``aresetn`` is sampled low at W, at which a counter write transfers.
       The request flop is set at W and cleared by the asynchronous reset
       just after it. Whether the clear is gone before W + 1/2 depends on the
       reset net and the clear arc of 32 bits' worth of logic, which no timing
       check covers, so a late reset could clear or half-clear a counter.
     - low
     - The counters also block the clears while the bank's registered reset
       is low, so the discard rests on a path from the reset register that
       sign-off times like any other ``aclk`` to ``core_clk`` path. The
       gate is one ``nand2b``.
     - Bench run ``axi_reset``, AXI resets sampled at W (write discarded) and
       at W + 1 (clear stands). Sign-off timing of the ECO in run r12.
   * - C3
     - The interface specification still listed the counters as read-only,
       cleared only by a core reset, with writes to read-only addresses
       ignored. A read at W + 1 after a clear returns 0 where it predicted
       the running count.
     - medium
     - The interface specification gives release 1.1's register types and
       an ordering case for each outcome of the clear, the resets included.
     - Interface specification, Ordering cases. Bench runs ``axi_order``,
       ``core_reset`` and ``axi_reset``.
   * - C4
     - The outcome of a write just after an AXI reset ends was not stated.
       With ``aresetn`` sampled high at A, the first write transfers at A + 2
       and clears at A + 5/2, and no request is left from the reset.
     - low
     - Stated in the plan and the interface specification.
     - Bench run ``axi_reset``, a clear written in the first cycle after an
       AXI reset.

The review had not checked the loads that the change puts on the buffered
``axi_awaddr[4:2]`` nets. The ECO script counts the loads of every net that it
touches and stops above the kit's fanout limit of 8. The most loaded address
net carries 6, and sign-off's fanout check passes on the ECO in run r12.

Release 2.0
-----------

The plan of the 125 MHz grade (the specification, Release 2.0) was reviewed
from the requirements, the plan, the trial's path reports (run r13) and the
result queue's patch, by a reviewer who had no part in it. The budget
arithmetic, the register spread and ``aclk`` offset targets, the constraints,
the IR-drop estimate and the fast-corner hold argument held. A SymbiYosys
proof of the queue's patch against 1.1's queue (``abc pdr``, two-bit
entries, ``scan_en`` low, reset at any cycle) showed every entry, the
occupancy, the credit count and every queue output equal in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The macro read's slack is about the macro lead less 0.3 ns (+0.189 ns
       at 0.489 ns in the trial). At the plan's lower bound of 0.3 ns the
       read stands at zero before routing and before sign-off's 12% of
       extra capacitance.
     - high
     - The grade's lower bound is 0.45 ns at sign-off's slow-corner
       capacitance, and ``make grade-check-clocks`` holds the final database
       to it (``MACRO_LEAD_MIN_NS``).
     - ``make grade-check-clocks`` on the final database of run r16 (lead
       0.492 ns at its least) and sign-off's setup check in r16.
   * - G2
     - The macro read's budget row gave about 1.0 ns with a lead of 0.5 ns,
       where the trial measured +0.189 ns at 0.489 ns. The row left out the
       derate between the two clock branches, the clock to output at the
       table's far end and the repair buffer on ``A_DOUT``.
     - medium
     - The row is replaced by the read's terms and the trial's figure.
     - The specification, Release 2.0, Budgets at 8.0 ns.
   * - G3
     - The gather row gave the released delay estimate (3.5 ns) as a budget,
       while the trial measured about 4.0 ns.
     - low
     - The row gives the gather's allowance (7.45 ns), and the text the
       estimate and the measured delay.
     - The specification, Release 2.0, Budgets at 8.0 ns.
   * - G4
     - Scan shifts in an occupancy of ``13'b0000000000101``, then a capture
       cycle has ``push_valid`` high and ``res_ready`` low. Entry 1's gate
       opens, and 1.1 loads ``push_data`` where 2.0 loads entry 2. The state
       is not reachable from reset, so no port changes, but 1.1's scan
       patterns do not apply to 2.0 and a register-by-register comparison of
       the two netlists fails.
     - low
     - None in the RTL, because the occupancy is a thermometer code in every
       state reachable from reset. The chip generates the scan patterns of
       2.0 from its netlist, and the grade is compared with its own RTL.
     - The integration notes, Release 2.0. Sign-off's equivalence check of
       the grade against its own RTL.
   * - G5
     - The plan listed the queue's gates, occupancy and credits as
       ``res_ready``'s only loads after the patch. It also reaches the
       request port's ready through ``credit_ok`` and the result-stall
       counter's gate through ``res_stall``.
     - low
     - Both are listed in the plan. Neither was near zero in the trial.
     - Sign-off's setup check in run r16.

Release 3.0
-----------

The plan of the compact outline (the specification, Release 3.0) was reviewed
from the requirements, the plan, the demand and congestion reports of 1.0 and
of the trial (runs r18 and r19) and the trial's path reports, by a reviewer
who had no part in it. The reviewer also timed the same paths in both
databases and measured cell density by region with read-only queries. The
outline arithmetic, the pin rows, the macro branch's route and the clock
targets held.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - The plan said that a channel's demand is its bank's and does not
       change with the outline. On the trial's guides the four mouths carry
       1,073 nets against 956 in 1.0, and bank 1's mouth on Metal5 rose from
       114 to 158 crossings (69.9%), level with bank 0's 70.5%, with a
       TopMetal1 strap's vias on its cut line.
     - high
     - The text gives the trial's figures and the router's capacity after
       its layer adjustment. The channels stay 120 um. Bank 1's mouth is
       judged by detailed routing.
     - The specification, Release 3.0, Routing demand and channel sizes.
       Detailed routing of run r20 ends with no violation.
   * - H2
     - The plan compared the worst path of each class, which are different
       paths in 1.0 and the trial. On the same path, ``u_writer3.l0_valid``
       to a ``u_writer0`` gate fell from +0.984 to +0.434 ns, and the LOD's
       worst path, at +0.025 ns, was left out.
     - high
     - The plan gives same-path figures and no longer claims that no class
       loses on wire between units. No class was added to the path report.
     - The specification, Release 3.0, Trial and floorplan attempts, and
       Repair after routing. Sign-off's setup check in run r21.
   * - H3
     - The decision rule to start detailed routing had no numbers, and the
       congestion evidence merged every region into two.
     - high
     - Thresholds are stated, set after the trial from 1.0's figures, with
       the first-pass overflow by layer and by region.
     - The specification, Release 3.0, Trial and floorplan attempts.
   * - H4
     - The demand figures average a whole cut and ignore the router's layer
       adjustments, so 70.5% of the free tracks is about 83% of the router's
       Metal5 capacity, and one gcell row holds 15 of 17 tracks. The band cut
       at the bottom of the columns duplicated the spine's.
     - medium
     - The plan states the adjusted figure and the peak row, quotes the
       mouth boxes' Metal4 access wiring and drops the duplicate cut.
     - The specification, Release 3.0, Routing demand and channel sizes.
   * - H5
     - The band's height was not derived, and the trial's band under the
       spine holds 55% of its row area in cells (1.0: 34%). The Regions table
       put ``pyramid_builder`` in the band, where the placer never puts it.
     - medium
     - The density by region is in the plan, and the Regions table is
       corrected.
     - Placement and routing of run r20 with no violation.
   * - H6
     - The plan routed only the macro branch and said nothing of where the
       register and ``aclk`` trunks go.
     - medium
     - The plan gives the trunks' extent and regions from the trial's tree.
     - The specification, Release 3.0, Clock trees. ``make
       compact-check-clocks`` on the final database of run r21.
   * - H7
     - Another order of the banks within the columns was not considered.
     - low
     - One paragraph argues from the mouths' demand. No order was run.
     - The specification, Release 3.0, Routing demand and channel sizes.
   * - H8
     - The list of what holds left out the starting utilization, which rises
       from 48% to 57.5%.
     - low
     - One sentence states it and why.
     - The specification, Release 3.0, Outline. ``make
       compact-check-floorplan``.
   * - H9
     - The feed points fall by 16%, not a fifth, and the straps are 25 and
       26, not 25 of each.
     - low
     - Corrected. The estimate stands at about 0.18%.
     - Sign-off's IR check in runs r20 and r21.
   * - H10
     - The plan cited a run with no record, and the 1.0 database measured
       had no run of its own.
     - medium
     - Records r18 (trial) and r19 (rebuild of 1.0, 1.1 and 2.0 from an empty
       build folder).
     - ``runs/r18_compact_trial.rst``, ``runs/r19_rebuild.rst``.
   * - H11
     - The spine and band of 1.0 were quoted as 718 and 522 um (715.1 and
       517.9 um), the 405-row die as 3,004,265 um2 (3,004,499), the left
       pins as starting 20 um below the band's top (30 um below the
       columns), and 1.0's Pins section gave the left pitch as 3.78 um
       (2.52 um).
     - low
     - Corrected in Release 3.0 and in 1.0's sections.
     - The specification.
   * - H12
     - The released floorplan, floorplan check and power-source scripts now
       read settings, while the plan said it reused them unchanged.
     - low
     - The plan says so. Release 1.0's and 2.0's floorplan databases rebuilt
       with the new script are identical byte for byte to the released ones.
     - Run r19.
   * - H13
     - Centring the bottom row moves ``load_data[0]`` from 275.42 to
       187.1 um, so the transform block must line up anew, although 1.0's
       offsets would still fit.
     - low
     - The reason for centring is stated, and the integration notes give the
       new positions.
     - The integration notes, Release 3.0.

Release 4.0
-----------

The plan of the low-power release (the specification, Release 4.0) was
reviewed from the requirements, the plan, the breakdown of run r22, the RTL
patch and the Liberty, by a reviewer who had no part in it. The reviewer
applied the patch to a copy of 3.0's sources, ran the testbench, the proofs,
the four-state check and sign-off's bench, coverage and mutants on it, and
compared the port traces and macro reads of 3.0 and 4.0 on every test. Every
output port matched 3.0's at every core edge, every port-A read of 4.0 was
one of 3.0's (97,502 against 147,568 on the workload), and the read count
(5.286 a sample), the port-A figure (21.65 mW) and the register estimates
held.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - Icarus could not parse the new check in ``footprint_addr``, which
       indexed a function call's result, so the four-state check, and the
       sign-off fault that runs it, stopped with "the bench did not build".
     - high
     - The footprint's banks are assigned to signals of their own and the
       check indexes those. ``XCHECK_DESIGN`` lets the four-state check run
       on 4.0's sources.
     - ``tests/xcheck/run.sh`` on 4.0's sources passes (870 domain-cycles,
       none with an unknown control output). Sign-off's faults check.
   * - P2
     - The two proofs cover local facts only. Four one-line breaks (a coarse
       capture gate enabled a stage early in the gather and in the filter,
       a bank's capture gate on the read stage's enable, the macros swapped
       in the read-enable mux) pass both proofs and fail the bench.
     - medium
     - The plan says which claim each check covers. ``lp/compare/run.sh``
       compares 3.0 and 4.0 end to end, and ``lp/compare/faults.sh`` shows
       each check failing on its break.
     - ``lp/compare/run.sh`` and ``lp/compare/faults.sh``, run r23.
   * - P3
     - With the read enable equal to the memory enable, the power run would
       credit 7.6 mW, not about 6 mW. 3.0's port A is weighed 0.53 mW below
       its Liberty energy and 4.0's exactly, so port A is not compared like
       for like.
     - medium
     - Both figures and the direction of the difference are in the plan.
     - The specification, Release 4.0. Port A in 4.0's power run, r23.
   * - P4
     - Six figures of the breakdown were quoted wrongly or loosely: 98%
       gated (95.3%), 0.9 mW on free clocks (1.02), 4.4 mW of taps (4.48),
       "root-level" buffers, the combinational parts without the port
       buffers, and "pins" for 1.66 mW that includes port-B clock energy.
     - low
     - Corrected from the script's output.
     - The specification, Release 4.0, and run r22.
   * - P5
     - Nothing held the outline, pins and pin order to 3.0's, so a moved pin
       would still have signed off.
     - medium
     - 4.0's sign-off configuration freezes ports, pins, pin order and
       outline against 3.0's routed database.
     - Sign-off's frozen check, r24. The abstract and pin-order file are
       compared with 3.0's in ``make views RELEASE=4.0``.
   * - P6
     - The timing of the new gate enables, from the footprint registers to
       gates in the channels, was not discussed.
     - low
     - The plan names the path class and its expected slack.
     - Path classes at placement and global routing and sign-off's setup
       check, r23 and r24.
   * - P7
     - Mutants and coverage were not mentioned. The general draw is at its
       bar (26 of 30), and a mutant in a new enable changes no output.
     - low
     - The plan states the bars. Sign-off's draw on 4.0's sources gives 26
       of 30 and 19 of 20, as on 3.0.
     - Sign-off's mutants check, r23 and r24.
   * - P8
     - The estimate left out the drive buffers and taps that the tree
       script gives each new gate.
     - low
     - The plan estimates them and the offsetting taps behind closed gates.
     - The clock network's rows of 4.0's breakdown, r24.
   * - P9
     - The third fallback, less macro clock lead for fewer hold cells, can
       save at most 0.35 mW and eats into read-capture slack.
     - low
     - Dropped, with its bound stated.
     - The specification, Release 4.0.
   * - P10
     - The plan said five units change. The patch changes six and the top
       level's wiring.
     - low
     - Corrected.
     - The specification, Release 4.0.
   * - P11
     - The sampler section still says every request reads all eight
       macros, and the integration notes lacked the port-B caveat.
     - low
     - The 4.0 section states the new read rule and that 4.0's reads are a
       subset of 3.0's. The integration notes for 4.0 give the caveat.
     - ``lp/compare/run.sh``. The integration notes, Release 4.0.
   * - P12
     - Verilator warned of several drivers on ``texel_bank.rd_data``, whose
       per-macro slices were written from differently gated blocks.
     - low
     - Each macro's address and capture registers are signals of their own.
     - Verilator lint of 4.0's sources gives no MULTIDRIVEN warning.

Release 4.0, second attempt
---------------------------

The held word (the specification, Release 4.0, Second attempt) was reviewed
from the requirements, the plan, the patch, the proof with its macro model,
and the kit's macro model and Liberty, by a reviewer who had no part in it.
The reviewer simulated the new bank beside 3.0's, ran the proof intact, with
a stale-word break and with ``scan_en`` left free, and timed the new logic on
the globally routed database. No case was found in functional operation in
which a skipped read returns a word other than the macro's. The compares into
the macro's memory enable had +4.59 ns of setup and +0.59 ns of hold at the
slow corner without derate.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Q1
     - With ``scan_en`` high for two cycles and no reset after it, the bank
       keeps its held-valid flag while the held address follows the address
       bus, and the next reads of word 5 return word 7's data. 3.0 returns
       word 5. The proof ties ``scan_en`` low.
     - low
     - A shift already leaves the control state random, so functional
       operation must begin with a reset. The integration notes for 4.0 now
       state this rule for read data too.
     - ``lp/held_word/run.sh`` enters scan mode 40 times, each followed by
       the reset, and checks every read after it.
   * - Q2
     - No run of the locked testbench sees a stale held word. A mutant
       "``held_valid`` inverted" survived sign-off's draw on 4.0's sources,
       and the stale-word break of ``lp/compare/faults.sh`` passes every
       bench run, so only the proof catches them. The plan said that the
       workload catches a stale word, which no test shows.
     - medium
     - A directed bank-level testbench with a shadow of each macro: random
       reads that repeat the last address 60% of the time and port-B
       writes to four words a macro, with every read checked. The plan's
       sentence is corrected. The testbench stays locked, so the mutant is
       listed in ``signoff/pending`` with this failing case.
     - ``make lp-held-word`` (47,751 reads checked, 491 of them after a
       rewrite of the held word). It fails with 444, 1,152 and 41,047
       wrong reads on three broken copies (flag inverted, writes ignored,
       address compare dropped), run r27. CI runs it.
   * - Q3
     - The plan said that a mutant which stops the skip only adds reads that
       no output uses. Those reads are captured and selected, so sign-off's
       set-aside rule does not describe them, and such a mutant would
       survive.
     - low
     - Corrected in the plan. No draw was run that hits it.
     - Not covered. The held-word testbench sees no difference either,
       because the word is the same.
   * - Q4
     - The estimate counted 144 flops and 16 gates where the patch adds 80
       flops and 8 gates, and started the capture line from about 2 mW where
       r22 gives 1.68 mW, of which only clock-pin power is saved.
     - low
     - Corrected in the plan to +0.4 and -0.3 mW. The total moves from
       -7.5 to -7.75 mW.
     - The estimate at global routing, -7.69 mW, run r27.
