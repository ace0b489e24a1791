Tupelo-MIP verification
=======================

The block is verified by one self-checking testbench, ``tupelo_tb``
(``tb/tupelo_tb.sv``), written from the specification and the interface
specification. It drives the design through its ports only, instantiates it
once as ``dut``, and compares every result, all 46 bits and in order, with a
value computed by the reference model. The bench never writes files and uses
no DPI.

Reference model
---------------

``model/tupelo_model.py`` implements the specification bit for bit: the
pyramid with half-up rounding, the level of detail with the log2 table, bias
and clamp, the coordinates, weights and edge clamp at each level, the
bilinear lerps, the level blend and the result word. ``WEIGHT_BITS`` is read
from ``rtl/tupelo_pkg.sv`` unless it is given on the command line, and the
bench refuses vectors made for another value. The only ordering the model
knows is the one the specification defines: a request reads the tile that
follows the last ``last`` request before it.

The model also walks the storage map. For both roles it maps every
(level, x, y) and every scratch slot to its macro, bank and word, and fails
if a word is claimed twice or lies beyond the macro. This is the practice of
the reference document *Capacity Scaling* (CXL, module 11, "Exactly One
Target"): walk every boundary and count the claims on each target rather
than look at the target alone, since a priority decode always produces some
answer. The bench's decode walk then shows that the RTL follows that map.

Vectors
-------

``model/gen_cases.py`` writes ``tests/cases/`` with fixed seeds. Every file
starts with a line naming its generator. ``python3 model/gen_cases.py
--check`` regenerates into a temporary folder and fails if any committed file
differs, and ``tb/run_bench.sh`` runs it before every build.

===========================  =================================================================
file                         contents, one hexadecimal word per line
===========================  =================================================================
``tiles.hex``                73 tiles of 256 quads (128 bits, word k at [32k+31:32k])
``<run>.req.hex``            ``{expected result[45:0], request[106:0]}``, one row per request
``<run>.alt.hex``            the result under the settings after a change, for the runs that
                             change bias or clamp under traffic (``axi_reset``, ``axi_order``)
``<run>.param.hex``          tiles in load order, the segment table and the weight bits; a run
                             of more than 15 tiles keeps its tile numbers from word 0x200
===========================  =================================================================

A run's rows fall into segments. A segment reads one tile with one bias and
clamp setting, and its entry gives the first row, the row count, the tile,
the settings and whether the tile changes after it. Tiles 0 to 4 are random,
tiles 5 to 7 are the ramps of the decode walk, tile 8 mixes 0, 1023 and
random channel values, and tiles 9 to 72 are the random tiles of the
workload. The workload tiles have their own seed and follow the others in
the file, so the other runs keep their tiles and their vectors. The bench sets
the ``last`` bit itself, so one set of rows serves whatever edge a run
chooses for the mark.

Testbench
---------

``core_clk`` has the period given by ``+period_ns`` (8.695 ns by default), and
``aclk`` toggles at every ``core_clk`` rising edge in the same process, so
each ``aclk`` rising edge is a ``core_clk`` rising edge. Both resets are held
from time zero for six cycles.

Every port is sampled at each ``core_clk`` rising edge before the design
updates, and every decision is made from these samples at the falling edge,
where the bench also drives its inputs. A transfer is therefore counted
exactly as the design sees it. The AXI master changes its signals only after
an ``aclk`` edge.

The bench keeps its own copy of the tile sequence from what it sees at the
ports: the 256th quad Q of each tile, the build edge Q + 26, the ``last``
request, the commit C and the role. The checks below run in every run.

* Every result equals the model's value for the oldest outstanding request.
  A mismatch prints the request's row, its tag, the expected and the received
  word, and the run ends with ``BENCH FAIL``.
* Requests outstanding (accepted and not yet returned) never exceed 13, and no
  request is accepted while 13 are outstanding.
* A request whose result port was ready at every edge after its transfer
  returns within 13 cycles.
* ``req_ready`` is low while no tile is resident and between a ``last``
  request and the commit.
* ``load_ready`` is low from the 256th quad to C + 3 and high at C + 4.
* While ``core_rst_n`` is held, ``load_ready``, ``req_ready`` and
  ``res_valid`` are low. After the release R, ``load_ready`` is low at R + 1
  and high at R + 2.
* A result waiting for ``res_ready`` keeps ``res_valid`` and ``res_data``.
* The AXI slave raises ``axi_awready`` and ``axi_wready`` together, never with
  a response pending, answers OKAY, holds each response until it is taken,
  and keeps its readies and valids low while ``aresetn`` is held.

The bench's counts follow the register definitions of the interface
specification, and a counter read is compared with the count up to the edge
before the read address transfers. A write of bias or clamp at ``aclk`` edge
W is taken to reach every request that transfers at an edge E >= W - 2,
counted in ``core_clk`` edges. Each run has a watchdog of 20,000 core cycles.
The workload instead gets 288 cycles for each of its tiles plus three more tile
periods, about 19,300 cycles.

SRAM model
----------

``tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv`` has the module name and ports of
the kit's view and behaves as the kit's behavioural model: a read, write or
write-through at the rising edge, the bit mask, read data held until the next
read, and the BIST multiplexers. It reports an ``$error`` for a read on one
port and a write of the same word on the other at one edge, and for two
writes of one word. Following the reference document *Dual-port RAM
corruption campaign*, read data is still compared through a collision, so a
collided read returns the inverted word and two writes leave an inverted
word. A bench that only counted collisions could miss one that a two-state
simulator resolves quietly. An unknown enable, or an unknown address with an
enable, is an ``$error`` in four-state simulators, and so are ``A_DLY`` or
``B_DLY`` not tied high. The first four edges of each port are not checked,
because the design's flip-flops hold arbitrary values until its reset
register has acted.

Test plan
---------

``tb/run_bench.sh`` checks the vectors, builds the bench with Verilator
(two threads) under ``build/verif/`` and runs every entry below with
``+period_ns=8.695``.

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - ``+test=``
     - drives
     - checks
     - covers
   * - ``workload``
     - 64 random tiles at one every 288 cycles, 256 back-to-back quads; a
       request offered at every edge, from the warp raster of the tile or
       uniform random, ``res_ready`` high; the ``last`` marks at Q + 26, 27,
       28 and 29 of the next tile in turn (see Workload run)
     - results; the four figures below, with the bench failing on a lost
       request cycle or a load stall
     - throughput and latency targets, the commit window (Tile tail), N1
   * - ``decode``
     - three ramp tiles; the first two are walked at every texel centre of
       every level with ``LEVEL_CLAMP`` minimum = maximum, after the next tile
       is built
     - every texel of both roles, including the copied L2 words
     - level and bank decode, storage map
   * - ``core_reset``
     - ``core_rst_n`` low for 40 cycles during a load, with requests and
       results in flight and ``res_ready`` toggling; valid held on both
       streams during the reset; AXI writes and reads during it; a quad
       offered in the first cycle after it
     - nothing accepted in reset; first quad at R + 2; counters and status
       read as reset values; results after the reset with the bias written
       during it; role 0 first; counters afterwards. A second reset with
       ``test_mode`` high, where ``load_ready`` rises one edge earlier
     - core reset alone, first transfer after it
   * - ``axi_reset``
     - ``aresetn`` for four ``aclk`` cycles with a write response, a second
       write behind it and a read response pending, the core streaming with
       bias -24 and clamp 1..3; a read and a write offered in the first
       ``aclk`` cycle after the release
     - responses dropped; the dropped write never lands; results switch to
       bias 0 and clamp 0..5 by the rule E >= W - 2 in ``core_clk`` edges;
       first read at the second ``aclk`` edge; no core stall;
       ``SAMPLE_COUNT`` keeps counting
     - AXI reset alone, first transfer after it
   * - ``backpressure``
     - requests at every edge; ``res_ready`` low for 1, 2 and so on up to 13
       cycles, 24 cycles apart, then low for 40 cycles
     - results in order; 13 outstanding at the end of the long stall; every
       request after the return within 13 cycles. The short stalls leave the
       queue at every depth while the pipeline still pushes, so it takes a
       push and a pop at one edge at each depth
     - R2, result queue
   * - ``commit_stall``
     - ``last`` before the next tile is built, then ``res_ready`` low across
       the commit with a request waiting, 30 cycles past it; the third tile
       loads right after the commit
     - each result from its own tile; the commit happens with results held
     - R3
   * - ``gapped``
     - the next tile arrives with an idle cycle after every 16 quads, so its
       last quad comes 270 cycles after the commit; the tile after it waits at
       the commit; the last 16 requests of the retired tile read its first
       quads at levels 0 and 1
     - first quad of the waiting tile exactly at C + 4; results; no collision
       in the SRAM model
     - R1, drain count
   * - ``extremes``
     - Jacobian terms 0, +-1, +-32767 and -32768; bias -128 and +127;
       minimum above maximum; clamp 5..5, 7..6 and 0..0; coordinates 0 and
       8191 and texel centres at both edges; a tile of 0, 1023 and random
       channels. Then a sweep of the leading-one position p of M from 0 to 31
       with mantissas 0, 31 and random, in four bias bands (+127, +48, -32,
       -80) that put every p inside the clamp window
     - results
     - level of detail, log2 table, clamp and edge rules
   * - ``axi_order``
     - reset values, unmapped and unaligned addresses, write and read back,
       strobes, writes to read-only registers; a read and a write of one
       register at one edge; counter reads while counting; bias and clamp
       written under traffic
     - old value at the shared edge; counters against the bench's counts;
       ``STATUS`` while loading, with a ``last`` waiting and with a built
       tile waiting; results by E >= W - 2 in ``core_clk`` edges
     - register map and ordering cases
   * - ``last_early``
     - ``last`` with no next tile loading (30 cycles of wait), then ``last``
       in the middle of the next load, requests waiting each time
     - ``req_ready`` low until the commit; the first request at C + 1 reads
       the new tile
     - N1
   * - ``latency13``
     - ``res_ready`` low for 40 cycles; then 12 results queued, one more
       request accepted with ``res_ready`` still low, and ``res_ready`` high
       from the next edge with a 14th request offered
     - 13 outstanding under the stall; the 13th request within 13 cycles;
       the 14th refused while 13 are outstanding
     - N2, Credit cap
   * - ``random``
     - eight tiles with their own bias and clamp; loads at once or later,
       with or without gaps; ``last`` early, near the build edge or late;
       ``res_ready`` and request gaps from a fixed xorshift sequence
     - results and every check above under mixed traffic
     - interaction of the cases above

Workload run
~~~~~~~~~~~~

The workload is the sustained case of the specification. It loads tiles 9 to
72, 64 tiles in all, and tile k starts 288 cycles after tile k - 1 with 256
back-to-back quads. From the first commit a request is offered at every edge
and ``res_ready`` stays high. Let Q be the last quad of the next tile. The
``last`` request of tile k is marked for edge Q + 26 + (k mod 4), so the mark
walks the window of the Tile tail derivation in the specification, and each of
the 63 commits hands over without a lost request cycle.

Each tile has a segment of 300 rows with the default bias and clamp:

* Rows 0 to 199 are the first 200 pixels of a random affine warp of the tile,
  in the output raster order in which the transform block sends them.
* Rows 200 to 299 are uniform random requests, drawn as in the other runs
  (u and v anywhere in the tile, log2 scale uniform in [-2, 5.5], any
  rotation, a stretch of up to 2).

A tile is resident for 285 to 289 request cycles, so the mark ends every
segment but the last at that row, and its last 11 to 15 rows are never sent.
The run sends 12,800 raster requests and 5,646 uniform ones.

The warp of each tile is drawn from the generator's seed as follows:

* rotation angle a uniform in [0, 2 pi)
* zoom s with log2 s uniform in [-1, +1] texels per pixel
* stretch t of the x column with log2 t uniform in [0, 0.25]
* the tile centre (16, 16) placed at output position (cx, cy), each uniform
  in [48, 112) pixels

The Jacobian terms are rounded to the request's signed 8.8 format::

    dudx = t s cos a    dudy = -s sin a
    dvdx = t s sin a    dvdy =  s cos a

The raster covers the bounding box of the tile's image, x fastest and then y.
Pixel (x, y) samples at its centre, with the rounded terms, so that the
requests step by exactly the terms they carry::

    u = 16 + dudx (x + 0.5 - cx) + dudy (y + 0.5 - cy)
    v = 16 + dvdx (x + 0.5 - cx) + dvdy (y + 0.5 - cy)

u and v are floored to 8 fraction bits, and pixels outside [0, 32) are not
sent. Neighbouring pixels on a line therefore read neighbouring texels, at
most 2.4 texels apart. The 64 warps cover 241 to 3,692 pixels of their tiles,
and the generator stops if a warp covers fewer than 200. Before the clamp the
level of detail lies between -1 and +1.25, so 31 of the tiles are sampled at
level 0 with fraction 0 and the others blend levels 0 and 1.

========================  =================================================================
figure                    definition
========================  =================================================================
``sample_rate_pct``       accepted requests per edge from the first commit to the last
                          request, in percent
``stall_cycles``          edges with ``req_valid`` high, ``req_ready`` low, a tile resident
                          and ``res_ready`` high
``max_latency_cycles``    largest edge difference between a result and its request
``load_stall_cycles``     edges with ``load_valid`` high and ``load_ready`` low
``cycles``                core edges from time zero to the last request
========================  =================================================================

The figures below come from commit 1f92f10. The RTL column is
``tb/run_bench.sh``. The netlist columns are the gate-level check of
``signoff run signoff/tupelo_mip.toml --only design,bench,gatesim -j 4`` on
the synthesised netlist and the final netlist of run r10, and every one of
its four starts (three random, all ones) gave the same figures. Every result
of the run matched the model on all three.

========================  =====  ======  ======  ======
figure                    limit  RTL     synth   final
========================  =====  ======  ======  ======
``sample_rate_pct``       100    100.00  100.00  100.00
``stall_cycles``          0      0       0       0
``max_latency_cycles``    13     12      12      12
``load_stall_cycles``     0      0       0       0
``cycles``                       18,738  18,738  18,738
requests checked                 18,446  18,446  18,446
========================  =====  ======  ======  ======

Sign-off's power check takes its activity from this run, over the whole run.
With ``signoff run signoff/tupelo_mip.toml --only power -j 4`` on the final
database of run r10 it gives 93.35 mW over 163.1 us, of which the macros take
48.4 mW. The five-tile workload gave 77.99 mW over 14.1 us on the same
database. We expect most of the rise to come from the longer share of the run
at full rate, since the load of the first tile and the drain at the end now
take about 2% of the run instead of about 20%, but the two parts were not
measured apart. The activity comes from a simulation without cell delays, so
glitch power is not included.

Decode walk values
~~~~~~~~~~~~~~~~~~

A ramp tile k (k = 0, 1, 2) has ``Y = 32 x + 8 + k``, ``Cb = 32 y + 8 + k``
and ``Cr = 256 (k + 1)`` at level 0. Box filtering keeps a ramp a ramp, and
with a slope of 32 every average is exact, so the texel at (x, y) of level n
has ``Y = 32 (2^n x + (2^n - 1) / 2) + 8 + k`` and the same in y for Cb. The
positions ``2^n x + (2^n - 1) / 2`` of different levels never coincide, so Y
names the level and the column and Cb the level and the row. Cr names the
tile. No two texels of the three tiles share a value, and a texel read from a
word that another texel of either role also uses returns a value that the
model does not expect. A centre sample has zero weights and a level fraction of
0, so the result is exactly the texel at the footprint's first corner.

The walk of each tile runs after the next tile is built, so a write of the
next tile into a live region shows as a wrong value, and a write at the same
edge as a read shows in the SRAM model.

Run lengths
~~~~~~~~~~~

The twelve runs take about 0.7 s together on the RTL with ``tb/run_bench.sh``
(Verilator 5.046, two threads), of which the workload takes 0.15 s, against
the specification's budget of 40 s for all runs. Sign-off's bench check
measured 0.56 s for all of them. The build takes about 20 s. On the r10
netlists one start of the workload takes about 0.4 s (synthesised) and 0.45
to 0.65 s (final), timed by rerunning the command files that the gate-level
check leaves beside its logs. The random run draws its traffic from its own
xorshift sequence, not from ``$urandom``, so a netlist simulation that reseeds
``$urandom`` sees the same traffic.

==================  ========  ===========  ============
run                 requests  core cycles  tiles loaded
==================  ========  ===========  ============
``workload``        18,446    18,754       64
``decode``          2,730     3,847        3
``core_reset``      371       1,243        4, one cut by the reset
``axi_reset``       280       689          2
``backpressure``    640       1,095        1
``commit_stall``    580       938          3
``gapped``          400       708          3
``extremes``        540       1,067        1
``axi_order``       493       1,519        3
``last_early``      220       1,011        3
``latency13``       160       539          1
``random``          1,103     2,830        8
==================  ========  ===========  ============

Limits of the bench
-------------------

* ``scan_en`` stays low and ``scan_in`` is never driven. The ``MEN`` gating
  of ``texel_sram`` and the chains belong to the scan shift simulation.
* ``aresetn`` is never applied with ``test_mode`` high.
* The status bits are read only where the tile sequence is steady for several
  edges. The interface specification now fixes the edges at which ``LOADING``
  and ``BUILT`` change, and the bench does not yet check them at those edges.
* The bench cannot see the port register, so design review R3's "no request
  waits in the port register" is shown by results only, not by an assertion.
* Where the bench needs the edge at which a tile is built or commits, it
  computes it from the specification (Q + 26 and the commit rule). A design
  that committed later would show as wrong ``req_ready`` or ``load_ready``
  edges, not as wrong results.
* A run that ends early through the SRAM model's ``$error`` stops at that
  edge under Verilator, so later mismatches of that run are not printed.
* The X checks of the SRAM model act only in four-state simulators, because
  Verilator resolves X to 0 or 1.
* A workload tile is resident for about 288 cycles, so its warp raster is
  cut after 200 pixels, at the top of the tile's image. The rest of a
  magnified tile is reached only by the uniform requests.

Mutants
-------

``signoff run --only mutants`` (run in CI at every landing) caught 26 of 30
mutants over all modules and 19 of 20 in control logic on commit 588c6bc, and
the same with the same five survivors in the release run r11 (commit 4e4c8b3),
with the 64-tile workload. The five survivors were read one by one, and no
port stimulus that we could find separates them from the design:

* ``u_pyramid.g_level[2].line_load`` and ``g_level[5].line_load`` stuck at 1:
  the line buffer entry is loaded again on the odd row, with a pair sum that
  is overwritten at the next even row before any read.
* ``u_bank1.g_port_b[1].write_q``, ``u_pyramid.g_level[3].out_valid`` and
  ``u_loader.last_quad`` lose their reset: each is reloaded from reset
  logic at the first clock edge of the reset, which lasts longer than one
  edge in every use.

They stay listed here as survivors; a later bench that can tell them apart
will be added if one is found.

Release 1.1: counter clear
--------------------------

Release 1.1 clears an event counter when its address is written (the
specification, Release 1.1: counters clear on write). The released bench,
model and vectors are not edited. Their changes are patches in
``eco/counter_clear/`` (``bench.patch``, ``model.patch``), which
``make eco-sources`` applies with the RTL change to the copy in
``build/counter_clear/src``. The ECO's sign-off configuration runs that copy of
the bench on that copy of the RTL, and the bench still reads the released
``tests/cases/``.

Bench
~~~~~

The bench's counts follow the interface specification. A counter write that
transfers at ``aclk`` edge W clears the bench's count at the first of the
core edges W + 1/2 and W + 1 at which the core is out of reset, and the event
at that edge is not counted. A write at the edge that samples ``aresetn`` low
is dropped. Every counter read in every run is compared with these counts, so
a clear that the design makes where the bench expects none, or the reverse,
fails wherever the counter is next read.

Each clear case writes one counter with its own data and strobes and reads it
back, at W, at W + 1, at W + 3 or just after an AXI reset. It then checks
three things:

* the read against the bench's counts,
* a read at W + 1 against 0,
* the edge of the clear and whether an event fell on it, against what the
  case names. A case whose traffic did not set up the event it claims fails
  here rather than passing quietly.

Each case prints one line, for example::

    clear case stall at every edge, read at W + 3: RESULT_STALL_COUNT written 80000000/6 at edge 1799, cleared from 23 at W + 1/2 with its event lost, read at edge 1805 returns 4

The sign-off command allows twelve runs and the release uses all of them, so
the cases are phases of the three runs where they belong.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - ``+test=``
     - clear cases
   * - ``axi_order``
     - With a built tile waiting and requests paused: writes to ``STATUS``
       (which reads back unchanged), to ``LOD_BIAS`` with no strobe, to 0x20
       and to the 15 unmapped words that differ from a counter's word in
       address bit 5, 6 or 7, none of which may clear a counter. Each counter
       cleared with its clock gate closed, ``TILE_COUNT`` read at W and the
       others at W + 1, three of them at an unaligned address. Then an event at
       every edge: ``SAMPLE_COUNT`` with requests at full rate,
       ``REQ_STALL_COUNT`` and ``RESULT_STALL_COUNT`` with ``res_ready`` held
       low, and ``LOAD_STALL_COUNT`` with the next tile offered behind a built
       one, each read at W, W + 1 and W + 3. ``TILE_COUNT`` with the tile's
       last request, and so its commit, placed at W + 1/2.
   * - ``core_reset``
     - One write to each counter inside the 40-cycle reset, which clears
       nothing. A ``LOAD_STALL_COUNT`` write whose W + 1/2 is the edge that
       samples ``core_rst_n`` high, with a quad offered, so the counter clears
       at W + 1 and the load stall at that edge is lost. Then ten short resets,
       two for each counter, that end at W and at W + 1/2 with a quad offered
       in the first cycle after them. Last, both resets end at the same
       ``aclk`` edge A with a quad offered, and ``LOAD_STALL_COUNT`` must hold
       the load stall at A + 1/2 (see below).
   * - ``axi_reset``
     - After 30 cycles with ``res_ready`` low, so that every counter holds a
       count: ten AXI resets, two for each counter, sampled low at W (the
       write is discarded) and at W + 1 (the clear stands), with the counter
       read in the first cycle after the release. A clear offered during an
       AXI reset, which transfers at the second ``aclk`` edge after the
       release and clears.

The exactly-once rule is shown under events at every edge, where the read at
W + 3 returns 4 and a second clear at W + 1 would give 3. Only the load stall
can have an event at the first edge after a core reset, so the reset cases of
the other four counters show the clear edge but not a lost event.

The case in which both resets end at one edge needs its own setup. Every run
starts with both resets, but the bench releases ``core_rst_n`` half an
``aclk`` cycle before ``aresetn``. ``clear_seen`` then samples the request
flops at A while the bank reset still blocks them, so a request that their
reset left set is taken as seen. When both are first sampled high at edge A, the
core's first edge out of reset is A + 1/2. There ``clear_seen`` is still 0,
the request flops hold whatever their reset gave them, and ``load_ready`` is
still low, so a waiting quad makes a load stall. With the flops reset to 0 the
stall is counted and the read at A + 2 returns 1. With the flops reset to all
ones every counter clears at A + 1/2, the stall is lost and the read returns
0. The run prints one line::

    reset case both resets end at edge 1469: a quad waits at A + 1/2, LOAD_STALL_COUNT read at edge 1473 returns 1

The three runs now take 2,297 (``axi_order``), 1,533 (``core_reset``) and
705 (``axi_reset``) core cycles, against 1,519, 1,243 and 689 in release 1.0.
All twelve runs take about 0.6 s in sign-off's bench check.

Model
~~~~~

``model.patch`` adds the counters and their clear to the model, one core edge
at a time, with both resets given as the level that their registers sample.
Twelve ordering cases, each with its stimulus and the reads that the
specification fixes, are checked by ``check_counter_clear()``, which
``model/gen_cases.py`` runs with the other model checks before it writes or
compares the vectors.

Mutants of the new logic
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off draws its mutants over the whole design and may miss the few new
lines, so ``make eco-mutants`` runs ``eco/counter_clear/mutants/run.sh``. It
checks the model, builds the patched bench with Verilator as
``tb/run_bench.sh`` does and runs all twelve runs, then does the same for
each patch in ``eco/counter_clear/mutants/``. Each patch changes one new line
of the patched copy:

* each request's decode (a wrong word, an inverted compare, stuck at 0, a
  word outside the map, and a compare of address bits 4 to 2 alone),
