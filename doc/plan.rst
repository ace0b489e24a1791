Tupelo-MIP specification
========================

Tupelo-MIP is the trilinear mip-map prefilter of one HD channel of a broadcast
DVE processor. It takes 32x32-texel tiles of 10-bit 4:4:4 YCbCr, builds the mip
pyramid of each tile into eight two-port SRAMs, and answers one trilinear sample
per core cycle while the next tile loads. The block is flat, on IHP SG13G2, and
runs at 115 MHz (``core_clk``) with an AXI4-Lite register bank on ``aclk``
(57.5 MHz, synchronous 2:1).

This document is the specification. Ports, registers and the outcome of every
ordering case are in the interface specification (``doc/interface.rst``). The
reference model (``model/tupelo_model.py``) implements the rules below bit for
bit, and the testbench compares every result with it.

Data formats
------------

A texel is one 32-bit word: Y in bits [9:0], Cb in [19:10], Cr in [29:20]. Bits
[31:30] are ignored on load and stored as zero. Every filter rule below works on
each of the three 10-bit channels alone.

A request carries:

========  =======  ==================================================
field     bits     format
========  =======  ==================================================
u         [12:0]   unsigned 5.8, level-0 texels
v         [25:13]  unsigned 5.8, level-0 texels
dudx      [41:26]  signed 8.8
dvdx      [57:42]  signed 8.8
dudy      [73:58]  signed 8.8
dvdy      [89:74]  signed 8.8
tag       [105:90] returned with the result
last      [106]    last request for the resident tile
========  =======  ==================================================

We added ``last`` to the request of the architecture plan (106 bits wide). Without
it nothing ties a request to its tile: a request held back by ``req_ready`` past
a commit would sample the new tile at the old tile's coordinates. The tile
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

==========  =========  ========  ====================================
region      level      base      words per bank
==========  =========  ========  ====================================
even        L0         0         256
even        L2         256       16
even        L4         272       1
odd         L1         320       64
odd         L3         384       4
odd         L5         388       1 (bank 0 only)
scratch     parked L2  400       16 (slot = the L2 word offset)
==========  =========  ========  ====================================

Words 273 to 319, 389 to 399 and 416 to 511 are never addressed. A macro holds
the even levels of one tile and the odd levels and scratch of the other, so
port A (sampler reads) and port B (loader writes and copy reads) never address
the same word while both tiles are live.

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

Commit
~~~~~~

The built tile commits at the first edge C at or after it is built at which
either no tile is resident or the resident tile's ``last`` request has
transferred (at edge C or earlier). A request uses the tile that was resident
before the edge at which it transfers, so a ``last`` request that transfers at
the commit edge still reads the old tile, and every request that transfers after
C reads the new one.

Between a ``last`` request and the commit, ``req_ready`` is low. A transform
block that marks the last request at or after the build edge therefore loses no
request cycle. In the sustained workload (a tile every 288 cycles) the mark is
due between ``Q + 26`` and ``Q + 29``.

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

With back-to-back quads the next tile may start ``Q + 26 + 4 = Q + 30`` at the
earliest, inside the budget of 32 cycles between tiles at one tile every 288
cycles.

Sampler
-------

Edges count from the edge at which the request transfers.

=====  ==========  ================================================================
edge   stage       work
=====  ==========  ================================================================
0      accept      request into the port register; credit taken; tile role captured
1      square      absolute values, squares, column sums in carry-save form
2      sum         carry-propagate add, larger column, leading-one position
3      lod         normalize, log2 table, halve, bias, clamp; level l and fraction f
4      coord       coordinates at levels l and lc, texel centre, floor, weights, edge clamp
5      addr        bank permutation, word address and macro select, registered in texel_bank
6      read        the macro samples its address
7      capture     macro outputs registered at the macro pins
8      gather      eight texels to footprint order in the operand registers
9      horizontal  12 horizontal lerps
10     vertical    6 vertical lerps
11     blend       level blend into the result queue; ``res_valid`` rises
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
   bits of M below the leading one, zero-filled below bit 0:
   ``m = ((M << (31 - p)) >> 26) & 31``.
3. ``G = 32 (p - 16) + T[m]``, where ``T[i] = floor(32 log2(1 + i/32) + 1/2)``:

   ::

       T = 0 1 3 4 5 7 8 9 10 11 13 14 15 16 17 18
           19 20 21 22 22 23 24 25 26 27 27 28 29 30 31 31

   G is log2 of the larger squared column length in units of 1/32.
4. Halving and the 1/16-level unit: ``lod = (G + 2) >>> 2`` (arithmetic shift,
   so half up). lod is in 1/16 level and lies in -128 to 127.
5. Bias: ``b = lod + LOD_BIAS`` with the register taken as signed 1/16 level.
6. Clamp: ``lo = 16 min(MIN_LEVEL, 5)``, ``hi = 16 min(MAX_LEVEL, 5)``,
   ``c = min(max(b, lo), hi)``. The upper clamp is applied last, so a minimum
   above the maximum gives the maximum level with fraction 0.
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
from each of the eight macros: for level L, bank b reads the footprint texel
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
result transfers. ``req_ready`` is registered and is high only if a tile is
resident, no ``last`` request is waiting for the commit, and the requests in
flight plus the results queued would stay within 13 after a transfer on the next
edge. The result queue is 13 entries deep.

The cap is 13 because with ``res_ready`` high a full system of N credits gives
every request a latency of N cycles (one result leaves and one request enters
each cycle). A 12-cycle pipeline with a registered ``req_ready`` needs 13
credits for one request per cycle, so 13 is both the least that sustains full
rate and the most that meets the 13-cycle limit. Spending the reserve stage
would need a 14th credit, so the stage is withdrawn.

A request never waits in the port register: the credit guarantees that it enters
the square stage on the next edge.

Clocks and resets
-----------------

``core_clk`` (115 MHz) clocks everything but the AXI4-Lite slave and its
registers, which run on ``aclk`` (57.5 MHz). Both come from one source,
phase-aligned, so every ``aclk`` edge is a ``core_clk`` edge and the paths
between them are timed as synchronous, with no exception. The core reads
``LOD_BIAS`` and ``LEVEL_CLAMP`` directly, and the AXI slave reads the core's
counters and status directly.

Each reset is registered once in its own domain before it fans out; in
``test_mode`` the reset port drives the registers directly.

* ``core_rst_n`` low, sampled at a ``core_clk`` edge, puts the core domain in
  reset from just after that edge: no tile is resident, the pipeline, queue,
  credits, loader and counters clear, and ``load_ready``, ``req_ready`` and
  ``res_valid`` are low. A transfer at the sampling edge itself is discarded.
  The AXI registers keep their values and the slave keeps answering; counters
  and status read as their reset values.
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
