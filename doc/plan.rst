Tupelo-MIP specification
========================

Tupelo-MIP is the trilinear mip-map prefilter of one HD channel of a broadcast
DVE processor. It takes 32x32-texel tiles of 10-bit 4:4:4 YCbCr, builds the mip
pyramid of each tile into eight two-port SRAMs, and answers one trilinear sample
per core cycle while the next tile loads. The block is flat, on IHP SG13G2, and
runs at 115 MHz (``core_clk``) with an AXI4-Lite register bank on ``aclk``
(57.5 MHz, synchronous 2:1).

This document is the specification. Ports, registers and the outcome of every
ordering case are given in the interface specification (Tupelo-MIP interface).
The reference model (``model/tupelo_model.py``) implements the rules below bit
for bit, and the testbench compares every result with it.

Data formats
------------

A texel is one 32-bit word, with Y in bits [9:0], Cb in [19:10] and Cr in
[29:20]. Bits [31:30] are ignored on load and stored as zero. Every filter rule
below works on each of the three 10-bit channels alone.

A request carries:

========  ========  ==================================================
field     bits      format
========  ========  ==================================================
u         [12:0]    unsigned 5.8, level-0 texels
v         [25:13]   unsigned 5.8, level-0 texels
dudx      [41:26]   signed 8.8
dvdx      [57:42]   signed 8.8
dudy      [73:58]   signed 8.8
dvdy      [89:74]   signed 8.8
tag       [105:90]  returned with the result
last      [106]     last request for the resident tile
========  ========  ==================================================

We added ``last`` to the 106-bit request of the architecture plan. Without it
nothing ties a request to its tile, and a request held back by ``req_ready``
past a commit would sample the new tile at the old tile's coordinates. The tile
sequence below states how ``last`` and the commit interact.

A result is ``{tag, Cr, Cb, Y}`` on ``res_data[45:0]``.

Pyramid
-------

Level 0 is the loaded tile (32x32). Level n+1 is the box filter of level n,
rounded half up, channel by channel::

    L[n+1][y][x] = (L[n][2y][2x] + L[n][2y][2x+1] + L[n][2y+1][2x] + L[n][2y+1][2x+1] + 2) >> 2

Each level is built from the rounded values of the level below. Level 5 is 1x1.
The width of level n is ``W(n) = 32 >> n``.

Storage map
-----------

Bank ``b = 2 (y mod 2) + (x mod 2)`` holds texel (x, y) of every level. Within a
level the word offset is ``(y >> 1) * (W / 2) + (x >> 1)``, so a quad writes one
word in each bank. Each bank has two macros. For a tile with role ``r``, macro
``r`` of every bank holds the even levels and macro ``r xor 1`` the odd levels.
Tiles alternate roles, and the first tile after a core reset has role 0.

Every macro has the same map. Bases are chosen so that the word address is the
base ORed with the offset.

==========  =========  ========  ===================  ==========
region      level      base      words per bank       words
==========  =========  ========  ===================  ==========
even        L0         0         256                  0 to 255
even        L2         256       16                   256 to 271
even        L4         272       1                    272
odd         L1         320       64                   320 to 383
odd         L3         384       4                    384 to 387
odd         L5         388       1 (bank 0 only)      388
scratch     parked L2  400       16 (slot = the L2    400 to 415
                                 word offset)
==========  =========  ========  ===================  ==========

Words 273 to 319, 389 to 399 and 416 to 511 are never addressed. A macro holds
the even levels of one tile and the odd levels and scratch of the other, so
port A (sampler reads) and port B (loader writes and copy reads) never address
the same word while both tiles are live.

Level and bank decode
~~~~~~~~~~~~~~~~~~~~~

For a tile of role r, texel (x, y) of level n is decoded to bank
``2 (y mod 2) + (x mod 2)``, macro ``r xor (n mod 2)`` and word
``base(n) | offset``. Parked L2 slot s of bank b is decoded to macro
``r xor 1`` of that bank and word ``400 | s``. Each base is a multiple of a
power of two above the largest offset of its level. The OR therefore does not
carry, and the word ranges in the table above do not overlap.

The rule is that every (level, x, y) of a tile and every scratch slot maps to
exactly one word, and that no two of them share a word. The testbench proves it
by walking the boundaries of all levels in both roles, that is in two
consecutive tiles, with texel values that would show any two texels sharing a
word.

Tile sequence
-------------

Quads arrive in raster order of quads. Quad ``q`` (0 to 255) covers texels
``(2 qx, 2 qy)`` to ``(2 qx + 1, 2 qy + 1)`` with ``qx = q mod 16`` and
``qy = q / 16``. Word ``k`` of ``load_data`` is the texel with x parity
``k mod 2`` and y parity ``k / 2``, so word k goes to bank k at level-0 offset q.
The 256th quad ends the tile.

Edges below count from the edge at which a quad transfers (edge 0).

* Level 0 is written at edge 3 on port B of the even-role macro of every bank.
  The write data is registered twice on its way to the banks (edges 1 and 2).
* Level 1 (one texel per quad) is computed from the quad. Levels 2 to 5 are
  built from line buffers of horizontal pair sums, one level per cycle.
* Odd levels (L1, L3, L5) are written on port B of the odd-role macro, through
  a short queue in each bank writer.
* Level 2 belongs to the even-role macro, whose port B is busy with level 0
  for the whole load. Each L2 word is therefore parked in the scratch region of
  its bank's odd-role macro. L4 words are held in registers.
* After the last quad each bank copies its parked L2 words from the odd-role
  macro (port-B read) to the even-role macro (port-B write) and writes its L4
  word. The L2 word completed by the last quad goes straight to its final
  place.

The tile is *built* at edge ``Q + 26``, where Q is the transfer edge of its
256th quad. Every write of the tile is sampled by its macro at or before that
edge, which the bank writers assert.

Bank 3 has the busiest tail, because the last quad completes L1 (15, 15),
L2 (7, 7), L3 (3, 3) and L4 (1, 1) there. With back-to-back quads its port-B
schedule is as follows (edges at which the macro samples).

=============  ==============================  ==================================
edge           odd-role macro                  even-role macro
=============  ==============================  ==================================
Q + 1          write L2 (5, 7) to scratch 14   L0 of quad 253
Q + 2          write L1 (13, 15)               L0 of quad 254
Q + 3          read scratch 0                  L0 of quad 255
Q + 4          write L1 (15, 15)
Q + 5          read scratch 1                  write L2 (7, 7) directly
Q + 6          write L3 (3, 3)                 copy of scratch 0
Q + 7          read scratch 2                  write L4 (1, 1)
Q + 8 to Q+19  read scratch 3 to 14            each copy 3 edges after its read
Q + 20 to 22                                   copies of scratch 12 to 14
=============  ==============================  ==================================

The last write of any bank lands at ``Q + 23`` (bank 2), three edges before the
build. A search over every spacing of the quads gives no later write. The
odd-level queue of each bank writer has two entries, which covers every quad
spacing in the same search, and an assertion guards it.

Commit
~~~~~~

The built tile commits at the first edge C at or after it is built at which
either no tile is resident or the resident tile's ``last`` request has
transferred (at edge C or earlier). A request uses the tile that was resident
before the edge at which it transfers. A ``last`` request that transfers at the
commit edge therefore still reads the old tile, and every request that
transfers after C reads the new one.

Between a ``last`` request and the commit, ``req_ready`` is low. A transform
block that marks the last request at or after the build edge therefore loses no
request cycle. The window for the mark in the sustained workload is derived
under Main sizes and margins (Tile tail).

After a core reset no tile is resident, and ``req_ready`` stays low until the
first commit.

Drain
~~~~~

The next tile overwrites the retired one. ``load_ready`` is low from the
256th quad until edge ``C + 3``, and high again from that edge, so the first quad
of the next tile transfers at ``C + 4`` at the earliest and writes level 0 at
``C + 7``. The last request of the retired tile transfers at or before C and
reads at ``C + 6``. The drain count of 3 is the read edge (6) minus the level-0
write edge (3). Both come from the stage tables and the count moves with them.

Sampler
-------

Edges count from the edge at which the request transfers.

=====  ==========  ================================================================
edge   stage       work
=====  ==========  ================================================================
0      accept      request into the port register, credit taken, tile role captured
1      square      absolute values, squares, column sums in carry-save form
2      sum         carry-propagate add, larger column, leading-one position
3      lod         normalize, log2 table, halve, bias, clamp, giving level l and fraction f
4      coord       coordinates at levels l and lc, texel centre, floor, weights, edge clamp
5      addr        bank permutation, word address and macro select, registered in texel_bank
6      read        the macro samples its address
7      capture     macro outputs registered at the macro pins
8      gather      eight texels to footprint order in the operand registers
9      horizontal  12 horizontal lerps
10     vertical    6 vertical lerps
11     blend       level blend into the result queue, ``res_valid`` rises
12     transfer    the result transfers when ``res_ready`` is high
=====  ==========  ================================================================

The latency with ``res_ready`` high is 12 cycles, against the specification's
limit of 13. The reserve stage of the architecture plan is withdrawn (see the
credit count below).

Level of detail
~~~~~~~~~~~~~~~

1. ``Sx = dudx^2 + dvdx^2`` and ``Sy = dudy^2 + dvdy^2``, exact, as 32-bit
   unsigned numbers in units of 2^-16. ``M = max(Sx, Sy)``. M = 0 is taken as 1.
2. ``p`` is the position of the leading one of M (0 to 31). ``m`` is the five
   bits of M below the leading one, zero-filled below bit 0
   (``m = ((M << (31 - p)) >> 26) & 31``).
