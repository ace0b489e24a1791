r12: release 1.1, counters clear on write
=========================================

Run r12 rebuilt commit dd31850 from a clean clone with ``make signoff
SIGNOFF_ARGS=--record`` (11:50 to 14:54, 3 h 04 min, eight threads for the
flow and seven for each sign-off run). It built release 1.0 to GDS, then the
ECO of release 1.1 on 1.0's database, ran ``signoff`` on both configurations
one after the other and then the six project scripts::

    SIGNOFF PASS tupelo_mip: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS counter_clear: 30 passed; not applicable: lock, rebuilt, levels, record
    SCAN PASS                  (release 1.0, eight chains)
    check_clocks PASS
    check_targets PASS
    SCAN PASS                  (release 1.1, eight chains, chain 1 579 flops)
    check_clocks PASS
    check_targets PASS

On the same build, ``signoff run signoff/counter_clear.toml --release`` passed
(14:58 to 15:19), and ``make views`` built the views of 1.1 and passed its
five checks. ``make views RELEASE=1.0`` built the views of 1.0 beside it.
``runs/signoff.csv`` comes from this run, and ``counter_clear.png`` and
``counter_clear_detail.png`` are its ``make eco-image`` pictures, reduced to
800 pixels wide. The detail shows the change's cells in green, the register
bank's decode and request flops at the top left and the counters' clear and
next-value gates spread over the counter bits.

::

    PASS  frozen       7 of 7 items passed, 253 s
    PASS  drc          3 of 3 items passed, 891 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS counter_clear: 31 passed; not applicable: lock, rebuilt, levels

Release 1.0 is unchanged by the ECO. Its final database from this clone and
the one that ``make gds`` built in a second build of commit c0956b2 at the
same time have the same SHA-256
(``2aaa7346e70fccbdc3225483584139e96c9a00470c0f791f069c5770e2c61d18``), as
do their routed and ECO databases. The second build then ran ``make
eco-gds``, and its 1.1 patch and final databases have the same SHA-256 as
r12's (final ``f822fb0e81f51a64dab7f91f46f52afdf04437265feef351a847f2c1c557c44a``),
so the ECO stages repeat exactly at their pinned thread count too. No hash of r11's database was kept, so
the comparison with r11 rests on its figures, which r12's release sign-off
repeats to the last digit (setup +0.434189 ns, hold +0.109679 ns, cell area
635,034.6 um2, power 93.412 mW).

The ECO
-------

The patch stage (``make eco-patch``) starts from 1.0's ``6_6_eco.odb``,
before fill, and prints::

    counter_clear_cells_added 209
    counter_clear_largest_move_um 29.1
    counter_clear_new_nets 209
    counter_clear_changed_nets 187
    counter_clear_antenna_violations 0
    counter_clear_route_drc_markers 0

The largest move is that of a new cell from the place the script chose for it
to its legal site. The repair stage extracts the routed wiring, reads it with
sign-off's corner capacitance and holds every endpoint of the change to the
0.11 ns hold aim of the released post-route stage::

    counter_clear_routed_change_endpoints 177
    counter_clear_routed_change_setup_func_ns 0.604
    counter_clear_routed_change_hold_ns 0.092
    counter_clear_repair_1_hold_cells 6
    counter_clear_repair_1_change_hold_ns 0.204
    counter_clear_repair_2_hold_cells 0
    counter_clear_repair_1_max_slew_violations 0
    counter_clear_repair_1_max_capacitance_violations 0

Sign-off's frozen check against 1.0's ``6_6_eco.odb``::

    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    placement 0 changes, clock_tree 0 changes (frozen.except allows 6 changes)
    cells_added 215  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 474

The plan (the specification, Release 1.1, Gate-level change) counted 209
cells and about six hold cells, and about 410 nets by their pins with a fifth
more for the router's neighbours. The goals are 240 cells and 500 nets.

==========================  ========  ==========
figure                      planned   r12
==========================  ========  ==========
cells of the change         209       209
hold cells                  about 6   6
cells added (sign-off)      240 max   215
nets rerouted (sign-off)    500 max   474
released cells moved,       0         0, 0, 0
resized, removed
==========================  ========  ==========

Before and after
----------------

Both columns are sign-off figures of r12 (``tupelo_mip`` and
``counter_clear``), with extracted parasitics and sign-off's corners. The
release column equals r11's.