* the request flop's else branch (it holds) and its reset (lost, or all ones),
* the ``clear_seen`` flop (stuck at 0, its reset lost) and its OR (an AND),
* the clear gating (removed, or inverted),
* the clock-gate enable (the clear left out, or the ungated request used),
* the counter's clear (lost, or holding the count).

A mutant is caught when a run fails or hangs. The runner fails when the
unmutated bench fails, when a patch does not apply or build, and when a
mutant survives that is not on the list below. At first the compare of
address bits 4 to 2 survived, because no write went to an alias of a
counter's word. The writes to the 15 unmapped words in ``axi_order`` were
added for it. Once the bank reset gated the clears, the request flops reset
to all ones survived too, because every run released the core reset half an
``aclk`` cycle before the AXI reset. The case of both resets ending at one
edge in ``core_reset`` was added for it.

``eco/counter_clear/mutants/equivalent.txt`` lists the mutants that no
functional input can tell apart from the design, one a line with the mutant's
name and the argument in one sentence. The runner still builds and runs every
listed mutant. One that survives is then handed to the proof in
``eco/counter_clear/proof`` and is reported as ``survived, proved equivalent
in functional mode`` only when the proof passes. One that a run catches, one
whose proof does not pass, and a listed name without a patch each fail the
runner.