3. ``G = 32 (p - 16) + T[m]``, where ``T[i] = floor(32 log2(1 + i/32) + 1/2)``:

   ::

       T = 0 1 3 4 5 7 8 9 10 11 13 14 15 16 17 18
           19 20 21 22 22 23 24 25 26 27 27 28 29 30 31 31

   G is log2 of the larger squared column length in units of 1/32.
4. Halving and the 1/16-level unit give ``lod = (G + 2) >>> 2`` (arithmetic
   shift, so half up). lod is in 1/16 level and lies in -128 to 120, since M is
   at most 2^31.
5. Bias gives ``b = lod + LOD_BIAS``, with the register taken as signed 1/16
   level.
6. Clamp gives ``c = min(max(b, lo), hi)`` with ``lo = 16 min(MIN_LEVEL, 5)``
   and ``hi = 16 min(MAX_LEVEL, 5)``. The upper clamp is applied last, so a
   minimum above the maximum gives the maximum level with fraction 0.
7. ``l = c >> 4`` (0 to 5) and ``f = c & 15``. The coarse level is
   ``lc = l + 1``, or 4 when l = 5, where f is always 0.

Coordinates and weights
~~~~~~~~~~~~~~~~~~~~~~~

For each of the levels ``L`` in {l, lc}, with ``WB = WEIGHT_BITS``:

* Texel centre: ``s = u - 2^(7 + L)`` (signed), in units of ``2^-(8 + L)``
  level-L texels. This is u scaled to level L less half a texel.
* Floor: ``x0 = s >>> (8 + L)``. ``fx = s mod 2^(8 + L)``.
* Weight: ``wx = floor(fx 2^WB / 2^(8 + L))``, a WB-bit weight (truncation).
* Edge clamp: ``xa = clamp(x0, 0, W(L) - 1)`` and ``xb = clamp(x0 + 1, 0, W(L) - 1)``.
* The same for v gives y0, wy, ya and yb.

The footprint is ``t00 = (xa, ya)``, ``t10 = (xb, ya)``, ``t01 = (xa, yb)`` and
``t11 = (xb, yb)``. At a clamped edge two footprint texels are the same texel,
read once and duplicated by the gather. Every request reads exactly one word
from each of the eight macros. For level L, bank b reads the footprint texel
whose x parity is ``b mod 2`` and y parity ``b / 2``. Where no footprint texel
has that parity (a clamped edge), the bank's read is not used. Level 5 lives in
bank 0 alone.

Filter
~~~~~~

With ``S = 2^WB``, ``lerp(a, b, w) = (a (S - w) + b w + S/2) >> WB``.
For each level and channel::

    h0 = lerp(t00, t10, wx)
    h1 = lerp(t01, t11, wx)
    v  = lerp(h0, h1, wy)

The level blend, with ``vf`` the result at level l and ``vc`` at level lc, is
``(vf (16 - f) + vc f + 8) >> 4``. Every intermediate value stays within 0 to
1023.

Result queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~

A credit is taken when a request transfers at the port and returned when its
result transfers. ``req_ready`` is registered and is high exactly when a tile
is resident, no ``last`` request is waiting for the commit, and the requests in
flight plus the results queued would stay within 13 after a transfer on the
next edge. The result queue is 13 entries deep.

Thirteen is both the least number of credits that sustains one request per
cycle and the most that meets the 13-cycle limit (derived under Main sizes and
margins, Credit cap). Spending the reserve stage would need a 14th credit, so
the stage is withdrawn.

A request never waits in the port register, because the credit guarantees that
it enters the square stage on the next edge.

Port registers
--------------

The load and request streams each enter through a port register
(``stream_skid``) of one entry, with a ready output that comes from a flip-flop.
The tile loader computes ``load_ready`` from the tile sequence, and
``req_ready`` follows the credit and commit rules above. The loader and the
sampler never stall a word they have accepted, so the ready that the controller
registers is all the flow control a port needs, and a second entry would never
fill. A quad in the port register moves on to the level-0 write pipeline at the
next edge, and a request to the square stage.

Clocks and resets
-----------------

``core_clk`` (115 MHz) clocks everything but the AXI4-Lite slave and its
registers, which run on ``aclk`` (57.5 MHz). Both come from one source,
phase-aligned, so every ``aclk`` edge is a ``core_clk`` edge and the paths
between them are timed as synchronous, with no exception. The core reads
``LOD_BIAS`` and ``LEVEL_CLAMP`` directly, and the AXI slave reads the core's
counters and status directly.

Each reset is registered once in its own domain before it fans out. In
``test_mode`` the reset port bypasses the sampling register and resets the
domain at once, without a clock edge.

* ``core_rst_n`` low, sampled at a ``core_clk`` edge, puts the core domain in
  reset from just after that edge. No tile is resident, the pipeline, queue,
  credits, loader and counters clear, and ``load_ready``, ``req_ready`` and
  ``res_valid`` are low. A quad or request that transfers at the sampling edge
  itself is discarded, and a result that transfers there is delivered.
  The AXI registers keep their values and the slave keeps answering, with
  counters and status read as their reset values.
* ``aresetn`` low, sampled at an ``aclk`` edge, resets the slave and its
  registers (``LOD_BIAS`` 0, ``LEVEL_CLAMP`` minimum 0 and maximum 5). Its
  ready and valid outputs are low while it is held. The core keeps running and
  uses the reset values of bias and clamp.

Clock gating and scan
---------------------

Clock gates are instantiated through ``clock_gate`` (``sg13g2_slgcp_1``) with
``scan_en`` as the test enable. The block has full scan in eight chains,
stitched by location after global placement. In ``shift`` both clocks run at
25 MHz with ``scan_en`` high. ``texel_sram`` holds both ``MEN`` inputs low while
``scan_en`` is high, so shifting never reaches the macros. The BIST inputs are
tied inactive, ``A_DLY`` and ``B_DLY`` are tied high and the bit masks are all
ones.

Units
-----

The top module ``tupelo_mip`` instantiates the units below, and the block is
flattened at synthesis. Counts of repeated units are for all four instances
together.

.. list-table::
   :header-rows: 1
   :widths: 16 18 50 10

   * - unit
     - instance
     - job
     - planned cells
   * - ``stream_skid``
     - ``u_load_port``, ``u_req_port``
     - one-entry port register with a registered ready, on the load and
       request streams
     - 600
   * - ``tile_loader``
     - ``u_loader``
     - quad counter, level-0 writes, tile sequence, build count, commit with
       the ``last`` rule, drain, roles, ``load_ready`` and ``req_ready``
     - 700
   * - ``pyramid_builder``
     - ``u_pyramid``
     - box filter with rounding half up, L1 from each quad, L2 to L5 from line
       buffers of pair sums
     - 2,200
   * - ``bank_writer`` (4)
     - ``u_writer0`` to ``u_writer3``
     - port-B schedule of one bank: direct level-0 writes, queued odd-level
       writes, parking of L2, the L4 register, tail copy
     - 1,600
   * - ``lod_unit``
     - ``u_lod``
     - squares of the Jacobian, larger column, log2, halving, bias and clamp,
       giving level and fraction
     - 4,000
   * - ``footprint_addr``
     - ``u_footprint``
     - for levels l and lc: scaling, texel centre, floor, weights, edge clamp,
       bank permutation, word address
     - 2,000
   * - ``texel_bank`` (4)
     - ``u_bank0`` to ``u_bank3``
     - two ``texel_sram``, port-A address registers, port-B registers and
       muxes, capture registers at the macro pins
     - 3,400
   * - ``gather``
     - ``u_gather``
     - bank order to footprint order for both levels, duplicates at clamped
       edges, operand registers
     - 1,500
   * - ``bilinear_filter``
     - ``u_filter``
     - 12 horizontal and 6 vertical lerps with ``WEIGHT_BITS`` weights
     - 8,000
   * - ``level_blend``
     - ``u_blend``
     - three lerps by the 4-bit level fraction
     - 900
   * - ``result_queue``
     - ``u_queue``
     - 13-entry result queue whose head drives ``res_data``, credit count
     - 2,000
   * - ``axi_regs``
     - ``u_regs``
     - AXI4-Lite slave, bias, clamp, status and counter read mux, on ``aclk``
     - 1,500
   * - ``event_counters``
     - ``u_counters``
     - the five core-domain counters of the register map
     - 1,000
   * - ``clock_gate``, ``reset_ctrl``, ``texel_sram``, ``tupelo_pkg``
     - ``u_core_reset``, ``u_axi_reset``, ``u_sram0``, ``u_sram1``
     - wrappers of the clock gate, the reset registers and the macros, and the
       package
     - 600

The plan came to about 30,000 cells before scan, of which about 6,000 were
flip-flops. The first synthesis gives 30,465 logic cells (buffers and ties
aside) with 4,676 flip-flops and 98 clock gates at ``WEIGHT_BITS`` 8, against
29,059 at 7 and 31,837 at 9 (run r01), so ``WEIGHT_BITS`` stays at 8, the
value nearest 31,000. The table keeps the planned counts. The generic counts
per unit from the trial (Yosys, before mapping) were lod_unit 4,618,
footprint_addr 781, gather 1,396, bilinear_filter 9,187, level_blend 756,
result_queue 1,298, axi_regs 411, event_counters 475 and pyramid_builder
3,791. The planned size of about 31,000 cells stands, since the block comes
within 2% of it.

Floorplan and clocking
----------------------

Outline and macros
~~~~~~~~~~~~~~~~~~

The outline is a rectangle with a 1.25:1 aspect ratio and its long edge at the
bottom. It is sized for 48% utilization, counted as standard cells plus macros
over the core area at synthesis, and is fixed at RTL freeze from the measured
synthesis area. Signals route on Metal1 to Metal5.

