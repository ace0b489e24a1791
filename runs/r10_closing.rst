r10: closing run
================

Run r10 rebuilt commit 821bbd3 from a clean clone with ``make signoff
SIGNOFF_ARGS=--record`` (01:33 to 02:33, eight threads). Its scan-stitched
database is byte-identical to r07's, and its tree, routed, ECO and final
databases to those of r09's build folders, so the ECO variant judged in r09
gave the same figures here::

    PASS  drc          3 of 3 items passed, 1125 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=3.5588e+06 cell_area_um2=6.3473e+05 wire_length_um=2.2592e+06
    power_mw=77.987 period_ns=8.695 setup_slack_ns=0.43344 hold_slack_ns=0.10983
    SIGNOFF PASS tupelo_mip: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SCAN PASS
    check_clocks PASS
    check_targets PASS

``make signoff`` exited 0. The ``die_area_um2`` goal (3,558,829 um2) was
judged and passed. The lock check had no locked limits beside the clean clone;
it passed on the main checkout. ``runs/signoff.csv`` and ``routed.png`` come
from this run.

Clock trees
-----------

``make check-clocks`` on the extracted final database, against r07:

=======================================  ================  ================
figure                                   r07               r10
=======================================  ================  ================
core_clk insertion mean, slow / fast     2.522 / 1.157 ns  2.368 / 1.075 ns
core_clk spread, slow / fast             0.567 / 0.305 ns  0.298 / 0.204 ns
aclk insertion mean, slow / fast         2.485 / 1.072 ns  2.375 / 1.023 ns
aclk spread, slow / fast                 0.014 / 0.007 ns  0.015 / 0.007 ns
aclk offset, slow / fast                 -0.037 / -0.085   0.007 / -0.052
macro lead, slow                         0.41 to 0.44 ns   0.57 to 0.60 ns
clock tree buffers and inverters         1,624             1,576
clock power (``clock_power_mw``)         21.1 mW           10.8 mW
clock-pin slew, typical                  106 ps            66 ps
port-register skew                       0.279 ns          0.200 ns
setup, worst mode, slow (sign-off)       +0.495 ns         +0.433 ns
hold, worst mode and corner (sign-off)   +0.065 ns         +0.110 ns
=======================================  ================  ================

The slow-corner spread meets the 0.3 ns target by 2 ps. The latest registers
sit in groups at the far ends of the trunk (bank 3 channel), the earliest in a
41-register group in the bottom band whose driver is already the smallest
size. What would be tried next: a trunk built with the routed lengths of its
far branches known, for instance by taking the trunk buffers' places from a
first global route, so that the far groups need no correction after routing.

Hold
----

In r07 the worst hold endpoints at sign-off were macro ``B_DIN`` pins in
``func`` at the slow corner (+0.065 ns, ``u_bank2.g_port_b[1].wdata_q[27]`` to
``u_bank2.u_sram1.u_macro/B_DIN[27]``, 22 endpoints under 0.1 ns), and scan
``SCD`` pins at the fast corner (+0.098 ns). The ECO had reached its 0.1 ns
aim on its own parasitics (+0.118 ns slow). It read one nominal SPEF into both
corners, while sign-off times the slow corner with 12% more capacitance and
the fast one with 12% less. The long macro clock branch gains more delay from
the extra capacitance than the data paths do (0.124 against 0.068 ns on that
path). The ECO now reads each corner's SPEF with its capacitance unit scaled
alike (commit b12c3ea) and aims at 0.11 ns.

=========================================  =====================  =====================
hold at sign-off, slow / typical / fast    r07                    r10
=========================================  =====================  =====================
func                                       0.065 / 0.126 / 0.098  0.146 / 0.119 / 0.110
shift                                      0.290 / 0.171 / 0.098  0.334 / 0.200 / 0.110
hold cells (``sg13g2_dlygate4sd3_1``)      1,303 (21,278 um2)     837 (13,668 um2)
=========================================  =====================  =====================