The list holds one mutant, ``request_reset_lost``, in which the request flops
lose their asynchronous reset. The argument runs as follows.

* With ``test_mode`` low the slave's reset is a flop on ``aclk``, so it
  changes only just after an ``aclk`` edge.
* While the slave is in reset, ``write_ready`` is held low, so the mutant's
  flops load 0 at every ``aclk`` edge. At power-up this happens at the first
  ``aclk`` edge in reset, and until then the design's flops are unknown too.
* The only request that the mutant keeps and the design drops comes from a
  write at the edge E that samples ``aresetn`` low. It is high from E to
  E + 1, and both core edges that see it (E + 1/2 and E + 1) see the bank
  reset low, so it clears nothing.
* Its only trace is ``clear_seen``, which the mutant sets at E + 1/2 and
  E + 1. It is 0 again from E + 3/2, and the next request can start at E + 3
  at the earliest (reset first sampled high at E + 1, first write at E + 3).

The proof (``make eco-proof``) puts two copies of the cut side by side in one
SymbiYosys miter: both reset synchronizers, ``axi_regs`` and
``event_counters`` with the clock-gate model, one copy patched with the
mutant. One formal step is half a ``core_clk`` cycle, and ``aclk`` rises with
every other ``core_clk`` edge. ``test_mode`` and ``scan_en`` are tied low.
Each copy starts from any state of its own, and the only assumption is that
both reset ports are low at the first edge. After that the reset ports, every
AXI input and the core's events and status are free, shared by both copies,
and no AXI protocol is assumed. The AXI outputs, the bias, the level clamp and
all five counter values are compared at every step. Both engines must pass:
k-induction (yices) closes at depth 7, and ``abc pdr`` in about two minutes,
so the proof is unbounded. It was seen to fail on two mutants that the bench
catches: ``request_reset_ones`` fails at step 7 on both resets ending at one
``aclk`` edge with a commit at A + 1/2, and ``clear_seen_reset_lost`` at step
17 on a write whose W + 1/2 is the first core edge out of reset. Both are
cases of the bench.