The eight macros (``u_bank<b>.u_sram<m>.u_macro``) stand in two columns of
four, flush with the left and right core edges and with the top edge. The macro
LEF puts all signal pins on one long edge, and a bank's two macros face each
other across a channel of 120 um. The upper macro of a pair is placed in R0
(pins down) and the lower in MX (pins up). The pairs stand back to back with a
30 um gap, and no macro is rotated by 90 degrees. Macro 1 of each bank is the
upper one. The other choice would serve as well, because the roles alternate
from tile to tile.

Each macro has a placement keep-out of 10 um on its pin side, for pin access,
and 15 um on its other sides, so the 30 um gap between pairs holds no cells.
Soft blockages over the last 40 um of each channel, at the spine, keep the
placer from packing the mouth where the buses of both macros leave.

========  ======  ==========  ==============
bank      column  pair        x parity
========  ======  ==========  ==============
2         left    upper       even
0         left    lower       even
3         right   upper       odd
1         right   lower       odd
========  ======  ==========  ==============

Regions
~~~~~~~

=============  ===============================  ==============================================
region         size (derived below)             contents
=============  ===============================  ==============================================
channel        120 um x 685 um, one per bank    ``texel_bank``: port-A address registers, port-B
                                                registers and muxes, capture registers, with
                                                hold delay cells and tie cells beside the pins
spine          770 to 830 um wide, between the  ``gather``, ``bilinear_filter``, ``level_blend``,
               two macro columns                centred between the two channel heights, and
                                                ``pyramid_builder``, which the placer puts here
bottom band    560 to 610 um high, full width   ``tile_loader`` under
                                                the load pins, ``lod_unit`` and
                                                ``footprint_addr`` under the request pins,
                                                ``result_queue`` under the result pins,
                                                ``axi_regs`` next to the left-edge pins
=============  ===============================  ==============================================

Read data and addresses run horizontally in the channels between the macro pins
and the spine, on Metal3 and Metal5. The macros block Metal1 to Metal4, and
Metal5 is horizontal. Vertical runs between the bottom band and a channel are
therefore made in the spine. Level-0 write data is registered twice on its way
up (edges 1 and 2 of the tile sequence), which costs no throughput.

Pins
~~~~

The stream ports take the bottom edge, left to right, in the order of the
abutting transform block (interface specification, Ports). Each group sits
under the units that use it. The remaining ports sit on the left edge, in the
bottom band's stretch below the left macro column and next to ``axi_regs``.

======  ================================================  ====
edge    ports                                             pins
======  ================================================  ====
bottom  ``load_data``, ``load_valid``, ``load_ready``     130
bottom  ``req_data``, ``req_valid``, ``req_ready``        109
bottom  ``res_data``, ``res_valid``, ``res_ready``        48
left    ``core_clk``, ``aclk``, ``core_rst_n``,           4
        ``aresetn``
left    ``scan_en``, ``test_mode``, ``scan_in``,          18
        ``scan_out``
left    ``axi_*``                                         98
======  ================================================  ====

The bottom pins are on Metal2 at 4.8 um (ten tracks), with 96 um between the
three streams. The row is ``284 x 4.8 + 2 x 96 = 1,555 um`` long and is
centred on a bottom edge of about 2,170 um. The left pins are on Metal3 at
2.52 um (six tracks), which takes ``120 x 2.52 = 302 um`` of the 518 um of
left edge below the macro column.

Clock trees
~~~~~~~~~~~

``core_clk`` and ``aclk`` enter on the left edge, and each has a tree of its
own. The two trees are balanced against each other, since paths between the
domains are timed as synchronous. The sixteen macro clock pins (``A_CLK`` and
``B_CLK`` of the eight macros) are on a separate branch of ``core_clk``,
planned to arrive about 0.5 ns ahead of the register tree. The early branch
gains read-path margin. It costs hold margin at the macro inputs, which is
repaired with delay cells in the channels (see Channel width below).

The register tree of ``core_clk`` is built in three parts:

* Each clock gate drives one group of at most 64 registers lying within
  450 um of half-perimeter. A gate whose registers spread wider is cloned, one
  clone per group. Registers on the bare clock get a head buffer in place of a
  gate.
* Below each gate or head, one driver buffer feeds up to eight leaf buffers,
  and each leaf buffer feeds up to eight registers, the fanout limit of the
  kit's Liberty. Every register therefore sits at the same depth below its
  gate.
* A trunk from the clock pin reaches every gate and head at one depth. The
  groups are then balanced to the latest one by sizing their driver buffers
  and adding stages ahead of them.

A shared trunk keeps the unshared part of a path's clock short, which is what
the 5% derate charges, and it keeps the spread within the target derived
under Main sizes and margins.

Routing moves the groups by up to 0.2 ns, mostly at the far ends of the trunk,
so the post-route ECO balances them again on the extracted wiring. The spread
is judged with sign-off's slow-corner capacitance (12% above nominal), which
reads it about 0.02 ns wider than nominal does. The ECO's first round sizes
the driver of each group that lies more than 0.05 ns from the median. Its
second round sizes each leaf buffer, or else the driver ahead of it, whose
registers lie more than 0.08 ns from the median register, and keeps a step
only where the timer shows the registers moving toward the median. A larger
leaf loads a small driver, and a smaller leaf with one or two registers speeds
up its driver, so a step in the expected direction can move the registers the
wrong way.

Power grid
~~~~~~~~~~

* Metal1 followpins on the cell rows.
* Horizontal Metal5 straps over the cell rows and over the macros, where they
  cross and connect the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
  ``VSS!``).
* Vertical TopMetal1 straps over the whole block, which are the block's supply
  pins (``VDD``, ``VSS``).
* Nothing on TopMetal2, which is left to the chip.

``VDDARRAY!`` joins ``VDD``. Static IR drop is judged with sources where the
chip's TopMetal2 grid, as assumed in the integration notes, crosses the
TopMetal1 straps.

Main sizes and margins
----------------------

Figures read from the kit's Liberty are quoted as read. Figures that also
rest on a wire, tree or cell-count assumption are estimates and are marked as
such.

Outline
~~~~~~~

The macro area is fixed. The cell area is an estimate until the first
synthesis, and the measured figure replaces it in the lines below::

    A_macro = 8 x 685.49 um x 219.77 um = 8 x 150,650 um2 = 1.205 mm2
    A_core  = (A_macro + A_cell) / 0.48
    W       = sqrt(1.25 A_core),  H = W / 1.25

The first synthesis (run r01, ``WEIGHT_BITS`` 8) measured 471,615 um2 of cells
without ABC's buffers, 8,727 of which it inserts and the floorplan removes.
That gives::

    A_core = (471,615 + 1,205,201) um2 / 0.48 = 3.49 mm2
    core   = 2089.44 x 1670.76 um, die 2109.60 x 1693.44 um

The core edges are rounded to the placement sites and rows, and the die adds
margins of 10.08 um at the sides and 11.34 um at the top and bottom so that the
core lies on the routing tracks. The RTL is frozen as of commit 6f2baab, and
the outline of its synthesis (run r04) is the fixed outline: core
2086.08 x 1666.98 um, die 2106.24 x 1689.66 um, die area 3,558,829 um2. The
floorplan states these numbers and no longer derives them, so a later
synthesis cannot move the die, and it prints the starting utilization that
the netlist gives in them (48.5% for the frozen RTL). The spine is then 715 um
wide and the bottom band 518 um high, a little less than the estimates below.

We had planned 0.55 to 0.65 mm2 of cells. The flip-flops alone take 0.29 mm2
(6,000 x 49 um2 for ``sg13g2_dfrbpq_1``), and scan later adds about 16% of
cell area (63.5 um2 for ``sg13g2_sdfrbpq_1``).

The macro column is ``4 x 219.77 + 2 x 120 + 30 = 1,149 um`` high and the two
columns are ``2 x 685.49 = 1,371 um`` wide. The spine and the bottom band take
what is left.

==================  =========  ==============  ===========  =================
A_cell (estimate)   A_core     W x H           spine width  bottom band height
==================  =========  ==============  ===========  =================
0.55 mm2            3.66 mm2   2,138 x 1,710   767 um       561 um
0.60 mm2            3.76 mm2   2,168 x 1,735   797 um       585 um
0.65 mm2            3.87 mm2   2,198 x 1,758   827 um       609 um
==================  =========  ==============  ===========  =================

Channel width
~~~~~~~~~~~~~

A channel must hold its bank's address registers, port-B registers and muxes,
capture registers, the hold delay cells of its two macros and the tie cells of
their constant inputs. Each macro has about 255 constant inputs: the 156 BIST
inputs of both ports, ``A_BM`` and ``B_BM`` (64), ``A_DIN`` (32), ``A_WEN`` and
the two ``DLY`` inputs. The hold cells come from the early macro clock. Its
0.5 ns lead, less 5% derate on both sides of a tree of about 2 ns, leaves about
0.3 ns of hold credit (estimate). A register with 0.24 ns from clock to output
(``sg13g2_dfrbpq_1`` at its lightest load, slow corner) then reaches a macro
pin about 0.54 ns after the macro clock. The input hold is 0.85 ns
(``A_ADDR``) to 0.98 ns (``B_DIN``), read from the slow Liberty at 0.107 ns
slew on both pins. Each address, data and enable input (about 53 per macro,
about 400 in the block) therefore takes one delay cell, and each sits at the
pin it repairs.

.. list-table::
   :header-rows: 1
   :widths: 60 12 14

   * - content of one channel (estimate)
     - cells
     - area (um2)
   * - ``texel_bank`` share, about 190 scan flip-flops at 63.5 um2 and 660
       other cells at about 11 um2
     - 850
     - 19,300
   * - hold delay cells, ``sg13g2_dlygate4sd3_1`` at 16.3 um2
     - 106
     - 1,700
   * - tie cells, 2 x 255 at 7.26 um2
     - 510
     - 3,700
   * - total
     - 1,466
     - 24,700