=========================================  ===============  ===============
figure                                     1.0              1.1
=========================================  ===============  ===============
setup, worst mode, slow                    +0.434 ns        +0.433 ns
hold, ``func``, slow                       +0.148 ns        +0.149 ns
hold, worst mode, fast                     +0.110 ns        +0.109 ns
placed cells                               40,398           40,613
registers                                  4,583            4,589
cell area                                  635,035 um2      637,382 um2
wire length                                2,259,391 um     2,269,380 um
power, typical corner                      93.41 mW         93.44 mW
static IR drop, worst rail                 0.145%           0.145%
DRC markers, router violations             0, 0             0, 0
core_clk spread, slow / fast               0.287 / 0.170    0.286 / 0.170
aclk offset, slow / fast                   -0.029 / -0.034  -0.028 / -0.034
scan chain 1                               573 flops        579 flops
=========================================  ===============  ===============

The spread and the offset are from ``make check-clocks`` and
``make eco-check-clocks`` at sign-off's corner capacitance. The worst setup
path of 1.1 is the released one, from ``res_ready`` to a clock-gate enable of
the result queue, and the change's own endpoints have 0.60 ns of setup in
``func``.

The flow's own constraints leave ``test_mode`` free, and on them the ECO's
final database has one path below zero at the slow corner with nominal
capacitance::

    Startpoint: aresetn (input port clocked by aclk)
    Endpoint: u_counters.tile_count[2]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
       6.914 ^ aresetn (in)             4.4 ns input delay
       8.042 ^ _44622_/X (sg13g2_mux2_1)   reset mux, test_mode free
       9.175 v counter_clear_block_gate/Y (sg13g2_nand2b_1)
      10.480 v u_counters.tile_count[2]$_DFF_PN0_/D
      -0.119   slack (VIOLATED)

In ``func`` the mux selects the slave's reset register, and the path does
not exist. In ``shift`` it exists but is timed at the 25 MHz shift clock. It
is real only where ``test_mode`` is high and ``scan_en`` low at speed, which
an at-speed capture with ``aresetn`` moving would need. It is listed under
Open points in the README.

Trials before r12
-----------------

The ECO was built and signed off several times on copies of the r11 build
before r12. Their logs were not kept when that machine was replaced, and the
fixes are in the commits named here.

* A sign-off run found two reset buffers at fanout 9 and 10, over the kit's
  limit of 8, after the new flops took their reset from the nearest released
  flop. The ECO now takes every clock, reset and scan enable net of a new
  flop from the nearest released flop whose net has a free load (commit
  5d89988). Sign-off's worst fanout in r12 is 6.
* New cells and nets first took names that clashed with released ones once
  written as Verilog. They are named apart (commit 5d89988).
* ``clear_seen`` was first placed on the counters' clock-gate leaf, which
  clocked it 0.35 ns ahead of every other ``core_clk`` register. It now hangs
  on the nearest register leaf, found by tracing each leaf up to the clock
  port (commit e0cd9f6). The earliest ``core_clk`` register in 1.1 is again
  a released one (2.034 ns under the model conditions at the slow corner, as
  in 1.0).
* Equivalence against the whole resynthesis of the patched RTL left 49
  multiplier registers of ``u_filter`` undecided. The reference for
  equivalence is now release 1.0's synthesized netlist with the cones of the
  165 changed registers and gates and the six new flops taken from the
  resynthesis (commit dcd1cc8), and sign-off's equivalence check passes on
  it.
* A sign-off run of the ECO configuration under load reported 25 of 30
  mutants over all modules, one under the bar. It was not kept, and the cause
  was not found. At dd31850 a run with nothing else on the machine
  (``--only bench,mutants``) and r12 both gave 26 of 30, with the same four
  survivors as release 1.0 and three mutants proved equivalent. A mutant
  proof that does not finish in about a minute counts as a survivor, so a
  loaded machine may be the cause. This is not shown.

CI
--

``.ci/run`` in a fresh clone of commit 3259564 with an empty ``HOME`` passed
all eight steps in about 12 minutes, among them the 1.1 sources' lock, design,
bench, coverage and mutant checks (``signoff_cc_function``, 118 s).

Not checked
-----------

* The kit's extra DRC rules ran in the whole sign-off run and not in the
  release run, as for 1.0. Density was not checked.
* The gate-level runs of the bench used the reference netlist and the final
  netlist of 1.1, with no delays.
* The proof of ``request_reset_lost`` covers functional mode only (the
  verification notes, Release 1.1: counter clear).