The proof does not cover ``test_mode`` high. There ``aresetn`` drives the
slave's flops directly, and a low pulse that starts after a counter write at
W and ends before W + 1/2 separates the two, because the design drops the
request and the mutant clears the counter at W + 1/2. The miter with
``test_mode`` tied high fails at step 11 on such a pulse. No clock edge
samples it, ``test_mode`` is meant for the scan modes, and the interface
specification gives no outcome for it, so the bench does not drive it. The
proof also leaves out the gate-level netlists, and it uses the bench's model
of the clock-gate cell.

The runner must also fail on a bad bench. At commit dd31850, in a scratch copy
of the patched sources, we turned the eleven ``fail`` calls of the clear
cases, of the counter reads and of the case of both resets into plain
``$display`` calls. The runner then passed the unmutated bench, reported 15 of
the 17 mutants as survivors and exited with 1. The two it still caught (the
counter's clear lost, and the ungated request in the enable) show through the
release's own read-back of ``SAMPLE_COUNT`` after a write to it in
``axi_order``, which expects 0.

Figures
~~~~~~~

The sign-off figures below are from run r12, the whole sign-off of commit
dd31850 from a clean clone, in which the ECO's configuration passed.
``make eco-mutants`` ran at commit c0956b2, whose patches and bench are
those of dd31850, with the proof in the runner.

===================================  =====================================  ========================================
figure                               result                                 run
===================================  =====================================  ========================================
bench, twelve runs                   all pass, 56 s with the build          r12
coverage                             100% of 652 lines, 100% of 237         r12
                                     branches
sign-off mutants, all modules        26 of 30 (3 proved equivalent,         r12
                                     1 set aside)
sign-off mutants, control logic      19 of 20 (1 proved equivalent,         r12
                                     1 set aside)
own mutants of the new lines         16 of 17 caught, and                   ``make eco-mutants`` at c0956b2
                                     ``request_reset_lost`` survived and
                                     proved equivalent in functional mode
own mutants, clear checks off        2 of 17, and the runner fails          ``run.sh`` on a scratch copy at dd31850
gate level, reference netlist and    twelve runs pass on each from three    r12
final netlist                        random starts and from all ones
RTL against the reference netlist    90 of 90 outputs, 4,355 of 4,645       r12
                                     registers proved, 290 of 16,481
                                     compare points on 64 random runs of
                                     20,000 cycles, as in 1.0
===================================  =====================================  ========================================

Sign-off's draw over the patched RTL holds one mutant of the new lines, a
stuck address bit in the ``LOAD_STALL_COUNT`` decode, which ``axi_reset``
caught. Its four survivors over all modules and one in control logic are those of
release 1.0, listed under Mutants, so the all-modules bar of 26 is met with
no spare. A mutant whose equivalence proof is still open after about a
minute counts as a survivor, and one sign-off run of this configuration on a
loaded machine, before r12, reported 25 of 30. That run was not kept and
its cause was not found.

Release 2.0
-----------

The grade runs the bench of release 1.1 unchanged, on the grade's sources
(1.1's patched copy with ``grade125/result_queue.patch``). Sign-off adds the
first clock's period to every run, so the bench runs at 8.0 ns, and its
workload gives the activity for the power figure at 125 MHz. The bench was
not edited for the grade.

=====================================  ==============================  ======
check                                  result                          run
=====================================  ==============================  ======
bench, twelve runs, RTL                every run passes, the workload  r16
                                       figures equal 1.1's (100%,
                                       0 stalls, latency 12, 0 load
                                       stalls, 18,738 cycles)
coverage                               100% of lines and branches      r16
mutants                                26 of 30 and 19 of 20, the      r16
                                       survivors of 1.1
gate-level runs, synthesized and       every run passes from three     r16
final netlist                          random starts and from all
                                       ones
RTL against the grade's netlist        passes, 269 of 16,481 compare   r16
                                       points on random simulation
=====================================  ==============================  ======

The queue's patch changes which flag selects an entry's data. A SymbiYosys
proof of 1.1's queue against the patched one (two-bit entries, ``scan_en``
low, reset free at any cycle), run during the grade's design review and not
kept in the repository, showed every entry, the occupancy, the credit count
and every output equal in every cycle. The patch adds no mutant that
survives sign-off's draw, and no bench fault was found.