The channel is ``120 x 685.49 = 82,260 um2``. The pin keep-outs of its two
macros leave 100 um of rows (26 rows of 3.78 um, 68,550 um2), which the content
above fills to about 36%. If the placer also puts the bank writer there (about
400 cells, some 12,000 um2 as an estimate), the fill is about 54%. The rest
leaves room for the gather repeaters, the macro clock branch and access to
about 750 macro pins. About 150 horizontal nets were estimated to leave a
channel (release 1.0 measured 194 to 337, see Release 3.0), against about
570 tracks on Metal3 and Metal5 (0.42 um pitch).

Macro read path
~~~~~~~~~~~~~~~

The kit's slow Liberty (``RM_IHPSG13_2P_512x32_c2_bm_bist``, 1.08 V, 125 C)
gives ``A_CLK`` to ``A_DOUT`` rise of 6.62 ns at 0.107 ns clock slew and 10 fF
load (6.56 to 6.86 ns over the table, fall about 0.1 ns less). The read is
captured by a register at the macro pins.

==================================================  ==========
item                                                ns
==================================================  ==========
``core_clk`` period                                 8.695
macro clock to output, slow corner                  6.62
the same with 5% derate                             6.95
setup uncertainty                                   0.25
capture register setup (``sg13g2_dfrbpq_1``)        about 0.15
left for the wire from ``A_DOUT`` to the register   about 1.3
==================================================  ==========

This is before the early macro clock, which adds up to 0.5 ns less the derate
between the two branches. After scan replacement the capture register is
``sg13g2_sdfrbpq_1``, whose setup is about 0.3 ns at these slews, and that
takes 0.15 ns of the margin. Because the register sits at the pin and the
wire is a few tens of microns, the margin is ample.

The macro inputs have ample setup margin, even with the early clock. The slow
Liberty gives a negative address setup over its whole table (-0.73 ns at
0.107 ns slews), -0.86 ns for ``B_DIN`` and 0.32 ns for ``A_MEN`` (0.97 ns at
the slowest slews).

Clock skew
~~~~~~~~~~

The register tree of each clock must keep all its registers within 0.3 ns of
one another at both corners. Port budgets count from the mean clock arrival at
the registers, and the sign-off rule holds every register on a port path
within 300 ps of that mean (2% of the period is less). A spread of 0.3 ns keeps
every register within that bound, so the rule holds for any register that a
port path may reach, not only today's. The same figure bounds what skew takes
from an internal path:

====================================================  ==========
item                                                  ns
====================================================  ==========
``core_clk`` period                                   8.695
register spread, at most                              0.3
5% derate, early and late, on 1 ns of unshared path   0.1
share of the period                                   about 5%
====================================================  ==========

The macro branch is held apart from this target. It leads the registers by
0.3 to 0.7 ns at the slow corner (planned 0.5 ns), and ``aclk`` is kept within
0.2 ns of ``core_clk`` at both corners.

Gather
~~~~~~

The longest gather run goes from the far end of a channel, at the outer core
edge, to the centre of the spine. That is half the core width (about 1,080 um)
plus half the height between the two channel centres (about 295 um), which
is about 1.4 mm. The estimate below uses the slow standard-cell Liberty at 0.2 ns slew
and the platform's wire RC, and assumes that the buses run in the channels and
do not detour round the macros.

===================================================================  ==============
item (estimate)                                                      ns
===================================================================  ==============
capture register clock to output (``sg13g2_sdfrbpq_1``, 30 fF)       0.5
1.4 mm on Metal3 and Metal5, five ``sg13g2_buf_8`` repeaters         1.2
macro select (mux2) and bank select (mux4), with select fan-out      1.0
operand register setup (``sg13g2_sdfrbpq_1``)                        0.3
5% derate on the path                                                0.15
setup uncertainty                                                    0.25
total                                                                about 3.5
===================================================================  ==============

That is about 3.5 ns of the 8.695 ns cycle.

Tile tail
~~~~~~~~~

Q is the transfer edge of the 256th quad. At one tile every 288 cycles, the 256
quads of a tile leave 32 cycles free, so the first quad of the next tile is due
at ``Q + 33``. The tail runs as follows.

* The tile is built at ``Q + 26``.
* The earliest commit is ``C = Q + 26``, when the last request has already
  transferred.
* ``load_ready`` is high again from ``C + 3`` (drain count 3).
* The first quad of the next tile can transfer from ``C + 4 = Q + 30``.

The next tile can thus start three cycles before it is due. For it to start at
``Q + 33``, the commit and therefore the last request must come at or before
``Q + 29``. A mark before ``Q + 26`` costs request cycles. In the sustained
workload the mark is therefore due between ``Q + 26`` and ``Q + 29``.

Credit cap
~~~~~~~~~~

Full rate needs 13 credits. With a request at each edge and ``res_ready``
high, a request that transfers at edge E returns its credit at ``E + 12``.
Just after edge E the requests of edges ``E - 11`` to E hold 12 credits. The
``req_ready`` for edge ``E + 1`` is registered at edge E, before the result of
``E - 11`` leaves, so the transfer at ``E + 1`` needs a 13th credit. With 12
credits one request cycle in 13 is lost.

The latency limit allows no more than 13. A request that transfers at edge E
holds a credit, and with N credits at most N - 1 results are ahead of it, queued
or in the pipeline. If ``res_ready`` is high at each edge after E, one of them
leaves at each edge and the result of the request leaves by ``E + N`` (and not
before ``E + 12``). The worst case is a request accepted while ``res_ready`` is
still low, with N - 1 results queued. With 13 credits that is 13 cycles. With 14
it is 14 cycles, one more than the specification's limit. When ``res_ready`` is
also high at the transfer edge, a result leaves at that edge and the bound is
N - 1, which is the 12 cycles of the sustained state after a stall.

The result queue is 13 deep so that it holds all outstanding results when
``res_ready`` stays low.

Release 1.1: counters clear on write
------------------------------------

Release 1.1 lets the chip's driver clear each event counter by writing to its
address, so that it can measure stalls and samples over a field. Release 1.0
(commit 4e4c8b3) is frozen. The change is made as an ECO on its routed
database, and the pins, pin order and outline stay as they are.

Behaviour
~~~~~~~~~

* A write to ``SAMPLE_COUNT``, ``TILE_COUNT``, ``REQ_STALL_COUNT``,
  ``LOAD_STALL_COUNT`` or ``RESULT_STALL_COUNT`` clears that counter. The write
  data and strobes are ignored, and the response is OKAY. ``STATUS`` stays
  read-only, and the other addresses behave as in 1.0.
* The write transfers at ``aclk`` edge W. The counter is cleared at the next
  ``core_clk`` edge, W + 1/2 in ``aclk`` cycles, which falls in the middle of
  the ``aclk`` cycle. An event at that edge is not counted, and counting
  resumes at the edge after it.
* A read whose address transfers at W returns the events up to W - 1/2, as
  any read does. The events at W and W + 1/2 are therefore reported by no
  read. A read at W + 1 returns 0. The first read after a read at W can
  transfer at W + 2 and returns the events at W + 1 and W + 3/2.
* A core reset still clears every counter.
* The interface specification gives each of these outcomes as an ordering
  case, together with those of the resets below. In its register table the
  counters become read and clear-on-write.

Implementation
~~~~~~~~~~~~~~

The register bank decodes the write and registers a clear request for each
counter (``counter_clear[4:0]``, on ``aclk``). The request is high for one
``aclk`` cycle, so the core sees it at two ``core_clk`` edges, W + 1/2 and
W + 1. A ``core_clk`` flop (``clear_seen``) samples the OR of the requests, and
a counter clears only where its request is high, ``clear_seen`` is low and
the slave is out of reset, which is the first of the two edges. Writes are at least three ``aclk`` cycles
apart, because the slave takes one write at a time and waits for the response,
so one request is high at a time and ``clear_seen`` is always low again at the
next request.

Each counter is behind its own clock gate, enabled by its event. The gate's
enable becomes the event OR the clear, so a clear also reaches a counter whose
gate is closed. The counter's next value is the increment, forced to 0 by the
clear.

The crossing from ``aclk`` to ``core_clk`` is synchronous 2:1, as for the bias
and clamp. The request is launched at W and captured at W + 1/2, a full
``core_clk`` period, and at W + 1. No exception is needed.

Resets:

* Core reset alone. The counters and ``clear_seen`` are held at 0, and a
  request that arrives during the reset does nothing. When the reset ends
  between the two edges of a request, the counter clears at W + 1, the first
  edge after the reset.
* AXI reset alone. The request flops are reset with the slave, and the
  counters ignore requests while the slave's reset is asserted. A write that
  transfers at the edge that samples ``aresetn`` low is discarded, as every
  write at that edge is. Its request flop is set at that edge and cleared by
  the asynchronous reset just after it, and nothing times that reset arc
  against the core edge that follows. The core therefore reads the slave's
  registered reset as data, timed like any other path from ``aclk``. A reset
  sampled at W + 1 or later comes after the clear at W + 1/2.
* After the AXI reset ends at edge A, the write ready is first high at
  A + 1, so the first write transfers at A + 2 and clears at A + 5/2. The
  request flops are low when the reset ends, so nothing is cleared by the
  reset itself.

Gate-level change
~~~~~~~~~~~~~~~~~

