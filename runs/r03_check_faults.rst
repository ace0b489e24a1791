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

The scan shift simulation and the clock check did not exist at this run.
Both were run on bad inputs later, on the final database of r07 (below).

Added at r07 (commit 5c1858e, run on its final database)
--------------------------------------------------------

==================================  ==============================================  =================================================================
check                               bad input                                       what it printed (exit 1 in every case)
==================================  ==============================================  =================================================================
unrouted nets (``check_routed``)    wires of ``u_loader.resident_role`` destroyed   ``unrouted net u_loader.resident_role``,
                                                                                    ``FAIL the design has 1 unrouted nets``
pin edge (``flow/views.tcl``)       ``res_valid`` moved to the top edge             ``FAIL pin res_valid is on neither the bottom nor the left edge``
scan shift (``tests/scan/run.sh``)  two neighbouring flops of chain 3 swapped in    ``chain 3 position 100 u_footprint.fp_coarse_bank[4]$_DFF_PN0_
                                    the chain file                                  is 0 after 677 edges, expected 1``,
                                                                                    ``scan_flop_mismatches 2095``, ``SCAN FAIL``
scan shift                          ``SCD`` of chain 5 position 200 moved to the    ``chain 5 position 200 u_pyramid.g_level[4].g_line[0].entry[4]$_DFF_PN0_
                                    scan net of chain 6 position 10                 is 1 after 590 edges, expected 0``, ``scan_chain_5_length 384``,
                                                                                    ``SCAN FAIL``
scan shift                          ``scan_en`` input of the ``B_MEN`` gate of      ``macro enable u_bank1.u_sram0.u_macro/B_MEN is x in shift``,
                                    ``u_bank1.u_sram0`` tied low                    ``scan_macro_enables_in_shift 1431``,
                                                                                    ``the macro model reported 317 errors``, ``SCAN FAIL``
clocks (``flow/check_clocks.tcl``)  ``B_CLK`` of ``u_bank2.u_sram0.u_macro`` taken  ``MISS 15 macro clock pins reached, expected 16``
                                    off the macro clock branch
clocks                              three ``sg13g2_buf_2`` between the ``aclk``     ``MISS aclk registers are clocked 0.243 ns from core_clk registers
                                    port and its tree                               at the slow corner, beyond 0.2 ns``
==================================  ==============================================  =================================================================

The broken databases were written by short OpenROAD scripts on copies of the
final database, and the chain file was edited in a copy. Unchanged, the same
inputs gave ``SCAN PASS`` and ``check_clocks FAIL 2``, whose two misses are
the known ``core_clk`` skew (0.567 ns slow, 0.305 ns fast). Each clock fault
therefore shows as one new ``MISS`` line beside those of the unchanged
database.

The swapped pair leaves the chain length and the ``scan_out`` stream as they
were (``scan_shift_mismatches 0``), so only the comparison at each flop
catches it.

Without the SPEF the clock check estimates clock wires with the platform's
resistance, not the 0.5 ohm/um that the flow stages set (see "r07: clock
trees balanced on a calibrated wire model"). On the unchanged database it
then reports an ``aclk`` offset of -0.294 ns slow and -0.364 ns fast, both
misses, and the three buffers only moved these to -0.012 and -0.243 ns. The
``aclk`` fault was therefore timed with the final SPEF of r07, in which only the
changed nets lack parasitics (``STA-1651``, ``aclk_delay_1 not connected to
net aclk``). Its slow offset went from -0.037 to 0.243 ns. The macro clock
fault gave the same miss with and without the SPEF.

The clock check has since set the flow's clock wire resistance itself when it
runs without a SPEF, so its estimate agrees with the flow stages'.