Release 3.0
-----------

The compact derivative runs the bench of release 1.1 unchanged, on 1.1's
patched copy of the sources synthesized again, at 8.695 ns. The bench was
not edited, and the derivative adds no patch of its own.

=====================================  ==============================  ======
check                                  result                          run
=====================================  ==============================  ======
bench, twelve runs, RTL                every run passes, the workload  r21
                                       figures equal 1.1's (100%,
                                       0 stalls, latency 12, 0 load
                                       stalls, 18,738 cycles)
coverage                               100% of lines and branches      r21
mutants                                26 of 30 and 19 of 20, the      r21
                                       survivors of 1.1
gate-level runs, synthesized and       every run passes                r21
final netlist
RTL against the derivative's netlist   passes, 265 of 16,481 compare   r21
                                       points on random simulation
=====================================  ==============================  ======

No bench fault and no new surviving mutant was found.

Release 4.0
-----------

Release 4.0 runs the bench of release 1.1 unchanged, on 3.0's copy of the
sources with ``lp/power.patch`` and ``lp/read_reuse.patch``. The first patch
adds two checks to the RTL, which run in every Verilator simulation of it:
``footprint_addr`` checks that every texel the gather will select lies in a
bank whose read is enabled, and ``level_blend`` that a zero fraction gives
the fine value. The second makes a bank serve a read of its macro's previous
address from the capture register. No test of the locked bench reads a held
word again after port B rewrites it, so two testbenches of our own cover
that case. The bank-level one (``lp/held_word``) checks every read against a
shadow of each macro. The top-level one (``lp/reread``) loads five tiles of
constant texels and checks every result against the resident tile's
constants. Tiles 1, 3 and 5 have role 0 and take the same 170 requests, which
read every level of every bank, and tiles 2 and 4 take one request that reads
bank 0 alone. Seven of the eight macros therefore hold a word of role 0 when
the next role-0 tile rewrites it, and the first request after the commit
reads that word again. Sign-off counts it as an extra bench for coverage and
mutants, but not at a release.