The change is planned from the routed netlist of release 1.0. Every counter
bit is a scan flop whose D pin is driven by the increment alone (160 nets of
two pins), and each clock gate's enable is one existing net. The register bank
has the write ready flop and the buffered ``axi_awvalid``, ``axi_wvalid`` and
``axi_awaddr[7:2]`` nets. The change adds:

========================================  =====  ===============================================
item                                      cells  cell
========================================  =====  ===============================================
request flops and ``clear_seen``          6      scan flop, joined to the chains
address decode                            10     one nor3, three inverters, six and4
OR of the requests                        2      or4, or2
clear block (``clear_seen`` or reset)     1      nand2b
clear of each counter                     5      nor2b (request and not blocked)
clock-gate enables                        5      or2 between the event net and the gate
next value of each counter bit            160    nor2b between the increment and the D pin
buffers on the five clear nets            20     four each, one for each group of eight bits
total                                     209
========================================  =====  ===============================================

Every net that the change loads stays within the kit's fanout limit of 8.
The buffered ``axi_awaddr[4:2]`` nets, the most loaded, carry 6, 5 and 6
loads afterwards.

Hold buffers may add a few more. The new request flops take their address
from the input buffers, which have no hold delay, and a flop that joins a
scan chain hands its successor a shorter scan hop, so we expect about six.
The goal for the cells added is therefore 240.

The nets whose pins the change alters are the new ones (209, plus one for
each hold buffer), the 160 increment nets and five enable nets that lose a
pin, the register bank's write ready, valid, address and reset nets, the
clock leaves, reset and scan enable nets that gain the new flops, and the
scan nets at the splice points, about 410 in all. The detailed router also
rips up and reroutes some untouched neighbours where it clears the new wires,
and those count as rerouted too. We allow a fifth more for them, so the goal
for the rerouted nets is 500. No released cell is moved, resized or removed.

The six new flops are scan flops. The five request flops join the ``aclk``
part of the chain that holds the register bank, behind the bank flop nearest
to the decode, and ``clear_seen`` joins the chain of the counter bit nearest
to it. Both are chain 1 in release 1.0, which becomes six flops longer than
in 1.0. No lockup latch is added.

Release 2.0: 125 MHz grade
--------------------------

Release 2.0 is a faster grade of release 1.1. ``core_clk`` runs at 125 MHz
(8.0 ns) and ``aclk`` at 62.5 MHz (16.0 ns), still from one source, phase-aligned and timed as synchronous 2:1. Scan shift
stays at 25 MHz. The function is release 1.1's, cycle for cycle at every port,
and the grade drops into the chip's floorplan in place of 1.1: the ports, pin
placement and order, outline, supply straps and macros are those of 1.0.
Every other figure of this specification holds, including the port delays in
nanoseconds, the 13-cycle latency bound and the one-cycle gather.

The grade is a new implementation from synthesis. Its sources are 1.1's with
the grade's own patches on top (``grade125/``), its constraints are
``grade125/constraints``, and it reuses the released stage scripts with the
results folder and constraints of its own.

Budgets at 8.0 ns
~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, as in 1.0.

========================================  ===================================  =========
path                                      budget inside the block              ns
========================================  ===================================  =========
stream input to a register                8.0 - 3.5 - 0.25                     4.25
stream input to a clock-gate enable       4.25 less the gate's clock lead      about 3.4
register to stream output                 8.0 - 3.5 - 0.25                     4.25
AXI input or output                       16.0 - 8.7 - 0.5                     6.8
``core_rst_n`` to its synchronizer        8.0 - 4.4 - 0.25                     3.35
``aresetn`` to its synchronizer           16.0 - 4.4 - 0.5                     11.1
gather, register to register              8.0 - 0.25 - 0.3 (setup)             7.45
========================================  ===================================  =========

The gate's clock lead is the insertion below a clock gate (one driver and one
leaf stage), about 0.85 ns at the slow corner. The gather's delay was
estimated at about 3.5 ns (see Gather), and the trial measured about 4.0 ns.

The macro read has no budget of its own beyond the macro branch's lead. Its
clock to output is 6.62 ns at 10 fF and 6.86 ns at the far end of the table,
7.0 to 7.2 ns with the 5% derate, and the derate between the macro branch and
the register tree takes about 0.2 ns more. The trial measured the read at
+0.189 ns with a lead of 0.489 ns after the tree, with one repair buffer on
``A_DOUT``, so its slack is about the lead less 0.3 ns.

Release 1.1 at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 signed off at +0.433 ns of setup at 8.695 ns (run r12). A path
inside ``core_clk`` loses the 0.695 ns of period, so 1.1's layout would stand
at about -0.26 ns at 8.0 ns. The worst paths of r10 and r12 give the classes
that miss:

* ``res_ready`` to the clock-gate enables of the result queue (+0.433 ns,
  about -0.26 ns at 8.0 ns). ``res_ready`` also selects the data of all 598
  queue registers, so it reaches the gates through a buffer tree of nine
  levels, and the gates are clocked 0.8 ns before their registers.
* ``load_valid`` to the loader's quad count (+0.581 ns, about -0.11 ns).

Every other class had more than 0.7 ns to spare at 8.695 ns.

Trial at 8.0 ns
~~~~~~~~~~~~~~~

The trial synthesized 1.1's sources at 8.0 ns and placed them on the released
floorplan with the released stage scripts (run r13). Synthesis gave 30,826
logic cells, 588 more than 1.0, and the floorplan stands at 49% utilization.
The worst path of each class in ``func`` at the slow corner, on placement
parasitics, with ideal clocks after placement and with the built tree after
the tree's repair:

=============================================  ===========  ==========  ======
class                                          placed, ns   tree, ns    levels
=============================================  ===========  ==========  ======
stream input (``res_ready`` to the queue)      +0.389       +0.120      11
clock-gate enables (the same gates)            +0.969       +0.120      11
stream output (``req_ready``)                  +2.340       +2.267      1
gather, macro outputs to operand registers     +4.173       +3.976      5
filter arithmetic                              +1.153       +0.724      35
level blend into the result queue              +1.009       +0.544      31
macro setup (``A_MEN``, ``A_REN``)             +4.219       +3.209      5
macro clock to output                          +0.046       +0.189      2
register bank and AXI                          +3.015       +2.701      13
=============================================  ===========  ==========  ======

``load_valid`` reached its clock gates with +0.39 ns after the tree. The
macro read has no lead with ideal clocks. The tree gave it 0.14 ns, because
the lead of 0.49 ns is largely spent on the derate between the two branches
and on the repair buffer.

What closes each class
~~~~~~~~~~~~~~~~~~~~~~

* Result queue. An entry's gate opens only for a shift or a write, and of the
  two only a shift finds the entry behind it occupied. That occupancy flag
  therefore selects the entry's data in place of the shift term, so
  ``res_ready`` drives the 13 gate enables, the occupancy, the credit count,
  the request port's ready (through ``credit_ok``) and the result-stall
  counter's gate (through ``res_stall``), but no data select. The change is
  ``grade125/result_queue.patch``, and every port keeps its cycle behaviour.
  The argument rests on the occupancy being a thermometer code, which holds
  in every state reachable from reset. A state shifted in by scan that is not
  a thermometer code loads different data than 1.1 would, so 1.1's scan
  patterns do not apply to 2.0 and the chip generates new ones.
* Stream inputs and ``load_valid``. Synthesis at 8.0 ns and repair close them
  on the released structure, with 0.39 ns left in the trial.
* Filter and blend. Synthesis at 8.0 ns, ABC's area script and the placed
  repair, with 0.5 ns left in the trial. Routing adds wire delay on the
  blend's path into the queue, which spans the spine.
* Macro read. The capture registers stay at the macro pins, and the macro
  branch must lead the registers by at least 0.45 ns after routing, at
  sign-off's slow-corner capacitance, which leaves the read about 0.15 ns.
* Gather, macro setup, register bank and AXI keep more than 2.5 ns.
* Hold. The post-route ECO repairs hold against extracted parasitics at the
  released aim, and the fast corner is unchanged by the period.
* Capacitance. The post-route ECO takes a third round of capacitance and hold
  repair alone, because in the first build (run r15) its second round
  rerouted a macro read-data net past the macro's 64 fF limit at sign-off's
  capacitance.

Floorplan, macro placement, grid and pins are those of 1.0, because no class
misses on wire between units.

Clock targets at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~~

* Register spread at most 0.3 ns. Sign-off holds every register on a port
  path within 2% of the period or 300 ps of the mean, whichever is larger,
  and at 8.0 ns that is still 300 ps. The spread takes about 4% of the period
  from an internal path, against 3.5% at 8.695 ns.
* ``aclk`` within 0.2 ns of ``core_clk``. The domain crossings keep more than
  2.5 ns of setup, and the offset is held for hold on the crossings, which
  the period does not change.
* Macro lead of 0.45 to 0.7 ns at the slow corner, against 0.3 to 0.7 ns in
  1.0. The read's slack is about the lead less 0.3 ns, so the lower bound is
  raised to keep about 0.15 ns. The upper bound keeps the hold repair at the
  macro inputs to the channel's room, and 1.0 met hold at leads of 0.53 to
  0.60 ns.

Release 3.0: compact outline
----------------------------

Release 3.0 is release 1.1's function at 115 MHz in an outline of at most
3.0 mm2, against 1.0's 3.56 mm2. Every other figure of this specification
holds: the clocks and their relation, scan shift at 25 MHz, the uncertainties,
derates and port delays, the layers of signals and grid, the static IR limit,
scan, clock gating, latency, throughput and the tile rate. The port list, the
pin edges and the pin order are 1.0's, and the block keeps its eight macros.
The pin positions, the LEF and every view that rests on the layout are new.

