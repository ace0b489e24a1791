Tupelo-MIP integration notes
============================

Tupelo-MIP is a flat hard block on IHP SG13G2, and the chip carries two of
them, one per HD channel. Its bottom edge abuts the DVE transform block, which
drives the tile-load and request streams and takes the results. The left edge
carries the AXI4-Lite slave, the clocks, the resets and scan. The core is a
1.25:1 rectangle of 2,086.08 x 1,666.98 um inside a die of 2,106.24 x
1,689.66 um, fixed at RTL freeze from the measured synthesis area. Figures are
from release 1.0, the whole sign-off run r11 at commit 4e4c8b3, and from
the views built from it, unless a line says otherwise. Release 1.1 changes
the register bank and keeps the boundary, and its differences, with the
figures of run r12, are under Release 1.1.

Clocks
------

==========  ========  ===========  ===============================================
clock       edge      frequency    source
==========  ========  ===========  ===============================================
core_clk    left      115 MHz      chip clock
aclk        left      57.5 MHz     core_clk divided by 2 at the source,
                                   rising edges aligned with core_clk
==========  ========  ===========  ===============================================

Both clocks must come from one source. Paths between the two domains are timed
as synchronous with no exception, and the block's constraints assume that the
rising edges of ``aclk`` coincide with rising edges of ``core_clk`` at the
pins. The chip must balance the two clocks to the block's pins and state the
skew that remains, which we then add to the paths between the domains.

The insertion delays of the two clocks inside the block are below, from the
clock pin to the register clock pins, under the conditions of the timing
models (no driving cell on the clock pin, so an ideal edge). The macro clock
pins are left out. The timing models carry the same delays.

==========  ===============================  ===============================
clock       slow corner, mean (first, last)  fast corner, mean (first, last)
==========  ===============================  ===============================
core_clk    2.153 ns (2.034, 2.321)          0.967 ns (0.918, 1.088)
aclk        2.352 ns (2.347, 2.363)          0.999 ns (0.997, 1.003)
==========  ===============================  ===============================

Sign-off drives the clock pins with ``sg13g2_buf_4``, which adds about
0.27 ns at the slow corner and 0.08 ns at the fast one (means of 2.427 and
1.048 ns for ``core_clk``). The chip's clock driver takes its place.

The sixteen macro clock pins are on a branch of ``core_clk`` that is planned
to arrive about 0.5 ns ahead of the register tree (0.53 to 0.56 ns at the slow
corner). This is internal to the block and does not change the clock at the
pin. In ``shift`` both clocks run at 25 MHz.

Resets
------

Both resets are active low and are sampled by a register in their domain
before they fan out. Each must be driven synchronously to its clock, within the
4.4 ns input delay of the block's constraints. A domain enters reset just after
the edge that samples its reset low and leaves it just after the edge that
samples it high. Either reset can be asserted alone, and the other domain keeps
working.

=============  ========  ====================================================
reset          clock     effect when asserted alone
=============  ========  ====================================================
core_rst_n     core_clk  The core clears, with no tile resident and all
                         results in flight lost. ``load_ready``,
                         ``req_ready`` and ``res_valid`` are low. The AXI
                         slave keeps answering, and counters and status read
                         as their reset values.
aresetn        aclk      The AXI slave and its registers reset, and pending
                         responses are dropped. The core keeps streaming with
                         ``LOD_BIAS`` 0 and ``LEVEL_CLAMP`` 0x50.
=============  ========  ====================================================

The exact rules, including the first transfer after each reset ends, are in the
specification (Clocks and resets) and in the interface specification (Ordering
cases). In ``test_mode`` the reset port bypasses the sampling register and
resets the domain at once, without a clock edge, for the chip's scan tests.

AXI4-Lite
---------

The register bank is an AXI4-Lite slave on ``aclk`` that takes one write and
one read at a time, answers every access with OKAY and reads back the register
map of the interface specification (Registers). The handshakes, the edge at
which a write takes effect and the edge at which read data is sampled are given
there (AXI4-Lite slave). Byte address bits 1 and 0 are ignored, and only
``axi_wstrb[0]`` and write data bits 7 to 0 are used, since the widest field
has eight bits.

Pins
----

========  ==========================================================  ====
edge      ports                                                       pins
========  ==========================================================  ====
bottom    ``load_*``, ``req_*``, ``res_*`` streams                    287
left      ``core_clk``, ``aclk``, ``core_rst_n``, ``aresetn``         4
left      ``scan_en``, ``test_mode``, ``scan_in[7:0]``,               18
          ``scan_out[7:0]``
left      AXI4-Lite (``axi_*``)                                       98
========  ==========================================================  ====

The bottom pins follow the order of the abutting transform block, left to
right, as given in the interface specification (Ports): load, then request,
then result, each bus LSB first with its valid and ready after the data. The
bottom edge carries no other pin, and the 3.5 ns input and output delays of the
streams assume the abutment. The left pins sit in the lower part of the left
edge, below the left macro column, and their order is set by the floorplan
script. Bottom pins are on Metal2 and left pins on Metal3. The AXI4-Lite ports
are budgeted at 8.7 ns in and out, since the fabric master is across the die.