=====================================  ==============================  ======
check                                  result                          run
=====================================  ==============================  ======
bench, twelve runs, RTL                every run passes, the workload  r27
                                       figures equal 1.1's (100%,
                                       0 stalls, latency 12, 0 load
                                       stalls, 18,738 cycles)
coverage                               100% of lines (698) and         r27
                                       branches (269)
mutants                                26 of 30 and 19 of 20, 3.0's    r29
                                       survivors; ``held_valid``
                                       inverted is caught by the
                                       top-level held-word bench
gate-level runs, synthesized and       every run passes                r27
final netlist
RTL against 4.0's netlist              passes, 348 of 16,745 compare   r27
                                       points on random simulation
four-state reset check, Icarus         passes, 870 domain-cycles       r27
proofs, Yosys (``make lp-proof``)      the read rule and the blend at  r23,
                                       a zero fraction, for every      r27
                                       input and register state; the
                                       held word equals the macro's
                                       word, by induction
held word, bank level                  47,751 reads checked, 28,536    r27
(``make lp-held-word``)                repeats of the last address,
                                       491 reads after a rewrite of
                                       the held word, 40 scan entries
                                       each followed by a reset
held word, top level                   512 results checked, 7 of 8     r29
(``make lp-reread``)                   macros first read at their
                                       rewritten held word in tiles 3
                                       and 5; passes on 3.0's sources