The derivative is a new implementation from synthesis. Its sources are 1.1's
patched copy (``make eco-sources``), synthesized again with 1.0's settings,
and its constraints are 1.0's (``compact/constraints``), because the outline
changes no clock, budget or mode. It reuses the released stage scripts with
its own settings (``compact/settings.mk``), which give the floorplan its
outline and channel sizes. The floorplan script and its check read those
settings (``FLOORPLAN_*``) and fall back to 1.0's values, and release 1.0's
floorplan database rebuilt with them is identical byte for byte to the
released one. An RTL change for area, congestion or timing would
be a patch in ``compact/`` with the report that calls for it. No path report
of the derivative has called for one, and the 2.0 grade's result-queue patch
is not applied.

Outline
~~~~~~~

The starting utilization rises from 1.0's 48% to 57.5%, because an outline
of 3.0 mm2 leaves no larger core, and the trial's global and detailed routing
are the evidence that the block still routes. Synthesis of 1.1's sources at
8.695 ns gave 30,826 logic cells and
469,656 um2 of cells without ABC's buffers, with 1,205,201 um2 of macros.
The outline is the largest core on the site and row grid at 1.25:1 whose die,
with 1.0's margins, stays within 3.0 mm2::

    core = 3,977 sites x 404 rows = 1908.96 x 1527.12 um  (1.2500:1)
    die  = 1929.12 x 1549.80 um = 2,989,750 um2
    utilization = (469,656 + 1,205,201) / (1908.96 x 1527.12) = 57.5%

One more row (405 rows and 3,987 sites) would need a die of 3,004,499 um2. The floorplan reports
58.0% with its tie cells, as 1.0 reports 48.5% for 48.1%. The margins of
10.08 um at the sides and 11.34 um at top and bottom keep the core origin on
the tracks, as in 1.0. The project's floorplan check holds the die to
3.0 mm2, the core to 1.25:1 and the utilization to within 1.5 points of
57.5%.

Macro placement
~~~~~~~~~~~~~~~

The macros stay in two columns of four, flush with the left and right core
edges and the top edge, in 1.0's order and orientations. The data flow asks
for this arrangement. The loader and builder write all eight macros from
below, the gather collects the eight 32-bit read buses in one cycle, and every
stream is on the bottom edge. Two columns leave the spine in the middle, where
the four channel mouths face the gather, and the bottom band under all three
streams.

Other arrangements do not fit the outline:

* Three macros side by side take 2,056 um, more than the core's 1,909 um.
* Rotated by 90 degrees, a bank's pair across its channel is
  ``2 x 219.77 + 120 = 559.5`` um wide and 685.49 um high. Two banks stacked
  take 1,401 um of the 1,527 um core height, which leaves a band of 126 um for
  the loader, builder, LOD, address and queue units and for all 287 stream
  pins' wiring. Those units would move into the spine, and the load and
  result buses would cross the read buses there.
* A single row of eight rotated macros is 1,758 um wide before any channel.

With 1.0's columns, the column height stays
``4 x 219.77 + 2 x 120 + 30 = 1,149`` um. The spine is
``1908.96 - 2 x 685.49 = 538`` um wide (1.0: 715 um) and the bottom band is
``1527.12 - 1,149.08 = 378`` um high (1.0: 518 um). The spine loses a quarter
of its vertical tracks and the band 27% of its height.

Routing demand and channel sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel and spine sizes come from 1.0's detail-routed database, rebuilt
from an empty build folder in run r19, and from the trial's global routes
(run r18), both measured by ``compact/routing_demand.tcl``. It counts signal
wires, or global-route guides where a database has no wires, that cross a
cut line on a layer of the crossing direction, over the tracks of that layer
left free by the grid and the macro edges. Metal3 and Metal5 run
horizontally and Metal2 and Metal4 vertically. Each figure averages its whole
cut, 120 um at a mouth, and it does not take off the global router's layer
adjustments (0.3 on Metal3, 0.15 on Metal5 and Metal4).

=============================================  =========  =========  =========  =========
cut line, share of free tracks                 1.0        1.0        trial A    trial A
                                               Metal3     Metal5     Metal3     Metal5
=============================================  =========  =========  =========  =========
bank 0 channel, at the mouth                   55.7%      66.8%      52.8%      70.5%
bank 1 channel, at the mouth                   40.4%      42.1%      46.8%      69.9%
bank 2 channel, at the mouth                   37.5%      32.2%      44.5%      35.2%
bank 3 channel, at the mouth                   50.9%      27.8%      50.7%      42.7%
=============================================  =========  =========  =========  =========

=============================================  =========  =========
cut line across the spine, Metal4              1.0        trial A
=============================================  =========  =========
at the back gap                                35.9%      49.0%
at the lower channels                          22.6%      --
at the bottom of the columns                   15.4%      --
=============================================  =========  =========

The 1.0 figures are from wires, the trial's from guides, and 1.0's guides
read within 3 points of its wires. Between 194 and 337 nets leave each mouth
in 1.0, against the estimate of about 150 under Channel width, and 1,073
leave the four mouths in the trial against 956 on 1.0's guides. The demand
at a mouth therefore depends on the outline as well as on its bank, and bank
1's mouth gained 39% on Metal5.

* Channel. At 120 um, the busiest mouth (bank 0, Metal5) stands at 70.5% of
  its free tracks in the trial, about 83% of the router's capacity after the
  layer adjustment, and its busiest gcell row holds 15 of 17 tracks. At
  90 um it would stand at 96% of the free tracks on the trial's demand. The
  channels therefore stay 120 um high, and the soft blockages over the last
  40 um stay too. The mouth boxes also carry the macro pins' access wiring
  on Metal4 (53% of the track length at bank 0's mouth in 1.0, 45% in the
  trial).
* Back gap. It stays 30 um, the two keep-outs of 15 um, and carries no
  cells. It carries a few vertical routes between a bank's channel and the
  one above, which the trial's first pass overflowed (see below).
* Spine. Its busiest cut is 49% of the Metal4 tracks at the back gap, which
  leaves room for the gather's repeaters and for repair, so the spine takes
  what the columns leave.
* Band. Its vertical tracks below the columns are 10% full at mid height in
  1.0, and its horizontal tracks under the right column's inner edge reach
  34% of Metal3 in the trial. Its height is what the columns leave. It is
  held by the density of the cells below, which the trial measured.

=========================================  ==========  ==========
cell area over row area                    1.0         trial A
=========================================  ==========  ==========
band under the spine                       34.0%       55.0%
band under the right column                22.5%       38.5%
spine                                      36.1%       42.9%
channels                                   30.6%       36.1%
=========================================  ==========  ==========

The placer puts ``pyramid_builder``'s registers in the spine in both
outlines. The band under the spine is the densest region, and the global
placement's routability estimate marked 21.2% of all tiles overflowed (1.0:
17.3%).

The arrangement within the columns stays 1.0's. The two lower banks' mouths
carry 70% of Metal5 in the trial against 35 to 43% at the upper ones, and
they are the ones nearest the band. Swapping the pairs would move the busiest
mouths 590 um further from the loader and the builder and send their write
buses up the spine past the back gap, its busiest cut. Swapping the banks of
the two columns changes nothing, because banks 0 and 1 stand at the same
usage. No order was run as a trial.

Pins
~~~~

The pins keep 1.0's pitches, order and edges. The bottom row is
``284 x 4.8 + 2 x 96 = 1,555`` um at 4.8 um (ten Metal2 tracks) with 96 um
between streams, centred on the 1,929 um edge as in 1.0, so it starts 187 um
from the left corner (1.0: 275 um). Centring keeps each stream under its
units in the narrower band and leaves the same room at both corners, where
1.0's offsets would leave 99 um at the right end. The left pins run at
2.52 um (six Metal3 tracks), 302 um for the 120 pins, from 30 um below the
bottom of the macro columns (the lower macros' keep-out of 15 um and 15 um
more), at 359.5 um, down to 59.6 um above the die's bottom edge. Both rows
move against 1.0's, so the chip takes a new LEF and new pin positions.

Power grid
~~~~~~~~~~

The grid keeps 1.0's layers, widths, pitches and offsets from the core
origin: Metal1 followpins, Metal5 straps at 75.6 um over the rows and at
40 um over the macros, and TopMetal1 straps at 75.6 um per net, 25 of VDD and
26 of VSS in place of 27 and 28. The chip's TopMetal2 grid, as assumed in the
integration notes, crosses them every 100 um with VDD 50 um above the die's
bottom edge and VSS 50 um above that. That gives 375 VDD and 390 VSS feed
points (1.0: 459 and 448), 16% fewer, in the sign-off configuration
(``make compact-power-sources``). Release 1.0 dropped 0.145% at 93.4 mW.
With the feed pitch unchanged the drop scales with the current per feed
point, so we expect about 0.18%, far under the 3% limit. Sign-off measures
it.

At the inner edge of the right column a VSS strap of TopMetal1 falls on the
mouth line of banks 1 and 3, and its vias down to the Metal1 rows take 60
Metal5 tracks there instead of 15. Bank 1's mouth, the second busiest, routed
without a detailed-routing violation in the first build (run r20), so the
grid offsets stay those of 1.0.

Clock trees
~~~~~~~~~~~

The trees are built as in 1.0 by the released scripts. The macro branch is
placed from the macro positions. It runs from the ``core_clk`` pin along the
band to the middle of the spine, up to the height between the two pairs, out
to both columns and into each channel. Its runs to the spine and out to each
column are about 90 um shorter than in 1.0, and its rise is the same
(604 um).

The trunks of ``core_clk``'s register tree and of ``aclk`` run from their
pins to the clock gates and heads. The tree builder places their buffers over
the spread of those gates and never on a macro. In the trial they are 169
buffers from 22 to 1,671 um across and 55 to 1,264 um up, 67 in the band, 56
in the spine and 46 in the channels.