The pin-order file (``tupelo_mip_pins.csv``) gives, for every signal pin, its
edge, its place along the edge counted from the lower end, its layer and its
centre in um. It is written from the final database, and the abstract check
holds both the file and the LEF to it and to the order above.

Supply
------

The block's supply pins are vertical TopMetal1 straps, ``VDD`` and ``VSS``,
that run over the full height of the block. The macro array supply
(``VDDARRAY!``) is joined to ``VDD`` inside the block, so the block has one
supply and one ground. Signals route on Metal1 to Metal5, and the block draws
nothing on TopMetal2. TopMetal2 is free over the whole block for the chip's
grid and routing, and TopMetal1 is not.

We assume a chip grid with horizontal TopMetal2 straps over the block, ``VDD``
and ``VSS`` alternating, 10 um wide, with one strap of each net every 100 um.
The first ``VDD`` strap lies 50 um above the bottom edge of the die, and the
``VSS`` straps lie halfway between the ``VDD`` straps. A TopVia2 via joins a
strap to every TopMetal1 strap of its net that it crosses.

These crossings are the sources at which the block's static IR drop is judged,
459 on ``VDD`` and 448 on ``VSS``, each on the centre line of a TopMetal1
strap. ``make power-sources`` finds the TopMetal1 straps in the final database
and writes the crossings into the sign-off configuration
(``signoff/tupelo_mip.toml``). The pitch and the offset are set at the top of
``flow/power_sources.tcl``, and the target must be run again when they or the
block's straps change. A chip grid that is coarser than this one needs the
block's IR-drop figure redone.

Power
~~~~~

The block draws 93.4 mW at 1.2 V, at the typical corner (1.20 V, 25 C), in
functional mode. The figure is the sign-off power check on the final netlist
with its extracted parasitics, with the activity of the bench's sustained
workload at 115 MHz and 57.5 MHz: 64 tiles, one every 288 cycles, a request
at every edge with the result port ready, half of them from the raster of a
random affine warp of the tile and the rest uniform random (the verification
notes, Workload run). The macros take 48.4 mW and the clock trees
11.7 mW. The activity comes from a simulation without cell delays, so
glitch power is not included. Leakage is 0.011 mW at the typical corner.

IR-drop share
~~~~~~~~~~~~~

The requirements (Floorplan and targets) set static IR drop at 3% per rail,
and where levels of a hierarchy are stacked, the limit is shared between them
because their drops add. The block is flat and sits directly under the chip's
grid. The drop from the pads to a cell therefore splits into two parts, the
chip's grid down to the crossings and the block below them.

==========================================  ======  =================
part                                        share   at 1.2 V
==========================================  ======  =================
block, from the crossings to the cells      2%      24 mV
chip grid, from the pads to the crossings   1%      12 mV
==========================================  ======  =================

The block's sign-off check holds it to the specification's 3% from the
crossings, with the sources above. A block figure between 2% and 3% passes that
check but leaves less than 1% to the chip, and it will be reported here. At the
power above, about 78 mA per rail, the block's own drop is 0.140% on ``VDD`` and 0.145% on ``VSS``.

Scan
----

The block has full scan in eight chains, with ``scan_in[7:0]`` and
``scan_out[7:0]`` on the left edge. In shift, ``scan_en`` and ``test_mode`` are
high and both clocks run at 25 MHz. In functional operation both controls are
low. The scan ports are budgeted at 4.0 ns in and out against ``core_clk``. A
chain changes clock domain only through a lockup latch. Each chain holds 572 or
573 flip-flops (4,583 over eight). The macros are disabled while
``scan_en`` is high, and shifting does not touch their contents.

The chains are stitched by location after global placement. The block is timed
in two modes, functional and scan shift. The ATPG patterns are the chip's, and
no ATPG was run here. ``make scan-sim`` shifts a pattern through every chain of
the final netlist.

Memory test
-----------

Memory test belongs to the chip. The BIST ports of the eight macros are tied
inactive inside the block, and the block brings none of them to a pin. As
delivered, the chip cannot reach the macros through the block. If the chip's
memory test needs them, ports must be added to the block, which is a change of
the architecture.

Hand-off views
--------------

``make views RELEASE=1.0`` builds the views of release 1.0 from its final
database into ``build/views`` and then checks them. None of them is
committed. When the flow results are current it reruns no flow stage, and it
takes about five minutes. Without ``RELEASE`` the target builds the views of
release 1.1 (Release 1.1).

=================  ================================================  ===========================
view               content                                           file
=================  ================================================  ===========================
GDS                routed layout with fill                           ``tupelo_mip.gds``
LEF                outline, signal pins, TopMetal1 supply pins,      ``tupelo_mip.lef``
                   obstructions
pin-order file     edge, order, layer and place of each signal pin   ``tupelo_mip_pins.csv``
Liberty            block timing at the slow and fast corners, with   ``tupelo_mip_slow.lib``,
                   ``VDD`` and ``VSS`` as supply pins                ``tupelo_mip_fast.lib``
