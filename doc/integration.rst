Tupelo-MIP integration notes
============================

Tupelo-MIP is a flat hard block on IHP SG13G2, and the chip carries two of
them, one per HD channel. Its bottom edge abuts the DVE transform block, which
drives the tile-load and request streams and takes the results. The left edge
carries the AXI4-Lite slave, the clocks, the resets and scan. The core is a
1.25:1 rectangle of 2,086.08 x 1,666.98 um inside a die of 2,106.24 x
1,689.66 um, fixed at RTL freeze from the measured synthesis area. Figures are
from the whole sign-off run r10 unless a line says otherwise.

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

The insertion delays of the two clocks inside the block, measured from the
extracted final database (run r10), are below. The timing models that
``make views`` writes carry them.

==========  ==========================  ==========================
clock       slow corner, mean (spread)  fast corner, mean (spread)
==========  ==========================  ==========================
core_clk    2.37 ns (0.30 ns)           1.08 ns (0.20 ns)
aclk        2.38 ns (0.02 ns)           1.02 ns (0.01 ns)
==========  ==========================  ==========================

The sixteen macro clock pins are on a branch of ``core_clk`` that is planned
to arrive about 0.5 ns ahead of the register tree (0.57 to 0.60 ns in r10).
This is internal to the block and does not change the clock at the pin.

In ``shift`` both clocks run at 25 MHz.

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
cases). With ``test_mode`` high the reset ports bypass their registers and reset
the domains directly for the chip's scan tests.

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
right, as given in the interface specification (Ports). The bottom edge carries
no other pin, and the 3.5 ns input and output delays of the streams assume the
abutment. The left pins sit in the lower part of the left edge, below the left
macro column. Their order is set by the floorplan script and is given in the
pin-order file. Bottom pins are on Metal2 and left pins on Metal3. The
AXI4-Lite ports are budgeted at 8.7 ns in and out, since the fabric master is
across the die.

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
459 on ``VDD`` and 448 on ``VSS`` in run r10, each on the centre line of a
TopMetal1 strap. ``make power-sources`` finds the TopMetal1 straps in the final
database and writes the crossings into the sign-off configuration
(``signoff/tupelo_mip.toml``). The pitch and the offset are set at the top of
``flow/power_sources.tcl``, and the target must be run again when they or the
block's straps change. A chip grid that is coarser than this one needs the
block's IR-drop figure redone.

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
check but leaves less than 1% to the chip, and it will be reported here. The
block draws 78.0 mW at 1.2 V on the sustained workload at the typical
corner, about 65 mA per rail, and its own drop is 0.13% (run r10).

Scan
----

The block has full scan in eight chains, with ``scan_in[7:0]`` and
``scan_out[7:0]`` on the left edge. In shift, ``scan_en`` and ``test_mode`` are
high and both clocks run at 25 MHz. In functional operation both controls are
low. The scan ports are budgeted at 4.0 ns in and out against ``core_clk``. A
chain changes clock domain only through a lockup latch. Each chain holds 572 to
574 flip-flops (4,583 over eight). The macros are disabled while
``scan_en`` is high, and shifting does not touch their contents.

The chains are stitched by location after global placement. Until then
``scan_out`` is tied low. The block is timed in two modes, functional and scan
shift. The ATPG patterns are the chip's.

Memory test
-----------

Memory test belongs to the chip. The BIST ports of the eight macros are tied
inactive inside the block, and the block brings none of them to a pin. As
delivered, the chip cannot reach the macros through the block. If the chip's
memory test needs them, ports must be added to the block, which is a change of
the architecture.

Hand-off views
--------------

``make views`` builds the views from a checkout into ``build/views``, and none
of them is committed.

===================  ================================================  ==============================
view                 content                                           file
===================  ================================================  ==============================
GDS                  routed layout with fill                           ``tupelo_mip.gds``
LEF                  outline, pins, TopMetal1 supply pins,             ``tupelo_mip.lef``
                     obstructions
Liberty              block timing at the slow and fast corners         ``tupelo_mip_slow.lib``,
                                                                       ``tupelo_mip_fast.lib``
netlist              final Verilog with scan stitched                  ``tupelo_mip.v``
SPEF                 extracted parasitics of the final netlist         ``tupelo_mip.spef``
SDC                  constraints of the ``func`` and ``shift`` modes   ``func.sdc``, ``shift.sdc``,
                                                                       ``ports.sdc``
pin-order file       edge, order, layer and place of each pin          ``tupelo_mip_pins.csv``
specification        Tupelo-MIP specification, Tupelo-MIP interface,   ``doc/``
                     these notes
model                bit-exact reference model                         ``model/``
===================  ================================================  ==============================

Each timing model is written in an OpenROAD session with only its own corner
loaded, since with both loaded the fast model would take the slow
clock-to-output delays. The models are written with the block's own SDC, whose
``sg13g2_buf_4`` driving cell on the inputs is counted into every input arc,
including the clocks'. The macro timing inside them comes from the kit's
Liberty for the macro. At the fast corner the kit's standard cells are
characterized at 1.32 V and -40 C and the macro at 1.32 V and -55 C, the
nearest view it provides.

The SDC files reference their port delays to the mean clock arrival at the
registers, through Tcl procedures that the installed ``signoff``
command provides (``ports.sdc`` sources them), so they need that command at
the chip level or the arrival written in as a number.
