r18: trial of the compact outline
=================================

Run r18 measured the routing demand of release 1.0 and took release 1.1's
sources through global routing on the compact floorplan (attempt A of the
specification, Release 3.0), on the working tree of commit c04486b with the
derivative's Makefile section added. The flow ran at eight threads, 22:30 to
22:44, beside release 1.0's rebuild from an empty build folder (r19), whose
``6_4_grt.odb`` and ``6_5_route.odb`` gave 1.0's figures.

Synthesis gave 30,826 logic cells and 469,656 um2 of cells without ABC's
buffers. The floorplan (die 1929.12 x 1549.80 um, 2,989,750 um2) stood at
58.0% with its tie cells, and the floorplan check passed on the global
placement::

    floorplan_utilization_pct 58.0
    die_area_um2 2989750
    core_aspect 1.250
    channel_bank0_um 120.00
    check_floorplan PASS

Routing demand of 1.0
---------------------

``compact/routing_demand.tcl`` counts signal wires crossing cut lines on the
routed database, over the tracks of the crossing direction left free by the
grid and the macro edges (``make compact-demand DEMAND_ODB=...``). The
busiest cuts::

    cut (1.0, wires)                   layer    crossings  tracks  usage
    bank 0 channel mouth               Metal5   181        271     66.8%
    bank 0 channel mouth               Metal3   157        282     55.7%
    bank 3 channel mouth               Metal3   144        283     50.9%
    spine across the back gap          Metal4   519        1444    35.9%
    spine across the back gap          Metal2   372        1444    25.8%
    band at the bottom of the columns  Metal2   305        1442    21.2%

From 194 to 337 nets leave each channel mouth. On the trial's global routes
the same cuts read 70.5% (bank 0 mouth, Metal5), 69.9% (bank 1 mouth, Metal5)
and 49.0% (spine at the back gap, Metal4, 530 of 1,082 tracks). At the
mouths of banks 1 and 3 a TopMetal1 strap falls on the cut line in the new
outline, and its vias take 60 Metal5 tracks there instead of 15.

Congestion
----------

The global router's first pass, run again on each ``6_4_grt.odb`` without
rip-up (``compact/congestion_map.tcl``), overflowed almost only over the
macros, where no vertical track exists. Rip-up cleared both outlines, the
trial's after eight extra iterations::

    first pass, by region      1.0 (h / v)      trial A (h / v)
    macros                     1,100 / 4,369    277 / 6,308
    spine                      22 / 7           0 / 36
    back gap                   0 / 0            0 / 53
    channels and mouths        1 / 42           13 / 6
    band                       0 / 59           0 / 0
    after rip-up               0                0

    Metal2  158939  70890  44.60%  0 / 0 / 0     (trial A, final)
    Metal3  376456 134467  35.72%  0 / 0 / 0
    Metal4  392852  59326  15.10%  0 / 0 / 0
    Metal5  481037  45040   9.36%  0 / 0 / 0

Paths
-----

Worst path of each class in ``func`` at the slow corner, on global-route
parasitics with the built tree, after the stage's repair
(``make compact-paths``)::

    class           1.0      trial A
    stream_in       +0.122   +0.084   req_valid -> u_counters.g_counter[1] gate
    gate_enable     +0.122   +0.084
    filter          +0.192   +0.178   u_gather.wx_f[0] -> u_filter.fine_row[59]
    blend           +0.729   +0.719
    gather          +4.773   +4.756
    macro_output    +0.974   +1.047
    aclk_launch     +3.269   +0.147   aresetn -> u_counters.g_counter[2] gate
    any             +0.017   -0.035   scan_en -> clock_gate_clone_36/SCE

The trial's worst path is ``scan_en`` into a clock gate's test enable, which
only the flow's own constraints time at the functional period. The
``aclk_launch`` class of the trial starts at ``aresetn`` into the 1.1
counters' gates, which 1.0 does not have. Before the stage's repair, setup
stood at -1.137 ns (1.0: -0.629 ns), and the repair brought it to -0.035 ns
(+0.017 ns). The tree came out with an insertion of 2.252 ns, a spread of
0.144 ns and a macro lead of 0.505 ns at the slow corner (1.0: 2.426, 0.171
and 0.533 ns).

Decision
--------

No overflow after rip-up and the worst functional path within 0.04 ns of
1.0's at the same stage, so attempt A became the release's floorplan and
went on to detailed routing (r20). Not run: the other two attempts that the
specification names, since attempt A closed.