netlist            final Verilog with scan stitched                  ``tupelo_mip.v``
SPEF               extracted parasitics at nominal capacitance,      ``tupelo_mip.spef``,
                   and scaled by 1.12 (slow) and 0.88 (fast)         ``tupelo_mip_slow.spef``,
                                                                     ``tupelo_mip_fast.spef``
SDC                stand-alone constraints of the two modes          ``tupelo_mip_func.sdc``,
                                                                     ``tupelo_mip_shift.sdc``
model conditions   clocks and mode under which the models are made   ``tupelo_mip_model.sdc``
specification      Tupelo-MIP specification, Tupelo-MIP interface,   ``doc/``
                   these notes
model              bit-exact reference model                         ``model/``
=================  ================================================  ===========================

The steps are these:

* The GDS, netlist and SPEF are copied from the final results. The two corner
  SPEFs differ from the nominal one only in their capacitance unit, because
  sign-off times the slow corner with 12% more capacitance and the fast corner
  with 12% less.
* One OpenROAD session for each mode and corner (slow, typical, fast) reads the
  sign-off SDC and writes the clock arrival at every register.
* The two stand-alone SDCs and the model conditions are written from the
  sign-off SDCs and those arrivals.
* One session for each corner writes that corner's Liberty model, and a short
  script turns its supply pins into ``pg_pin`` groups and sets its area. The
  slow session also writes the LEF and the pin-order file.
* Five checks follow, and ``make views`` fails if any of them fails. Their
  records are in ``build/views/checks``.

============  ===============================================================
check         what it holds
============  ===============================================================
models        every port's setup, hold and clock-to-output figure in each
              model against the final database at that corner, within 2 ps
sdc           worst setup and hold slack of each mode at the slow and fast
              corners, stand-alone SDC against sign-off SDC, within 2 ps
lef           die size, pin edges, layers and order against the pin-order
              file and the specification, obstructions over the macros and
              rows on Metal1 to Metal5, supply pins on the TopMetal1 straps
liberty       OpenSTA and Yosys read both models without a warning, the
              supplies are ``pg_pin`` groups, the area is the die's
access        a test top routes every signal pin and joins every supply strap
============  ===============================================================

Each check was seen to fail on a bad input (runs/r11_release.rst).

Timing models
~~~~~~~~~~~~~

The models are written by OpenROAD from the final database, with one corner
loaded in each session, because with both loaded the fast model takes the slow
clock-to-output delays. They are made under these conditions:

* ``core_clk`` at 8.695 ns and ``aclk`` at 17.39 ns, propagated through the
  block's trees, in functional mode (``scan_en`` and ``test_mode`` at 0).
* No driving cell and no load on any port, so the input transitions are ideal
  and no arc carries a driver of the chip.
* No OCV derate and no clock uncertainty. The chip must apply its own derates
  and uncertainty to the model's arcs.

Each input has a setup and a hold arc to its clock, and each output a
clock-to-output table in load. The clock insertion is given as clock-tree
paths. The unused inputs have no arc (``load_data`` bits 30, 31, 62, 63, 94,
95, 126 and 127, ``axi_awaddr`` and ``axi_araddr`` bits 1 and 0,
``axi_wdata`` bits 31 to 8, ``axi_wstrb`` bits 3 to 1), and neither have the
constant ``axi_bresp`` and ``axi_rresp``. The models of the macros inside them
are the kit's. At the fast corner the kit's standard cells are characterized
at 1.32 V and -40 C and the macro at 1.32 V and -55 C, the nearest view it
provides.

The models declare ``VDD`` and ``VSS`` as ``pg_pin`` groups
(``primary_power``, ``primary_ground``) with a voltage map at the corner's
supply, 1.08 V in the slow model and 1.32 V in the fast one. The signal pins
carry no related supply pins, because the block has one supply and one
ground. The cell area is the die area, 3,558,829.478 um2.

The model check compares, for every port, the model's figure with the same
figure on the final database under the same boundary: the model conditions,
with each port at 0 ns against the ideal edge of its clock. Both sides take the
worst path that ``report_checks`` gives at the port, the block in OpenROAD
with the corner's SPEF and the model in OpenSTA inside a wrapper netlist. The paths that the
table names are the ones a chip team looks at first.

==========================================  ===========  ===========  ===========  ===========
figure (ns)                                 slow block   slow model   fast block   fast model
==========================================  ===========  ===========  ===========  ===========
``req_data[0]`` setup time, ``core_clk``    -0.9911      -0.9911      -0.5079      -0.5079
``load_data[0]`` setup time, ``core_clk``   -0.6288      -0.6288      -0.4198      -0.4198
``axi_wdata[0]`` setup time, ``aclk``       -0.9134      -0.9134      -0.4266      -0.4266
``req_data[0]`` hold time, ``core_clk``     1.1009       1.1009       0.5445       0.5445
``res_data[0]`` clock to output             2.6501       2.6502       1.1593       1.1594
``res_valid`` clock to output               2.8896       2.8895       1.2580       1.2579
``axi_rdata[0]`` clock to output            2.9080       2.9079       1.2158       1.2158
``axi_rvalid`` clock to output              2.8470       2.8472       1.1959       1.1960
==========================================  ===========  ===========  ===========  ===========

