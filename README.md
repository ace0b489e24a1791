# Tupelo-MIP

Tupelo-MIP is the trilinear mip-map prefilter of one HD channel of a broadcast
DVE processor. It takes 32x32-texel tiles of 10-bit 4:4:4 YCbCr on a 128-bit
stream, builds each tile's six-level pyramid into eight two-port 512x32 SRAMs
(four banks selected by texel parity, two macros a bank that swap even and odd
levels from tile to tile), and answers one trilinear sample per cycle at
115 MHz while the next tile loads. It is a flat block on IHP SG13G2 with an
AXI4-Lite register bank on a synchronous 57.5 MHz clock.

![Routed layout: eight macros in two columns, filter spine in the middle](runs/routed.png)

The design is **not signed off**. It is routed at full size and has a GDS.
The whole sign-off run (r04) passes 26 checks, DRC and LVS among them, and
misses hold, clock-pin slew, capacitance and the record; each miss stands in
`signoff/pending` with its figure.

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
| setup at the slow corner with OCV, both domains | +0.301 ns, extracted, func | r04, 6f2baab |
| hold at the slow and fast corners | -0.413 / -0.061 ns (func), missed | r04, open |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | routed so; 0 router markers; grid check passes | r04 |
| static IR drop at most 3% per rail | 0.165% (1.98 mV) at 89.0 mW | r04 |
| DRC and LVS clean | 0 markers, LVS passes | r04 |
| scan: eight chains, shift through every chain | 8 chains, 4,583 flops, SCAN PASS | r04 database, `make scan-sim` |
| clock-pin slew, capacitance | 232 ps (150), 12 pins over capacitance | r04, open |

Coverage by the bench is 100% of lines and branches, and the mutant bars are
met (26 of 30, 19 of 20 in control logic). The project's own clock check
(`flow/check_clocks.tcl`) misses its skew target of 0.3 ns (0.787 ns at the
slow corner) and its core_clk to aclk offset target at the fast corner
(-0.244 ns against 0.2); both are the project's targets and are listed as
pending. `runs/signoff.csv` has no row yet, since no whole run was made with
`--record`. A rebuild from a clean clone to detailed routing gave a routed
database identical to r04's (run r05). The post-route ECO stage
(`flow/eco.tcl`, run on its own, not yet in the Makefile's flow) took the
flow's hold figure from -0.390 to -0.210 ns at the slow corner on one
endpoint and fixed the fast corner (+0.025 ns), with 0 router markers, but it
ends on a net left unrouted, so sign-off was not run on its database. The review findings and where each
is covered are in `doc/design_review.rst`.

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
| `stitch`, `cts`, `post-cts`, `grt`, `route`, `final`, `gds` | scan chains, clock trees, routing, final database and GDS |
| `signoff` | the whole sign-off run, then `scan-sim`, `check-clocks`, `check-targets` |
| `check-floorplan`, `early` | floorplan and scan targets, early sign-off |
| `bench`, `xcheck`, `vectors` | bench runs, four-state check, vector generation |
| `ci` | the test command |

Each stage reruns only when the content of one of its inputs changes.
`build/` is a scratch area and is never committed.
