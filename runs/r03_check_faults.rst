r03: the project's own checks on bad inputs
===========================================

Each check that the project writes was run once on a deliberately broken
copy, to see it fail. The copies lived in the scratch build folder and were
not kept. The flow checks ran on the placed database of run r02.

==================================  ==============================================  =================================================================
check                               bad input                                       what it printed (exit 1 in every case)
==================================  ==============================================  =================================================================
constraint matching nothing         ``constraints/ports.sdc`` with ``res_redy``     ``[ERROR STA-0366] port 'res_redy' not found``
unconstrained endpoint              stream output delays removed                    ``49 output ports missing set_output_delay``
illegal macro (grid)                one macro moved by 1 dbu in ``4_pdn.odb``       ``off the manufacturing grid``
illegal macro (overlap)             one macro moved 200 um onto its partner         ``macros u_bank0.u_sram1.u_macro and u_bank0.u_sram0.u_macro
                                                                                    overlap``
unconnected supply pin              grid script without the ``VDDARRAY!`` rule      ``8 supply pins unconnected``
grid not reaching the macros        grid script without the macro grid              ``PSM-0069`` from ``check_power_grid``
floorplan and scan targets          one macro turned to R180, two request pins      six misses: orientation, flush edge, channel, gap, keep-out,
(``flow/check_floorplan.tcl``)      swapped                                         pin order
four-state reset check              ``tests/faults/reset_unconnected.patch``        ``checked 862 domain-cycles, 432 with an unknown control output``,
(``tests/xcheck/run.sh``)           (reset register cut off)                        ``XCHECK FAIL``
==================================  ==============================================  =================================================================

The first six are checks inside the flow stages (``flow/common.tcl``), which
CI runs through placement. The four-state fault is also listed under
``[[fault]]`` in the sign-off configuration, so the full sign-off run plants
it again. A 100 um move of a macro did not overlap its partner, because the
channel is 120 um, and so was not a test of the overlap check.

Not run on a bad input yet: the scan shift simulation and the clock checks,
which do not exist at this run.

Added at r07 (commit 5c1858e, run on its final database)
--------------------------------------------------------

==================================  ==============================================  =================================================================
check                               bad input                                       what it printed (exit 1 in every case)
==================================  ==============================================  =================================================================
unrouted nets (``check_routed``)    wires of ``u_loader.resident_role`` destroyed   ``unrouted net u_loader.resident_role``,
                                                                                    ``FAIL the design has 1 unrouted nets``
pin edge (``flow/views.tcl``)       ``res_valid`` moved to the top edge             ``FAIL pin res_valid is on neither the bottom nor the left edge``
==================================  ==============================================  =================================================================