The figures count from the clock edge at the pin. A negative setup time means
that the input may change that much after the edge, and the hold time is how
long after the edge it must stay. Over all 266 setup and hold arcs and 94
outputs the model differs from the block by 0.23 ps at most (an output),
against the check's 2 ps. The fast model is at least 1.4 ns faster than the
slow one at every output.

Note that the clock-to-output arcs hold the late delay only, which the chip's
hold checks will also use. On the final database the early delay is up to
27 ps shorter than the late one at the fast corner on the functional outputs
(``req_ready``) and up to 66 ps on ``scan_out``, and 78 and 183 ps at the slow
corner, taken over both edges. The chip must keep that much hold margin on
paths from the block's outputs, or time them on the netlist and SPEF.

Constraints
~~~~~~~~~~~

The block is signed off with ``constraints/func.sdc`` and
``constraints/shift.sdc``. Their port budgets count from the mean clock
arrival at the block's registers, macros left out. They get that arrival from
the Tcl procedures of the installed ``signoff`` command, which at each corner
picks the register nearest the mean. The chip's tools cannot read them alone.

The stand-alone SDCs in ``build/views`` need no such procedures and hold only
plain SDC commands:

* the clocks, propagated, with their uncertainties
* the mode's case analysis
* the 5% early and late derates on cells and nets
* ``sg13g2_buf_4`` driving every input, the clocks included, and 10 fF on
  every signal port, as sign-off sets them
* the port budgets as ``set_input_delay`` and ``set_output_delay`` with a
  ``-reference_pin``

For each clock, the reference pin is the register whose arrival stays nearest
the mean over the slow, typical and fast corners, and the same register is
chosen in both modes.

==========  ==================================================  =======================  ======================
clock       reference pin                                       off the mean (s, t, f)   mean (s, t, f)
==========  ==================================================  =======================  ======================
core_clk    ``u_pyramid.g_level[2].g_line[0].entry[26]$_DFF_    +0.17, -0.15, -0.84 ps   2.427, 1.538, 1.048 ns
            PN0_/CLK``
aclk        ``u_regs.axi_rdata[6]$_DFFE_PN0P_/CLK``             +0.45, 0.00, -0.23 ps    2.398, 1.498, 1.014 ns
==========  ==================================================  =======================  ======================

The means are those of the sign-off conditions, with the ``sg13g2_buf_4``
driver on the clock pin.

A budget therefore counts from the clock edge as it reaches the block's
registers, not from the edge at the pin, and the chip must add the block's
insertion delay to its own view of the port paths. The pin names are the
block's own and need the block's instance path at the chip level. On the final
database, with the corner SPEFs, the stand-alone SDCs give the worst setup and
hold slack of the sign-off SDCs within 0.91 ps in both modes at the slow and
fast corners.

Abstract
~~~~~~~~

The abstract obstructs Metal1 to TopMetal1 over the whole block, pins
included. We placed the abstract and the slow model in a test top with a
60.48 um margin, a multiple of the Metal2 and Metal3 track pitches, and routed
a net from a pin on the top's edge to every signal pin of the block on Metal1
to Metal5. All 407 nets routed with no violation, each meeting its pin at the
block edge on the pin's own layer. The grid assumed under Supply put vias on
every TopMetal1 strap (459 on ``VDD``, 448 on ``VSS``). pdngen reaches the
supply straps because they are on the topmost obstructed layer, so a supply
pin on a lower layer would be blocked. The abstract carries no antenna areas
for its pins, so the chip's antenna check cannot see the gates behind the
block's inputs. Each input drives one buffer inside the block.

Release 1.1
-----------

Release 1.1 lets the chip's driver clear each event counter by writing to its
address (the specification, Release 1.1: counters clear on write). It is made
as an ECO on the routed database of release 1.0, which stays frozen. The ECO
places its cells in free rows and reroutes the nets it touches, and it moves,
resizes and removes no released cell. The boundary of the block is that of
1.0, so the chip changes its driver, its timing models and its scan patterns,
and nothing in its floorplan.

What the chip must change
~~~~~~~~~~~~~~~~~~~~~~~~~

The five counters become clear on write. A write to a counter's address clears
that counter, whatever its data and strobes, and is answered with OKAY. The
other registers behave as in 1.0, and ``STATUS`` stays read-only.

=======  ==================  ====  ====
address  name                1.0   1.1
=======  ==================  ====  ====
0x0C     SAMPLE_COUNT        RO    WC
0x10     TILE_COUNT          RO    WC
0x14     REQ_STALL_COUNT     RO    WC
0x18     LOAD_STALL_COUNT    RO    WC
0x1C     RESULT_STALL_COUNT  RO    WC
=======  ==================  ====  ====

