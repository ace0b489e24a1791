# Tupelo-MIP

Tupelo-MIP is the trilinear mip-map prefilter of one HD channel of a broadcast
DVE processor. It takes 32x32-texel tiles of 10-bit 4:4:4 YCbCr on a 128-bit
stream, builds each tile's six-level pyramid into eight two-port 512x32 SRAMs
(four banks selected by texel parity, two macros a bank that swap even and odd
levels from tile to tile), and answers one trilinear sample per cycle at
115 MHz while the next tile loads. It is a flat block on IHP SG13G2 with an
AXI4-Lite register bank on a synchronous 57.5 MHz clock.

![Routed layout: eight macros in two columns, filter spine in the middle](runs/routed.png)

The design signs off. `make signoff` from a clean clone rebuilt it to GDS and
ended in **SIGNOFF PASS** (run r07, commit 85f43c0): 30 checks passed, the
record among them, and the lock, frozen, rebuilt and levels checks had
nothing to judge there. The lock check passes on this checkout. The project's
own clock check misses its skew target of 0.3 ns for core_clk (0.567 ns at
the slow corner, 0.305 ns at the fast one), which stands in
`signoff/pending`, so the make target still exits non-zero.

The RTL is frozen as of commit 6f2baab. Later RTL changes need a reason from a
report, a review or a failing test, recorded in `runs/`. The outline that 48%
utilization gives from the measured synthesis area is a die of
2106.24 x 1689.66 um (core 2086.08 x 1666.98 um, 1.25:1, long edge at the
bottom), `die_area_um2` 3,558,829 (run r04).

## Targets and results

| target (the specification's) | measured | run, commit |
|---|---|---|
| one sample per cycle while a tile is resident | 100% (`bench_sample_rate_pct`) | bench workload, 588c6bc |
| no request stall on the sustained workload | 0 cycles | bench workload, 588c6bc |
| latency at most 13 cycles with the result port ready | 12 | bench workload, 588c6bc |
| no load stall at one tile every 288 cycles | 0 cycles | bench workload, 588c6bc |
| about 31,000 cells, `WEIGHT_BITS` 7 to 9 | 30,465 logic cells at 8 bits | r01, 0d4d038 |
| 48% starting utilization, 1.25:1, long edge at the bottom | 48.5% at floorplan, core 2089.44 x 1670.76 um | r02, 0d4d038 |
| placed setup within 5% of 8.695 ns (trial) | WNS +0.392 ns, slow corner, ideal clocks | r02, 0d4d038 |
| setup at the slow corner with OCV, both domains | +0.495 ns, extracted, worst mode | r07, e086dc5 |
| hold at the slow and fast corners | +0.065 ns, worst mode and corner | r07, e086dc5 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | routed so; 0 router markers; grid check passes | r07 |
| static IR drop at most 3% per rail | 0.163% (VDD), 0.137% (VSS) at 88.6 mW | r07 |
| DRC and LVS clean | 0 markers, LVS passes | r07 |
| clock-pin slew, capacitance, fanout | 106 ps (150), no pin over | r07 |
| scan: eight chains, shift through every chain | 8 chains, 4,583 flops, SCAN PASS | r07 database, `make scan-sim` |

Coverage by the bench is 100% of lines and branches, and the mutant bars are
met. The project's clock check (`make check-clocks`, on the extracted final
database of r07) meets the core_clk to aclk offset target of 0.2 ns (-0.037
and -0.085 ns) and the plan's macro lead of 0.3 to 0.7 ns (0.41 to 0.44 ns),
and misses its skew target as above. The post-route ECO stage
(`flow/eco.tcl`) repairs hold and capacitance against extracted parasitics
and buffers far clock leaves. The review findings and where each is covered
are in `doc/design_review.rst`.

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

It checks the generated vectors against the model, runs
`signoff run --only lock,design,bench,coverage,mutants`, the four-state reset
check in Icarus, the flow through detailed placement with its floorplan and
scan checks, and `signoff run --early` on the placed database. `.ci/run`
installs what it needs and calls it.

## Make targets

| target | what it does |
|---|---|
| `synth` | ORFS synthesis (`flow/config.mk`) |
| `floorplan`, `scan`, `pdn`, `place`, `repair` | our own stages, each reading the previous database |
| `stitch`, `cts`, `post-cts`, `grt`, `route` | scan chains, clock trees, routing |
| `eco`, `final`, `gds` | post-route ECO, final database with fill, GDS |
| `views` | hand-off views in `build/views` (LEF, Liberty, netlist, SPEF, SDC, pin order, GDS) |
| `signoff` | the whole sign-off run, then `scan-sim`, `check-clocks`, `check-targets`; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `check-floorplan`, `early` | floorplan and scan targets, early sign-off |
| `bench`, `xcheck`, `vectors` | bench runs, four-state check, vector generation |
| `ci` | the test command |

Each stage reruns only when the content of one of its inputs changes.
`build/` is a scratch area and is never committed.