Of the 837 hold cells of r10, 356 (5,813 um2) feed macro inputs (``B_DIN``
228, ``A_ADDR`` 71, ``B_ADDR`` 57), against the review's estimate of about 400
(finding R5). 246 are on scan paths, 184 at input ports and 51 on other
register paths. That is 466 fewer than in r07. The shorter unshared clock
paths are the likely cause, which was not isolated. The
worst hold endpoints of r10 are ``load_data[57]`` to
``u_load_port.out_data[55]`` and scan ``SCD`` paths at the fast corner, all at
+0.110 ns.

Worst paths
-----------

``make report-paths PATHS_SPEF_DIR=build/signoff/tupelo_mip/parasitics`` on
the final database, with sign-off's corner SPEFs. The slacks agree with
sign-off's. Times in ns, skew is capture minus launch clock latency.

Setup, ``func``, slow corner::

    slack levels  launch capture   skew start delay    cells  wires  dominant
    0.433      9   2.550   1.726 -0.824 input    3.500  3.264  0.070  input  res_ready -> u_queue.g_entry[10] gate/GATE
    0.456      9   2.550   1.752 -0.797 input    3.500  3.264  0.074  input  res_ready -> clock_gate_clone_23/GATE
    0.509      9   2.550   1.726 -0.824 input    3.500  3.222  0.076  input  res_ready -> u_queue.g_entry[9] gate/GATE
    0.535      9   2.550   1.752 -0.797 input    3.500  3.222  0.077  input  res_ready -> clock_gate_clone_17/GATE
    0.581      8   2.550   2.282 -0.267 input    3.500  3.670  0.084  logic  load_valid -> u_loader.quad_next[2]/D

Hold, ``func``, fast corner::

    0.110      1   0.996   1.090  0.094 input    0.000  0.114  0.027  logic  load_data[57] -> u_load_port.out_data[55]/D
    0.110      0   0.959   1.104  0.145 register 0.133  0.000  0.000  skew   u_bank0 wdata_q[17] -> rdata_q[19]/SCD
    0.111      0   0.982   1.126  0.143 register 0.136  0.000  0.000  skew   u_bank3 wdata_q[26] -> rd_data[46]/SCD
    0.111      0   0.981   1.099  0.118 register 0.149  0.000  0.001  logic  u_filter coarse_row[53] -> u_gather capture_sideband[43]/SCD
    0.112      0   0.976   1.117  0.142 register 0.140  0.000  0.000  skew   u_bank0 wdata_q[24] -> rdata_q[23]/SCD

``shift``: setup +17.279 ns at slow (``scan_lockup_1`` to
``u_counters.tile_count[23]/SCD``, the lockup latch launching on the falling
``aclk`` edge), hold +0.334 ns at slow and +0.110 ns at fast.

The four worst setup paths run from ``res_ready`` through the credit logic to
the enables of the result queue's clock gates. A gate's clock input arrives
0.8 ns before its registers' clocks, which the enable path pays. What would
be tried next: the enable registered one cycle earlier is an RTL change and
was not made. Within the flow, the queue's gates could be kept at the trunk
tap nearest the queue rather than beside their registers. The ``load_valid``
path is nine cells of port logic, and the hold paths are the repair's 0.11 ns
aim less routing.

Congestion
----------

Global route (``6_4_grt.odb``) had no overflow. The most crowded window is on
Metal2 in the spine, at (928.8, 1094.4) to (964.8, 1130.4) um, with 97% of
the tracks left after the layer adjustment. Metal3 and Metal5 peak at the
mouth of the bank 3 channel (95% and 92%).

Not run
-------

``make views`` ran on the r10 build afterwards and wrote the LEF, the pin
order, Liberty at both corners, netlist, SPEF, SDC and GDS; the views were
not read back. ``.ci/run`` passed in a fresh clone of commit b2cfb0a with an
empty HOME (about 320 s). The bench, coverage, mutants and gate-level
simulation ran inside sign-off.