WC means that the register reads as before and that any write clears it.
A driver that wrote these addresses under 1.0, for instance to zero every
register at start-up, now clears the counters. A core reset still clears all
of them.

The driver measures an interval, such as a field, by reading a counter and then
writing its address. The write transfers at ``aclk`` edge W, and the counter
clears at the ``core_clk`` edge W + 1/2 that falls inside that ``aclk`` cycle.

=================================  ============================================
edge                               effect on the counter
=================================  ============================================
``aclk`` R, the read transfers     the read returns every event up to the core
                                   edge before R
``aclk`` W, the write transfers    the counter still counts
``core_clk`` W + 1/2               the counter clears, and an event at this
                                   edge is not counted
``core_clk`` W + 1                 counting resumes, and a read that transfers
                                   at W + 1 returns 0
=================================  ============================================

Every event from the core edge R to the core edge W + 1/2 is counted in
neither interval. With R equal to W, two core cycles go uncounted. A read and a
write issued in the same cycle to an idle slave do not transfer together,
because the write ready is registered. The read transfers one ``aclk`` edge
before the write, and four core cycles go uncounted. The read must transfer
at or before W, because a later one returns the events from W + 1 on.

Every view of 1.1 replaces its 1.0 counterpart. The timing models, the
netlist, the SPEF and the stand-alone SDCs must be taken from 1.1 and the
block timed again in the chip. The ECO adds paths from ``axi_awaddr``,
``axi_awvalid`` and ``axi_wvalid`` to the new request flops, puts an OR gate
between each counter event and its clock-gate enable, and adds six sinks to
the clock trees (five on ``aclk``, one on ``core_clk``). Some port figures
therefore move by more than 0.1 ns (Building and checking the views of 1.1).
The GDS of 1.1 replaces 1.0's in the chip's layout. The files keep the names of 1.0
(``tupelo_mip.lef``, ``tupelo_mip_slow.lib`` and so on) and the cell is still
``tupelo_mip``, so the chip must replace the 1.0 files, not add to them.

The ECO adds six scan flops, all in chain 1, which grows from 573 to 579 flops.
The five request flops join its ``aclk`` part, ahead of its lockup latch, and
``clear_seen`` joins its ``core_clk`` part beside the counters, so no lockup
latch is added. The chip's ATPG patterns must be generated again from the 1.1
netlist.

The clock insertion changes little. It is given as in Clocks, from the clock
pin to the register clock pins under the conditions of the timing models,
macros left out. The six new registers arrive inside the 1.0 range.

==========  ======  =====================================  =====================================
clock       corner  1.0, mean (first, last)                1.1, mean (first, last)
==========  ======  =====================================  =====================================
core_clk    slow    2.153 ns (2.034, 2.321)                2.154 ns (2.034, 2.321)
aclk        slow    2.352 ns (2.347, 2.363)                2.354 ns (2.348, 2.364)
core_clk    fast    0.967 ns (0.918, 1.088)                0.968 ns (0.918, 1.088)
aclk        fast    0.999 ns (0.997, 1.003)                1.000 ns (0.997, 1.003)
==========  ======  =====================================  =====================================

The stand-alone SDCs of 1.1 count the port budgets from other reference pins,
``u_pyramid.g_level[2].g_line[0].entry[20]$_DFF_PN0_/CLK`` for ``core_clk``
and ``u_regs.axi_rdata[11]$_DFFE_PN0P_/CLK`` for ``aclk``, within 0.39 ps of
the mean register arrival at every corner. The means with the sign-off driver
are 2.429, 1.540 and 1.050 ns for ``core_clk`` and 2.401, 1.500 and 1.016 ns
for ``aclk`` at the slow, typical and fast corners.

What the chip need not change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the same in 1.1 as in 1.0, and the release 1.1 sign-off
configuration (``signoff/counter_clear.toml``) holds the ports, pins, pin
order, outline, placement and clock tree of 1.1 to 1.0's routed database:

* the ports, their edges, layers and places, and the pin-order file
* the outline (die 2,106.24 x 1,689.66 um) and the shape of the LEF abstract
  and its obstructions
* the TopMetal1 supply straps, so the chip's TopMetal2 grid and the 459 and 448
  feed points assumed under Supply stay as they are
* the block's place in the chip floorplan
* the abutting DVE transform block, whose pin order and 3.5 ns stream budgets
  are unchanged
* the clocks, resets, modes and constraints (``constraints/func.sdc`` and
  ``constraints/shift.sdc``), and the memory test, which stays the chip's

Building and checking the views of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stages (``make eco-final`` and ``make eco-gds``) write the final
database of 1.1 to ``build/counter_clear/results``. ``make views`` builds the
1.1 views from there into ``build/counter_clear/views``, with the scripts,
steps and corners of 1.0 (Hand-off views), and runs the same five checks with
the same tolerances. Each step and check reads the views and the final
database of 1.1, and the logs go to ``build/counter_clear/logs``. The
reference pins of the stand-alone SDCs are chosen again from the 1.1 clock
arrivals.