In the first build (run r20) one branch buffer of ``core_clk``'s trunk stood
in bank 0's channel and drove four groups in the band below the macro. Its
net and its parent's routed round the macro through the spine, those groups
came out 0.2 ns late, and the spread reached 0.316 ns at sign-off's
capacitance. The band's 79 gates and heads therefore get a trunk of their own
(``CTS_BAND_TRUNK``), from a root beside the clock pin, and the 137 above the
band another. No branch then crosses a macro column to reach the band.

The clock targets hold unchanged, because the period, the macro's read and
the sign-off rule on port registers are 1.0's: the ``core_clk`` register
spread at most 0.3 ns, ``aclk`` within 0.2 ns of ``core_clk``, and a macro
lead of 0.3 to 0.7 ns at the slow corner. The trial's tree met them on
placement estimates, with an insertion of 2.252 ns (1.0: 2.426 ns), a spread
of 0.144 ns (0.171 ns) and a macro lead of 0.505 ns (0.533 ns) at the slow
corner, and the second build's routed tree with a spread of 0.199 ns, an
offset of -0.156 ns and a lead of 0.423 to 0.534 ns.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The first build also missed setup by 0.158 ns on ``u_writer3.l0_valid``,
whose net reaches eleven loads in three channels from one flip-flop and took
0.59 ns more once routed than global routing had estimated, and one macro
output by 0.05 fF of capacitance. The post-route ECO therefore repairs setup
against the extracted wires in each round (``ECO_SETUP_MARGIN``, 0.05 ns),
and runs a third round of capacitance and hold repair, as the 125 MHz grade
does.

Trial and floorplan attempts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial (run r18) placed 1.1's synthesis on this floorplan and took it
through global routing with the released stage scripts. A floorplan goes on
to detailed routing when, at global routing:

* no layer overflows after rip-up,
* the first pass overflows no region other than the macros by more than
  twice 1.0's total outside the macros (131),
* the worst path under the flow's constraints is no worse than -0.1 ns, and
  every path below zero is a ``scan_en`` or ``test_mode`` path, which only
  the flow's constraints time at the functional period.

These thresholds were set after the trial, from 1.0's figures at the same
stage, and attempt A meets them.

==============================================  ============  ============
figure at global routing                        1.0           3.0, trial A
==============================================  ============  ============
first-pass overflow, Metal2                     1,546         1,041
first-pass overflow, Metal3                     5             9
first-pass overflow, Metal4                     2,931         5,362
first-pass overflow, Metal5                     1,118         281
first-pass overflow over the macros             5,469         6,585
first-pass overflow elsewhere                   131           108
overflow after rip-up                           0             0
wire length                                     2.92 m        2.94 m
setup before the stage's repair                 -0.629 ns     -1.137 ns
setup after it (flow constraints)               +0.017 ns     -0.035 ns
hold after it, slow corner                      +0.138 ns     +0.157 ns
hold after it, fast corner                      +0.107 ns     +0.114 ns
==============================================  ============  ============

The first pass routes straight over the macros, where no vertical track
exists, in both outlines, and rip-up moves those routes into the spine and
the channels. Outside the macros the trial's first pass overflowed in the
spine (36), the back gaps (53) and the channels (19), where 1.0 overflowed
in the band (59), the channels (43) and the spine (29).

The worst path after repair is ``scan_en`` to a clock gate's test enable.
The same paths timed in both databases show where the outline costs wire:

=====================================================  ============  ============
path at global routing, ``func``, slow corner          1.0           trial A
=====================================================  ============  ============
``u_writer3.l0_valid`` to a ``u_writer0`` clock gate    +0.984 ns     +0.434 ns
``req_valid`` to an event counter's clock gate          +0.552 ns     +0.084 ns
``u_lod`` position to ``out_level``                     +0.096 ns     +0.025 ns
filter arithmetic, worst                                +0.192 ns     +0.178 ns
level blend into the result queue, worst                +0.729 ns     +0.719 ns
=====================================================  ============  ============

The writer's path crosses from bank 0's channel to bank 2's on one inverter
and lost 0.55 ns. Part of the counter gate's loss is 1.1's added term in the
gate enable, which 1.0 does not have. No path misses, so the trial's
floorplan (attempt A) became the release's floorplan. Had a later stage
missed, the next attempts would have been, in order, a grid offset that keeps
the TopMetal1 straps off the mouth lines, and a band raised by narrowing the
back gap to the keep-outs' minimum, each judged again at global routing.

Release 4.0: low power
----------------------

Release 4.0 is release 3.0 at no more than 88.0 mW on the sustained workload
at the typical corner, against 3.0's 93.04 mW (run r21). Every other figure
of 3.0 holds: the clocks, the scan shift, the uncertainties, derates and port
delays, the layers, the IR limit, scan in eight chains, clock gating, latency,
throughput and the tile rate, and the project's clock targets. The outline,
pins, pin order and supply straps are 3.0's, so the abstract and the pin-order
file must come out unchanged. The testbench and the workload are locked.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown is taken from sign-off's own power run on 3.0's final database
(run r22, ``lp/power_breakdown.py``), which repeats r21's figures exactly.

=====================================  ========  ==============================================
group                                  mW        content
=====================================  ========  ==============================================
macros                                 48.38     port A 32.04, port-B writes 14.68, other 1.66
sequential                             20.20     4,589 scan flops and a lockup latch
clock                                  11.33     1,520 buffers and 183 clock gates
combinational                          13.13     logic 8.74, repair 3.31, hold 0.82, ports 0.26
total                                  93.04     internal 76.92, switching 16.10
=====================================  ========  ==============================================

Port A is the largest single item. A read costs 36.01 pJ at the typical
corner, and every sample reads one word from each of the eight macros, so
port A draws ``8 x 36.01 pJ x 115 MHz x 0.967 = 32.04`` mW. The factor 0.967
is the power run's weight of a read, the product of the memory and read
enables' duties (0.984 each, since both are the same signal in 3.0).

Many of those words are never used. The model, run over the workload's
requests, gives these shares of samples:

* 47.6% have a level fraction of zero, so the blend gives the coarse level no
  weight. Most are magnified raster requests clamped to level 0 (76% of all
  samples are at level 0).
* At a clamped edge the two texels of an axis are the same texel, and the
  gather duplicates one bank's word. Counted over all samples, this happens on
  the x axis for 12.7% of fine and 18.6% of coarse footprints, and on the y
  axis for 12.9% and 19.2%.
  The bank of the other parity is then read for nothing.

Reading only the words that reach the result takes a sample from 8 reads to
5.29 on the workload.

The other groups leave less room. Of 4,590 registers, 4,373 already sit
behind 183 clock gates, and the 217 on a free clock draw 1.0 mW in all. The filter's logic draws
5.12 mW, and its coarse half works on words that a zero fraction discards.
The clock network spends 4.5 mW in the trunk taps that drive the leaves and
3.3 mW in the tree builder's 124 buffers of size 16 between the roots and the
taps. The hold cells draw 0.82 mW, 0.35
of it in the 406 cells at macro inputs. Port B's writes (14.68 mW) are the
loader's and builder's, which the function needs (the parking of level 2 adds 32 of
the 374 port-B accesses a bank makes per tile).

Changes and estimates
~~~~~~~~~~~~~~~~~~~~~

The first attempt reads only the words that reach the result and holds the
coarse operands still where they carry no weight.

=================================================================  ==========
change                                                             estimate
=================================================================  ==========
a macro is read only where a footprint texel of a weighted level     -10.4 mW
lies in it (5.29 reads a sample, read enable tied high)
coarse coordinates, sideband, operands and lerp registers hold       -2.0 mW
at a zero fraction, and the coarse lerps' logic stops toggling
capture and address registers of an unread macro hold               -0.7 mW
hold cells and repair buffers on the held paths                      -0.3 mW
15 more clock gates and their enable terms                           +0.1 mW
total                                                                -13.3 mW
=================================================================  ==========

The port-A figure follows from the Liberty energies. Each macro's memory
enable is then high on ``0.984 x 5.29 / 8 = 0.651`` of the cycles, and with
the read enable tied high port A draws
``8 x 115 MHz x (0.651 x 36.01 + 0.349 x 0.32) pJ = 21.67`` mW. Had the read
enable stayed equal to the memory enable, the power run would weigh each read
by ``0.651^2`` and give port A 14.1 mW, crediting 7.6 mW that no macro saves.
Port A only reads, and the macro starts an access only where its memory enable
and a read or write enable are high, so tying the read enable high changes no
access. In 3.0 the two enables are separate nets with a duty of 0.984 each, so
the power run weighs 3.0's reads at 0.967 and its port-A figure is 0.53 mW
below the Liberty energy of the reads. 4.0's port A is weighed exactly, so the
measured saving on port A comes out about 0.5 mW smaller than the true one. The register estimates take
the held registers' share of r22's figures at the share of cycles they hold
(47.6% for the coarse fields, 34% for an unread macro's registers).

The 15 new gates each get a drive buffer and taps of their own from the tree
script, about 0.1 mW more, while the taps behind a closed gate stop switching,
so the clock network's net change is expected within 0.2 mW either way. The
estimate puts 4.0 at about 80 mW. Should the first attempt miss 88 mW, the
second is a clock tree with fewer and smaller buffers between the roots and
the taps, whose 124 buffers of size 16 draw 3.3 mW. Trading macro clock lead
for hold cells is not an attempt. The hold cells at macro inputs draw only
0.35 mW, and the lead can fall by 0.1 to 0.2 ns at most before it reaches the
clock target's 0.3 ns floor.

Implementation
~~~~~~~~~~~~~~

Release 4.0 is a new implementation from synthesis. The change is in the RTL
of six units and the top level's wiring, and no tool computes such a patch for
a routed database. Its
sources are 3.0's with ``lp/power.patch``, and its stages run the released
scripts with 3.0's settings, so floorplan, pins and grid are 3.0's. The patch
changes these units:

===================  ==============================================================
unit                 change
===================  ==============================================================
``footprint_addr``   read enable per bank and macro from the footprint's banks and
                     the fraction, coarse coordinates and sideband behind their own
                     gates
``texel_bank``       address and capture registers behind a gate per macro
``texel_sram``       port A's read enable tied high
``gather``           coarse sideband and operands behind their own gates
``bilinear_filter``  coarse lerp registers behind their own gates
``level_blend``      assertion that a zero fraction gives the fine value
===================  ==============================================================

Every new gate is a ``clock_gate`` with ``scan_en`` as its test enable, and
scan keeps its eight chains.

Two settings differ from 3.0's, and neither touches the abstract. The soft
keep-out at each channel mouth is 80 um long in place of 40 um, and global
routing keeps a Metal3 reserve of 0.2 in place of 0.3 (``lp/settings.mk`` and
``lp/global_route.tcl``). With 3.0's figures the placement packed the band
below the left macro column, and global routing kept an overflow of one to
three tracks there (run r23). Every port keeps its cycle behaviour, and the
locked testbench gives 1.1's figures (100% sample rate, no stall, latency 12,
18,738 cycles).

