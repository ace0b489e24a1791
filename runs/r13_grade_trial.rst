r13: trial of release 1.1 at 8.0 ns
===================================

Run r13 synthesized release 1.1's sources (``make eco-sources``) at 8.0 ns
and took them through the released floorplan, scan, grid, placement, repair,
clock tree and post-tree repair with the released stage scripts and the
grade's constraints (``grade125/constraints/flow.sdc``), before the grade had
patches of its own. It ran on the working tree of commit 5be7ba3 with the
grade's Makefile section added, eight threads, 16:30 to 16:51. Its purpose
was the plan's table of path classes at 8.0 ns.

Synthesis gave 30,826 logic cells (1.0: 30,238), and the floorplan reported
49% utilization in the released outline. ``grade125/path_classes.tcl``
reported the three worst paths of each class in ``func`` at the slow corner
on placement parasitics, first on the repaired placement with ideal clocks::

    stream_in       0.389  11  res_ready -> u_queue.g_entry[10].entry[29]$_DFF_PN0_/D
    gate_enable     0.969  10  res_ready -> u_queue.g_entry[2].u_entry_gate.u_cell/GATE
    gather          4.173   5  u_bank2.rd_data[38]$_DFF_PN0_/Q -> u_gather.coarse[96]$_DFF_PN0_/D
    filter          1.153  34  u_gather.wx_c[0]$_DFF_PN0_/Q -> u_filter.coarse_row[38]$_DFF_PN0_/D
    blend           1.009  30  u_filter.frac[0]$_DFF_PN0_/Q -> u_queue.g_entry[6].behind[9]$_DFF_PN0_/D
    macro_setup     4.219   4  u_bank3.read_valid$_DFF_PN0_/Q -> u_bank3.u_sram1.u_macro/A_MEN
    macro_output    0.046   1  u_bank0.u_sram1.u_macro/A_DOUT[2] -> u_bank0.rd_data[34]$_DFF_PN0_/D
    aclk_launch     3.015  13  axi_araddr[6] -> u_regs.axi_rdata[6]$_DFFE_PN0P_/D

and then after the tree and its repair, with propagated clocks::

    stream_in       0.120  11  res_ready -> u_queue.g_entry[10].u_entry_gate.u_cell/GATE
    stream_out      2.267   1  u_req_port.in_ready$_DFF_PN0_/Q -> req_ready
    gate_enable     0.120  11  res_ready -> u_queue.g_entry[10].u_entry_gate.u_cell/GATE
    gather          3.976   5  u_bank2.rd_data[38]$_DFF_PN0_/Q -> u_gather.coarse[96]$_DFF_PN0_/D
    filter          0.724  35  u_gather.wx_c[0]$_DFF_PN0_/Q -> u_filter.coarse_row[38]$_DFF_PN0_/D
    blend           0.544  31  u_filter.frac[0]$_DFF_PN0_/Q -> u_queue.g_entry[8].behind[9]$_DFF_PN0_/D
    macro_setup     3.209   5  u_bank3.read_valid$_DFF_PN0_/Q -> u_bank2.u_sram1.u_macro/A_REN
    macro_output    0.189   2  u_bank0.u_sram1.u_macro/A_DOUT[2] -> u_bank0.rd_data[34]$_DFF_PN0_/D
    aclk_launch     2.701  13  u_regs.bias[3]$_DFFE_PN0P_/Q -> u_lod.out_frac[3]$_DFF_PN0_/D

The tree stage reported a ``core_clk`` spread of 0.165 ns and a macro lead of
0.489 ns at the slow corner, and the post-tree repair ended at +0.057 ns of
setup on the flow's constraints. A separate report of ``load_valid`` gave
+0.39 ns to its clock gates, with the gate clocked 0.9 ns before the mean
register arrival.

Diagnosis
---------

The tree turns the result queue's enables into the worst class. ``res_ready``
selects the data of all 598 queue registers, so its buffer tree is nine
levels deep before it reaches the 13 entry gates, and those gates are clocked
about 0.85 ns before their registers. Every other class keeps more than
0.5 ns except the macro read, which rests on the macro lead.

The fix that followed is ``grade125/result_queue.patch`` (the specification,
Release 2.0, What closes each class). The trial's databases were kept in the
build folder as ``grade125_trial`` and are not committed.

Not checked
-----------

The trial was not routed or extracted, and hold was not examined beyond the
post-tree repair's own figures.