==============================  ===========================================  =======================
view                            built from                                   checked by
==============================  ===========================================  =======================
GDS                             ``final.gds`` of 1.1, merged with the        sign-off of 1.1 (DRC,
                                kit's cells and the macro                    LVS)
LEF and pin-order file          the 1.1 database, slow session               lef, access
Liberty, slow and fast          the 1.1 database with the corner SPEF, one   models, liberty, access
                                session per corner
netlist                         ``final.v`` of 1.1                           models, access (ports)
SPEF, nominal and per corner    ``final.spef`` of 1.1, the corner copies     models, sdc
                                scaled by 1.12 and 0.88
stand-alone SDC, model SDC      ``constraints/func.sdc`` and                 sdc, models
                                ``constraints/shift.sdc`` with the 1.1
                                arrivals
==============================  ===========================================  =======================

We also compared the LEF and the pin-order file of 1.1 with those of 1.0,
since the chip keeps its floorplan on the strength of them, and both are
identical byte for byte. The figures below are from run r12, in which
``make views`` and ``make views RELEASE=1.0`` ran on the same build.

============  ===========================================  ===========================================
check         result on 1.0                                result on 1.1
============  ===========================================  ===========================================
models        within 0.23 ps at both corners, the fast     within 0.23 ps at both corners, the fast
              model at least 1.445 ns faster               model at least 1.445 ns faster
sdc           within 0.91 ps in both modes at slow and     within 0.42 ps in both modes at slow and
              fast                                         fast
lef           407 signal pins, 449 macros and rows under   the same
              the obstructions, 27 ``VDD`` and 28 ``VSS``
              shapes on their straps
liberty       both models read without a warning           the same
access        407 of 407 nets routed, 0 violations, 459    the same
              and 448 supply vias
============  ===========================================  ===========================================

Of the 626 port figures of the models, 39 move by more than 10 ps at the slow
corner between 1.0 and 1.1. They are on the AXI ports, on ``load_valid``,
``req_valid`` and ``req_data[106]``, whose paths now pass the OR gate at a
counter's clock gate, on ``core_rst_n``, and on the ports of scan chains 1
and 2. The largest of each kind are below. The hold times of the write
address and of ``load_valid`` fall, so the chip's hold checks on these inputs
must be run again with the 1.1 models.

=================  ===============  ============  ============  ============  ============
port               figure           1.0 slow, ns  1.1 slow, ns  change slow,  change fast,
                                                                ps            ps
=================  ===============  ============  ============  ============  ============
``axi_awaddr[3]``  setup time       -0.0225       0.1988        +221          +73
``axi_awaddr[3]``  hold time        1.3137        1.0691        -245          -86
``axi_awvalid``    setup time       0.7907        0.9658        +175          +60
``axi_wvalid``     setup time       0.7444        0.9186        +174          +59
``axi_araddr[3]``  setup time       1.2888        1.3827        +94           +31
``load_valid``     hold time        0.8417        0.6534        -188          -77
``req_valid``      setup time       1.4028        1.5020        +99           +55
``req_data[106]``  setup time       1.6274        1.7280        +101          +55
``core_rst_n``     setup time       -0.5512       -0.6380       -87           -27
``axi_awready``    clock to output  3.0234        2.9515        -72           -23
=================  ===============  ============  ============  ============  ============

``make views RELEASE=1.0`` still builds the 1.0 views into ``build/views``,
and in r12 it passed all five checks with the figures of the left column.
Those views were not compared byte for byte with r11's, which were not kept.

Release 2.0
-----------

Release 2.0 is a faster grade of release 1.1 (the specification, Release 2.0:
125 MHz grade). The function is 1.1's at every port, cycle for cycle, and the
block is implemented again from synthesis at 125 MHz in 1.0's outline, pins,
grid and macro placement. The chip takes it in place of 1.1 without changing
its floorplan.

What the chip must change
~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ========  ===========  ===============================================
clock       edge      frequency    source
==========  ========  ===========  ===============================================
core_clk    left      125 MHz      chip clock
aclk        left      62.5 MHz     core_clk divided by 2 at the source,
                                   rising edges aligned with core_clk
==========  ========  ===========  ===============================================

The chip must take every view of 2.0 in place of 1.1's: the timing models,
the netlist, the SPEF, the GDS and the stand-alone SDCs (``make views
RELEASE=2.0``, into ``build/grade125/views``). The file and cell names are
those of 1.0. The clock periods in the SDCs are 8.0 and 16.0 ns, and every
port budget is the same number of nanoseconds as before, so the abutting
transform block keeps its 3.5 ns and the fabric its 8.7 ns. Scan shift stays
at 25 MHz.

The cells are new, so every internal name, the scan chains' order and the
clock tree are new too. The chip's ATPG patterns must be generated from the
2.0 netlist. 1.1's patterns do not apply, also because the result queue of
2.0 loads other data than 1.1's in states that only scan can set (the
design review, G4).

What the chip need not change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* the ports, their edges, layers and places, and the pin-order file
* the outline (die 2,106.24 x 1,689.66 um) and the shape of the LEF abstract
* the TopMetal1 supply straps and the 459 and 448 feed points assumed under
  Supply
