r02: first placed design at full size
=====================================

The first pass of our own stages after synthesis: floorplan, scan flop
replacement, power grid, global placement, then repair at both corners and
detailed placement (``make repair``, 8 threads). Timing is at the slow
corner with ideal clocks, scan flops, clock gates, 5% derates and the
specification's uncertainty.

Outline
-------

The core is sized for 48% utilization from the synthesized cell area without
ABC's buffers and the eight macros::

    A_core = (471,615 + 1,205,201) um2 / 0.48 = 3.49 mm2
    core   = 2089.44 x 1670.76 um (aspect 1.251), die 2109.60 x 1693.44 um

The macro column is 4 x 219.77 + 2 x 120 + 30 = 1,149 um high, which leaves a
522 um bottom band and a 718 um spine. ``flow/check_floorplan.tcl`` on the
placed database::

    floorplan_utilization_pct 48.5
    macros 8
    macro_placement_errors 0
    bottom_pins 287
    left_pins 120
    bottom_order_errors 0
    scan_flops 4676
    scan_chains not_stitched
    check_floorplan PASS

Timing
------

==================  ===========  ===========
constraints         setup WNS    setup TNS
==================  ===========  ===========
func (sign-off's)   +0.392 ns    0
flow SDC            +0.213 ns    0
==================  ===========  ===========

The specification's trial target was a slow-corner WNS no worse than
-0.43 ns (5% of the period), so it is met with 0.8 ns to spare, and no RTL
change was needed for timing. The worst func path is the macro read into its
capture register (three cells, the macro's 6.6 ns clock-to-output dominates),
before the early macro clock branch that the clock tree adds. The worst
logic path is the horizontal lerp (34 levels, +0.45 ns)::

    0.392 3  u_bank0.u_sram1.u_macro/A_DOUT[0] u_bank0.rd_data[32]$_DFF_PN0_/D
    0.452 34 u_gather.wx_f[0]$_DFF_PN0_/Q u_filter.fine_row[48]$_DFF_PN0_/D

The flow SDC's worst path is the reset bypass through ``test_mode``, which the
flow times at the functional period so that it is repaired for shift.

Hold is not repaired at this stage: -0.708 ns (slow) and -0.289 ns (fast) on
378 to 384 endpoints, all at macro data and address inputs, which is what the
design review (R5) expected. Repair waits for the clock tree.

Routability
-----------

The global-route estimate gives no overflow. Metal2 is 34% used, Metal3 28%,
Metal4 10% and Metal5 8%. The channels are 13 to 36% full of cells before any
hold buffers. The layout picture (``placed.png``) shows the logic in the spine
and the bottom centre, with the AXI registers at the left-edge pins. The
bottom-left band under the load pins is nearly empty, so the load inputs
travel up to about 700 um, with 3.47 ns of slack left.

Not checked in this run
-----------------------

Scan chains (not stitched), clock trees, routing, DRC, IR drop and sign-off
timing with extracted parasitics.
