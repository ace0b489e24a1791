r15: first build of the grade
=============================

Run r15 built release 2.0 from synthesis with the result queue's patch
(``make grade-final`` and ``make grade`` on the working tree of commit
1bef1d1, 16:52 to 18:18, eight threads) and signed it off with
``signoff run signoff/tupelo_mip_125.toml -j 11`` (18:19 to 19:00).

Synthesis at 8.0 ns gave 30,747 logic cells, 79 fewer than the trial (r13),
because the queue's data selects no longer carry ``res_ready``. The
floorplan stood at 48.5% utilization. The stage figures, on the flow's own
constraints (``grade125/constraints/flow.sdc``, which also times the test
inputs at 8.0 ns):

======================  ===========  ======================  ===================================
stage                   setup (ns)   hold (ns), slow / fast  other
======================  ===========  ======================  ===================================
placement, repaired     +0.04        --                      ideal clocks
clock tree              --           --                      spread 0.149 ns, macro lead 0.478 ns
after the tree          +0.015       +0.027 / +0.037         53% utilization
global route            -0.173       +0.138 / -0.041         one endpoint, flow constraints only
detailed route          --           --                      0 markers, 2 antenna rounds
post-route ECO          +0.058       +0.146 / +0.110         extracted
final, with fill        +0.145       +0.132 / +0.112         1,844,755 um2 with macros
======================  ===========  ======================  ===================================

The one endpoint below zero at global route was ``B_MEN`` of a macro, reached
from ``test_mode``, which the flow's constraints time at 8.0 ns and sign-off's
modes do not. In ``func`` the worst path at global route was in the filter
(+0.025 ns), and the queue's gate enables stood at +0.096 ns::

    filter          0.025  28  u_filter.row_wy_f[1]$_DFF_PN0_/Q -> u_filter.fine_value[18]$_DFF_PN0_/D
    blend           0.071  32  u_filter.frac[3]$_DFF_PN0_/Q -> u_queue.g_entry[7].behind[29]$_DFF_PN0_/D
    gate_enable     0.096   9  res_ready -> clock_gate_clone_23/GATE
    macro_output    0.291   2  u_bank0.u_sram1.u_macro/A_DOUT[4] -> u_bank0.rd_data[36]$_DFF_PN0_/D

``make grade-check-clocks`` passed on the final database at sign-off's
capacitance: ``core_clk`` spread 0.287 ns slow and 0.131 ns fast, ``aclk``
offset +0.009 and -0.016 ns, macro lead 0.492 to 0.574 ns slow (at least
0.45 ns). ``grade-check-targets`` and ``grade-scan-sim`` passed.

Sign-off passed every check but one, setup and hold among them::

    PASS  slack        42 of 42 items passed, 123 s
    FAIL  electrical   17 of 19 items passed, 121 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank0.u_sram1.u_macro/A_DOUT[22] 64.18 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_bank0.u_sram1.u_macro/A_DOUT[22] 64.18 fF (at most 64)

Diagnosis
---------

The net from ``A_DOUT[22]`` of ``u_bank0.u_sram1`` to its capture register
grew in each ECO round, and the second round's reroute added most of it:

==============================  ==============
extraction                      wire (fF)
==============================  ==============
after detailed route            37.7
after ECO round 1               42.4
after ECO round 2 (final)       54.0
==============================  ==============

At sign-off's 12% more capacitance that is 60.5 fF of wire and 3.7 fF of
pins (the capture register and an antenna diode), 64.18 fF against the
macro's limit of 64 fF. The ECO repairs every net above 95% of its limit
before it routes a round, so nothing looks at what the last round's routing
adds.

Fix
---

``flow/eco.tcl`` takes ``ECO_ROUNDS``. Rounds after the second repair
capacitance and hold alone, without the clock-leaf steps, and the grade sets
three (``GRADE_SETTINGS_eco`` in the Makefile). Two, the default, leaves the
released stage as it was. The next build is r16.