* the eight macros and their places, and the memory test, which stays the
  chip's
* the register map and the driver of 1.1

Clocks and views of 2.0
~~~~~~~~~~~~~~~~~~~~~~~

The tree of 2.0 is built anew. Its insertion, from the clock pin to the
register clock pins with the sign-off driver on the pin, is below, macros
left out. The macro branch leads the ``core_clk`` registers by 0.49 to 0.57 ns
at the slow corner, where the specification asks at least 0.45 ns at
125 MHz.

==========  ======  =====================================
clock       corner  2.0, mean (first, last)
==========  ======  =====================================
core_clk    slow    2.582 ns (2.473, 2.760)
aclk        slow    2.591 ns (2.586, 2.595)
core_clk    fast    1.114 ns (1.070, 1.201)
aclk        fast    1.097 ns (1.094, 1.102)
==========  ======  =====================================

The stand-alone SDCs of 2.0 count the port budgets from
``u_bank2.g_port_b[1].wdata_q[7]$_DFF_PN0_/CLK`` for ``core_clk`` and
``u_regs.axi_rdata[2]$_DFFE_PN0P_/CLK`` for ``aclk``, within 0.51 ps of the
mean register arrival at every corner.

``make views RELEASE=2.0`` writes the views from
``build/grade125/results`` into ``build/grade125/views``, with the grade's
mode SDCs (``grade125/constraints``), and runs the five checks of 1.0 with
the same tolerances. In run r16 all five passed. The models agree with the
final database within 0.23 ps at both corners, the stand-alone SDCs with the
sign-off SDCs within 0.30 ps, and the access test routed 407 of 407 nets with
459 and 448 supply vias. The LEF and the pin-order file are identical byte
for byte to 1.1's (and so to 1.0's), so the abstract, the pins and the
supply straps that the chip floorplan rests on are unchanged.

Release 3.0
-----------

Release 3.0 is release 1.1's function at 115 MHz in a compact outline (the
specification, Release 3.0). The ports, their edges, layers and order, the
clocks, the port budgets, the supply layers and the eight macros are those of
1.1. The die is 1929.12 x 1549.80 um (2,989,750 um2) in place of 2106.24 x
1689.66 um, and the block is implemented again from synthesis.

What the chip must change
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip must take every view of 3.0 in place of 1.1's (``make views
RELEASE=3.0``, into ``build/compact/views``), and its floorplan must give the
block the new outline. The file and cell names are those of 1.0. Against
1.1's abstract, the LEF of 3.0 differs in:

* its size, ``SIZE 1929.12 BY 1549.8`` in place of ``2106.24 BY 1689.66``,
* the bottom pins, each 88.32 um further left, from ``load_data[0]`` at
  187.20 um to ``res_ready`` at 1,742.40 um (1.1: 275.52 to 1,830.72 um),
* the left pins, each 139.86 um lower, from 59.64 to 359.52 um (1.1: 199.50
  to 499.38 um),
* the supply straps, 25 ``VDD`` and 26 ``VSS`` TopMetal1 straps over the
  new height, in place of 27 and 28,
* the obstructions, one rectangle on each of Metal1 to TopMetal1 from the
  origin to (1919.04, 1539.09) um, in place of (2097.745, 1678.95) um.

The pin-order file keeps 1.1's order, pin for pin, with the new centres. The
bottom row is still centred on the bottom edge, so the abutting transform
block must place its stream pins 88.32 um further left relative to the
block's corner. With the chip grid assumed under Supply, the block has 375
``VDD`` and 390 ``VSS`` feed points (1.1: 459 and 448), and its static IR
drop at those points is 0.13% on each rail at 93.0 mW.

The cells, the scan chains' order and the clock tree are new, so the chip's
ATPG patterns must be generated from the 3.0 netlist. The register map and
the driver are 1.1's.

What the chip need not change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* the clocks, their periods and relation, and every port budget
* the port list, the edge and layer of each pin, and the pin order
* the supply layers (TopMetal1 pins, TopMetal2 left to the chip) and the
  chip grid's pitch and offsets assumed under Supply
* the eight macros and the memory test, which stays the chip's
* the register map and the driver of 1.1

Clocks and views of 3.0
~~~~~~~~~~~~~~~~~~~~~~~

The tree of 3.0 is built anew, with a trunk of its own for the band below
the macro columns. Its insertion, from the clock pin to the register clock
pins with the sign-off driver on the pin, is below, macros left out. The
macro branch leads the ``core_clk`` registers by 0.42 to 0.53 ns at the
slow corner.

==========  ======  =====================================
clock       corner  3.0, mean (first, last)
==========  ======  =====================================
core_clk    slow    2.390 ns (2.275, 2.474)
aclk        slow    2.234 ns (2.229, 2.240)
core_clk    fast    1.017 ns (0.962, 1.073)
aclk        fast    0.945 ns (0.942, 0.949)
==========  ======  =====================================

