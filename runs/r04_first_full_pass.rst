r04: first full pass to GDS and the whole sign-off run
======================================================

``make signoff`` took the design from the placed database (r02, rebuilt at
commit 56d3eff with the bank-3-only holding register) through scan stitching,
the clock trees, routing and GDS, and ran ``signoff run`` on both modes. The
flow stages are the ones committed as 6f2baab. The stages before the clock
tree were not rebuilt from a clean checkout for this run; make reran each
stage whose inputs' content had changed.

Back end
--------

* Scan: eight chains of 572 to 574 flip-flops (4,583 in all). Chain 1 holds
  the 51 ``aclk`` flip-flops, then one lockup latch (``sg13g2_dllrq_1``),
  then ``core_clk`` flip-flops. The block has no synchronizer, so no chain can
  end on one.
* Clock trees (slow / fast corner): ``core_clk`` insertion 3.06 / 1.57 ns,
  ``aclk`` 3.03 / 1.31 ns, macro branch 0.47 / 0.31 ns ahead of the register
  tree. The ``core_clk`` registers spread over 0.79 / 0.41 ns, mostly behind
  the 98 clock gates.
* Post-tree repair inserted 710 delay cells, most of them at the macro inputs
  as the design review (R5) expected.
* Global route: 0 overflow. Detailed route: 0 markers, 0 antenna violations
  after two repair rounds. Wire length 2.33 m, 263,000 vias.

Sign-off
--------

The first whole run stopped most logic checks, because a net and a cell of the
clock tree shared a name and Yosys could not read the final netlist::

    ERROR rtl          0 of 1 items passed, 6 s
            error run: yosys exited with 1: ... ERROR: Cannot add cell `\aclk_delay_1'
            because a signal with the same name was already created

The tree stage now names its nets apart from its buffers. The second run
(report lines below, 07:51) read the netlist and proved it equal to the
synthesized one and to the RTL::

    PASS  equiv        6 of 6 items passed, 72 s
    PASS  gatesim      24 of 24 items passed, 171 s
    PASS  rtl          7 of 7 items passed, 391 s
    PASS  lvs          10 of 10 items passed, 409 s
    PASS  drc          3 of 3 items passed, 1121 s
    FAIL  slack        36 of 42 items passed, 82 s
            fail hold/func/slow_1p08V_125C: -0.41319 ns (at least 0),
            u_bank3.g_port_b[1].wdata_q[27]$_DFF_PN0_/Q to u_bank3.u_sram1.u_macro/B_DIN[27];
            97 of 9686 endpoints miss, by 7.113 ns in all
    FAIL  clocks       14 of 16 items passed, 169 s
            fail slew/func/typ_1p20V_25C: 231.89 ps (at most 150),
            u_core_reset.sampled_n$_DFF_P_/CLK; 33 of 4584 pins over
    SIGNOFF FAIL tupelo_mip (not signed off): 26 passed; failed: structure, slack,
    clocks, electrical, record

=====================================  ======================  ======================
figure                                 first run (06:50)       second run (07:51)
=====================================  ======================  ======================
checks passed                          19                      26
setup slack, slow corner (func)        +0.396 ns               +0.301 ns
hold slack, slow / fast (func)         -0.060 / -0.075 ns      -0.413 / -0.061 ns
hold slack, slow (shift)               -0.060 ns               -0.120 ns
clock-pin slew at typical              246 ps                  232 ps
pins over capacitance (slow)           31                      12
fanout over 8                          2 clock buffers         0
static IR drop                         not run (netlist)       0.165% (1.98 mV)
power (workload)                       not run                 89.0 mW
DRC markers, LVS                       0, pass                 0, pass
cells placed, cell area                40,311, 676,045 um2     40,815, 684,236 um2
utilization (cells, macros over core)  54.1%                   54.3%
=====================================  ======================  ======================

The structure check then failed only on unread AXI and texel bits and on the
constant OKAY responses, which the specification gives. They are listed under
``[[allow]]`` with their reason, and ``signoff run --only structure`` passes
on the same database (09:15).

Diagnosis of what remains
-------------------------

* Hold at the slow corner got worse between the runs (-0.06 to -0.41 ns on 97
  endpoints). The worst endpoints are port-B data inputs of bank 3's macros,
  whose hold is 0.85 to 0.98 ns while the macro branch runs 0.47 ns early.
  Hold was repaired at global route with 0.12 ns of margin, and extraction
  then lengthened the macro branch less than the data wires shortened. The
  fix is a post-route hold ECO at the macro inputs with the extracted
  parasitics, as a scripted stage on the routed database.
* The clock-pin slew misses are leaves behind long branches (the reset
  register and the load port's data gate). A tree with shorter leaf wires, or
  larger drivers on those leaves, should fix them.
* Capacitance: a few long data nets and eight macro outputs (``A_DOUT``, up to
  81 fF against the macro's 64 fF limit) drive more wire than their limits
  allow. The capture registers must sit closer to the macro pins.
* ``runs/signoff.csv`` has no row yet, because no whole run was made with
  ``--record``.

Not run in this pass: the project's scan shift simulation and clock checks
through ``make signoff`` (their make targets were added after it; they were
run on their own afterwards, see the README), and a rebuild from a clean
checkout.