3.0 against 4.0 (``make lp-compare``)  every test: output ports equal  r23
                                       at every core edge, port B
                                       equal, 4.0's port-A reads a
                                       subset of 3.0's (61,619 of
                                       147,568 on the workload)
broken copies (``make lp-faults``)     eight breaks, each fails the    r27
                                       comparison or a proof
=====================================  ==============================  ======

No bench fault was found. Six of the eight broken copies also fail the
bench. The seventh reads the coarse macro at a zero fraction, which changes
no result, and only the subset check of the comparison catches it. The
eighth keeps a held word across a port-B write, and only the proof catches
it among these checks. The held-word testbench fails on it with 1,152 wrong
reads, on an inverted held-valid flag with 444, and on a dropped address
compare with 41,047 (run r27).

Sign-off's control draw on 4.0's sources holds one mutant of the held word,
``held_valid`` inverted in one bank's macro. The locked bench misses it for
the same reason as the eighth break, and the top-level held-word bench
catches it, so the draw catches 19 of 20 (18 of 20 with the locked bench
alone, which is what a release run counts, against a bar of 14). The
top-level bench fails with 2 wrong results on the flag inverted in every
bank, and with 1 or 2 on each of three forms of the drawn mutant alone.

Over all modules 4.0 catches exactly the bar, 26 of 30. Its four survivors
are 3.0's, and the fifth of 3.0's kind, a port-B read enable stuck at 1
that only adds unused reads, is set aside only when sign-off's analysis of
it ends within its CPU-time limit. On this machine that analysis took
10.00 s of ABC time in one trial run and was stopped in two others beside a
flow, which then gave 25 of 30. In r29's sign-off it ended at 9.31 s.