The stand-alone SDCs of 3.0 count the port budgets from
``u_pyramid.g_level[2].out_texel[10]$_DFF_PN0_/CLK`` for ``core_clk`` and
``u_regs.axi_rdata[19]$_DFFE_PN0P_/CLK`` for ``aclk``, within 1.70 ps of the
mean register arrival at every corner.

``make views RELEASE=3.0`` writes the views from ``build/compact/results``
into ``build/compact/views``, with the derivative's mode SDCs
(``compact/constraints``), and runs the five checks of 1.0 with the same
tolerances. In run r21 all five passed. The models agree with the final
database within 0.22 ps at both corners, the stand-alone SDCs with the
sign-off SDCs within 1.78 ps, and the access test routed 407 of 407 nets with
375 and 390 supply vias.

Release 4.0
-----------

Release 4.0 is release 3.0 at lower power (the specification, Release 4.0).
The sampler reads a macro only where a footprint texel of a weighted level
lies in it, holds the coarse operands where the level fraction is zero, and
serves a repeated read of a macro from the bank's capture register. Every
port behaves as in 3.0 at every core edge. The outline, the pins, the
pin order, the supply straps and the macro arrangement are 3.0's, and the
block is implemented again from synthesis.

What the chip must change
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip must take the netlist, the SPEF, the timing models, the GDS and the
stand-alone SDCs of 4.0 in place of 3.0's (``make views RELEASE=4.0``, into
``build/lp/views``). The cells, the scan chains' order and the clock tree are
new, so the ATPG patterns must be generated from the 4.0 netlist. The chip's
power budget for the block falls to the figure below.

In 4.0 a bank answers a read of its macro's previous address from the
capture register, unless port B has written that word since. A scan shift
leaves the flag and the held address in any state, so functional operation
after scan must begin with ``core_rst_n`` asserted, or a read can be served
the word of another address. 3.0 needs this reset too, because shift leaves
the rest of the control state random, but in 4.0 read data depends on it as
well. The macros' contents are not touched by shift.

What the chip need not change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* the abstract and the pin-order file, which equal 3.0's
* the floorplan's outline for the block, the feed points and the chip grid
* the clocks, their relation and every port budget
* the eight macros and the memory test
* the register map and the driver of 1.1

Clocks and views of 4.0
~~~~~~~~~~~~~~~~~~~~~~~

The tree of 4.0 is built anew by 3.0's scripts and settings. Its mean
insertion, measured as for 3.0 on the final database of run r27, is below.
The macro branch leads the ``core_clk`` registers by 0.39 to 0.44 ns at the
slow corner. Each scan chain holds 585 or 586 flip-flops (4,685 over eight).

==========  ======  ===========
clock       corner  4.0, mean
==========  ======  ===========
core_clk    slow    2.372 ns
aclk        slow    2.291 ns
core_clk    fast    1.009 ns
aclk        fast    0.971 ns
==========  ======  ===========

The stand-alone SDCs of 4.0 count the port budgets from
``u_writer0.l0_offset[6]$_DFF_PN0_/CLK`` for ``core_clk`` and
``u_regs.axi_rdata[6]$_DFFE_PN0P_/CLK`` for ``aclk``, within 0.90 ps of the
mean register arrival at every corner. ``make views RELEASE=4.0`` passed all
five checks on the final database of run r27. The models agree with the
final database within 0.23 ps, the stand-alone SDCs with the sign-off SDCs
within 0.80 ps, and the access test routed 407 of 407 nets. The abstract and
the pin-order file are identical byte for byte to those of ``make views
RELEASE=3.0``. With the assumed chip grid, the static IR drop at the 375
``VDD`` and 390 ``VSS`` feed points is 0.10% on the worst rail at 71.7 mW.

Power figures
~~~~~~~~~~~~~

Sign-off's power check weighs each macro access by the product of its
enables' duties as if they were independent. Port A of 4.0 has its read
enable tied high, so its reads are weighed exactly. Port B keeps the enables
of every earlier release, and its writes are weighed at about 62% of their
true rate. With each macro state counted on the workload, 4.0 draws
80.80 mW where sign-off gives 71.67 mW, and 3.0 102.70 mW where sign-off
gives 93.04 mW (runs r26 and r27). The chip's budget for the block should
take the counted figure.

Not checked
-----------

* The fast models and the fast sign-off corner mix the cells' -40 C view with
  the macro's -55 C one. No view of the macro at -40 C exists in the kit.
* Power is at the typical corner only, without glitches, on one workload.
  The IR figure is static, with ideal supplies at the assumed feed points. No
  dynamic drop and no electromigration check was run.
* The release run leaves the kit's extra DRC rules out at this size. The whole
  sign-off run before it ran them with no marker. The density rules were not
  checked, and no metal fill beyond the filler cells was added, so the chip's
  fill and density checks must cover the block.
* LVS treats the macros as black boxes, and their inside is the kit's.
* The timing models cover functional mode only. Shift is timed in the block,
  and the chip must time its scan ports with the netlist or the stand-alone
  shift SDC.
* The access test routed the block in a test top, not in the chip, and
  neither DRC nor LVS was run on that top.
* No flat timing of the block inside the chip was run.