This replaces, for 4.0, the rule of the sampler pipeline that every request
reads one word from each of the eight macros. A word is skipped only where no
result depends on it. A bank's macro is read when some texel of the footprint
at that macro's level lies in the bank and that level has weight, which the
fine level always has. The gather selects only the banks of the footprint,
and a zero fraction makes the blend return the fine value whatever the coarse
value is. Assertions in ``footprint_addr`` and ``level_blend`` check both in
the Verilator simulations of the RTL, and ``lp/proof/run.sh`` proves both with
Yosys for every input and register state. These are local facts. That the
macro select, the per-macro capture registers and each held register's gate
line up is shown end to end by ``lp/compare/run.sh``. It runs every test of
the locked testbench on 3.0's and 4.0's sources and requires identical output
ports at every core edge, an identical port B, and 4.0's port-A reads to be a
subset of 3.0's at the same edge, macro and address. Because every read of
4.0 is one that 3.0 makes, no new collision between port A and port B can
arise. ``lp/compare/faults.sh`` breaks the design in seven places, one at a
time, and each break fails the proofs or the comparison. Six of the breaks
also fail the testbench. The seventh reads the coarse macro at a zero
fraction, which changes no result, and only the subset check catches it.

The new gate enables are timed paths from the footprint registers to the
gates in the four channels. The nearest existing path, from
``u_footprint.coord_level[0]`` to bank 3's address register, had +2.285 ns
at 3.0's sign-off. A channel's gate is clocked about 0.49 ns ahead of its
registers, so we expect about +1.9 ns and report this class at placement and
global routing. The clock targets (spread, aclk offset and macro lead) hold
for the new gated groups and are checked as in 3.0. The mutant and coverage
bars hold on 4.0's sources. A mutant that only opens a new gate changes no
output, so it counts as caught only where sign-off proves it harmless or sets
it aside as a read that no output uses.

The power check weighs every enable as independent of the others. Port B
keeps 3.0's enables, so its writes are weighed at
``0.638 x 0.611 x 0.973 = 0.379`` of the cycles where 0.611 of the cycles
write. The Liberty energy of those writes at their true rate is about 9 mW
above the figure, in every release alike, so 3.0 and 4.0 compare like for
like but the sign-off figure is below the macros' true draw.

Result of the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At global routing
the workload's estimate gave 80.14 mW against 94.01 mW for 3.0 on the same
script (run r23), and sign-off measured 79.36 mW (run r24):

=====================  ==========  ==========  ==========  ==========
mW                     3.0         4.0         measured    estimate
=====================  ==========  ==========  ==========  ==========
macros                 48.38       37.92       -10.46      -10.4
other groups           44.66       41.43       -3.23       -2.9
total                  93.04       79.36       -13.68      -13.3
=====================  ==========  ==========  ==========  ==========

The cost is setup margin and macro lead. Setup closes at +0.110 ns (3.0:
+0.483 ns) and the macro lead is 0.309 ns at its least against the floor of
0.3 ns.

By sign-off's figure the first attempt met the goal. Counted on the workload
(``make lp-access-energy``, run r26), the macros' clock-pin states give
88.49 mW, 0.49 mW over it: the power run weighs each state of a macro's
clock pin by the product of its enables' duties, and port B's writes, whose
memory, write and read enables move together, count at 62% of their rate.
Sign-off's figure passes the locked limit, and the counted figure stands in
``signoff/pending`` as a 'tool:' row.

Second attempt: the held word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the states counted (run r26), 4.0's macros draw 47.06 mW of 88.49:
port A 21.63 mW, port B 24.60 mW and the other pins 0.82 mW. Port B writes
on 11,456 of the workload's 18,754 edges a macro, the loader's and builder's
words that the function needs. Port A makes 97,502 reads on the workload.
Traced on 4.0's sources, 35,883 of them (36.8%) read the same macro at the
same address as that macro's previous read, with no port-B write to the
address in between. Most samples are magnified raster requests at level 0,
where the footprint moves by less than a texel from one sample to the next,
so consecutive samples fetch the same words.

The second attempt sends such a read not to the macro but to the bank's
capture register, which still holds the word. The plan's first named
candidate, a clock tree with fewer and smaller buffers, can save at most
part of the 3.3 mW that the 124 buffers of size 16 draw, and it costs the
macro lead that the first attempt left at 9 ps above its floor; the held
word saves more than twice that without touching the tree.

=================================================================  ==========
change                                                             estimate
=================================================================  ==========
35,883 of 97,502 port-A reads skipped, at 36.01 - 0.32 pJ each        -7.85 mW
over the workload's 18,754 edges of 8.695 ns
capture registers not clocked on a skipped read (clock pins of     -0.3 mW
r22's 1.68 mW)
held address (9 flops), held flag, gate and two 9-bit compares       +0.4 mW
a macro (80 flops and 8 gates in all, at r22's 4.4 uW a flop)
total                                                                -7.75 mW
=================================================================  ==========

The estimate puts 4.0 at about 80.7 mW with the states counted, and sign-off
at about 71.6 mW. The table as first written counted 144 flops and 16 gates
and a capture saving of 0.5 mW, for -7.5 mW in all. The design review
corrected both lines (finding Q4). Port A's read enable stays tied high, so the power run
weighs port A's reads exactly and the two figures move alike.

The change is ``lp/read_reuse.patch`` on ``texel_bank``, applied after
``lp/power.patch``. Each macro gets a held address register, loaded through
its own ``clock_gate`` at each read, and a held-valid flag. A read goes to
the macro unless the flag is set and its address equals the held address;
such a read leaves the capture register's gate closed, so the register keeps
the word that the macro returned for the held address. A port-B write to the
held address clears the flag at the edge where it reaches the macro, so the
next read of that address goes to the macro. The compares take the address
register and the held address, both register outputs, so the new path to
the macro's memory enable starts at a register in the bank.

A skipped read is safe only if the held word equals what the macro would
return. ``lp/proof/read_reuse.sv`` states this for every request of a bank
that the gather uses: the word in the capture register equals the macro's
word at the address as it stood before the read edge. Yosys proves it by
induction for any inputs, against a one-word model of the macro
(``lp/proof/RM_IHPSG13_2P_512x32_c2_bm_bist.sv``, written here, not the
kit's), as the third step of ``lp/proof/run.sh``. A read whose edge meets a
port-B write of the same word returns no defined data in 3.0 either, and is
not checked; ``lp/compare/run.sh`` shows that no such collision arises,
because every 4.0 read is one that 3.0 makes at the same edge, macro and
address. ``lp/compare/faults.sh`` gains an eighth break, a held word kept
across a port-B write. Every test of the locked testbench still passes with
it, because no test reads a held word again after its rewrite, and the proof
fails. ``lp/held_word/run.sh`` is a bank-level testbench of our own with a
shadow of each macro. It repeats the last read 60% of the time, writes four
words a macro through port B, and checks every read, so it fails on a stale
word. A mutant that stops the skip makes a read whose word is the same and
is used, so no test can catch it.

A shift leaves the held-valid flag and the held address in any state, like
the rest of the control state. Functional operation must therefore begin
with ``core_rst_n`` after scan, or a read can be served a word of another
address.

4.0 is built again from synthesis with both patches, with 3.0's outline,
pins and grid and the first attempt's settings, and judged at global routing
with the workload's activity before detailed routing.

Result of the second attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The held word met the goal with the states counted, so the third attempt was
not needed (run r27):

=====================  ==========  ==========  ==========  ==========
mW                     first       second      measured    estimate
=====================  ==========  ==========  ==========  ==========
at global routing      80.14       72.45       -7.69       -7.75
sign-off               79.36       71.67       -7.69
macros' states         88.49       80.80       -7.69
counted
=====================  ==========  ==========  ==========  ==========

Port A reads 3.34 words a sample. Two settings changed on the way. Global
routing now keeps a Metal3 reserve of 0.1, because 0.2 left two gcells one
track over in the channel between bank 0's macros. The ECO stage adds a
round for slew, because a size-1 writer gate drove a 530 um wire at 2.71 ns
against the limit of 2.51 ns, under its capacitance limit. Setup closes at
+0.157 ns and the macro lead is 0.388 ns at its least.
