r27: release 4.0, second attempt, the held word
===============================================

Run r26 counted the macros' clock-pin states on the workload and found
release 4.0 at 88.49 mW, 0.49 mW over its goal, where sign-off gives
79.36 mW. Run r27 built the second attempt of the specification's Release
4.0 section: a texel bank serves a read of its macro's previous address from
the capture register unless port B has written that word since
(``lp/read_reuse.patch`` after ``lp/power.patch``). It was judged at
placement and global routing, routed, and signed off.

Function
--------

On 4.0's sources the locked testbench passes every test with 1.1's figures
(100% sample rate, no stall, latency 12, 0 load stalls, 18,738 cycles), and
the four-state check passes (870 domain-cycles). ``make lp-compare`` passes
every test, and the workload's port-A reads fall from 97,502 to 61,619,
the 35,883 repeats counted before the change::

    test              edges  3.0 reads  4.0 reads  result
    workload          18749     147568      61619  pass
    decode             3842      21840       5330  pass
    random             2825       8824       3078  pass

``make lp-proof`` proves the read rule, the blend at a zero fraction and the
held word (``PROOF PASS read_reuse``, by induction). ``make lp-faults``
passes with eight breaks in 808 s. The new one keeps a held word across a
port-B write, passes the comparison and fails the proof::

    reuse_ignores_writes    compare pass  proof FAIL (read_reuse)   caught

The bank-level testbench ``make lp-held-word`` checks 47,751 reads, 28,536
of them repeats of the macro's last address and 491 reads after a rewrite of
the held word, with 40 entries into scan mode, each followed by a reset. It
fails on three broken copies of the bank, each run once, and the held-word
proof fails on the first two as well::

    held_valid inverted                 BENCH FAIL: 444 of 47751 reads wrong
    held_valid ignores port-B writes    BENCH FAIL: 1152 of 47751 reads wrong
    address compare dropped             BENCH FAIL: 41047 of 47751 reads wrong

Its first run failed on three reads of word 0 of macro 1. The testbench had
left the read address at 0, outside its four addresses, and compared with a
word it had never written. The address now starts at the first of the four,
and a read outside them stops the run.

Sign-off's mutants check draws one new survivor on 4.0's sources,
``u_bank2.g_port_a[1].held_valid inverted``, so the control draw gives 18 of
20 (first attempt: 19 of 20, bar 14) and the general draw 26 of 30 as
before. It is the case that the held-word testbench and the proof catch.

Global routing
--------------

With the first attempt's Metal3 reserve of 0.2, global routing left two
gcells one track over after 100 iterations, at x = 662 to 670 um in the
channel between bank 0's macros, where the port buses run to the macro
pins::

    Metal3          438797        149715           34.12%             1 /  0 /  2
    [ERROR GRT-0116] Global routing finished with congestion.

Metal3 was 34% used, so its reserve went to 0.1 (``lp/global_route.tcl``).
The first pass then needed 9 iterations, and global routing ended with no
overflow. After repair the flow gave setup +0.031 ns and hold +0.143 ns at
the slow corner.

Power before detailed routing
-----------------------------

The same script (``lp/power_estimate.sh``) on the first attempt's databases
from run r26 and on this build, at the same stages:

=====================  ==============  ==============  ==========  ===========
mW, typical corner     first attempt   held word       measured    estimate
=====================  ==============  ==============  ==========  ===========
after CTS, placement   77.77           70.02           -7.75
at global routing      80.14 (r23)     72.45           -7.69       -7.75
of it macros           37.84 (r23)     30.00           -7.84       -7.85
=====================  ==============  ==============  ==========  ===========

The registers draw 0.17 mW more and the clock network and logic about the
same. The database went on to detailed routing.

Routing and the slew round
--------------------------

Detailed routing and the three ECO rounds closed, but sign-off's electrical
check failed on one net. A size-1 gate of bank 2's writer (``_41159_``,
``sg13g2_a22oi_1``) drove a 530 um wire to its load::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst _41160_/B1 2.71 ns (at most 2.507)

Its load was under the capacitance limit, so the released ECO rounds left it.
4.0's ECO stage (``lp/eco.tcl``) now runs the released rounds and then a
round of its own, which buffers each driver of a net above 95% of the slow
Liberty's slew limit with a ``sg13g2_buf_8`` beside it. Its first run
stopped with ``DRT-0073 No access point for eco_slew_buffer_1/A``, because
the hold repair asked the incremental global route for the buffer's pins
before the buffer was legalized, so the round now legalizes first::

    eco_slew_drivers 1
    eco_slew_driver _41159_/Y _21022_
    eco_slew_route_drc_markers 0
    eco_slew_max_slew_violations 0

Sign-off
--------

``make lp-signoff SIGNOFF_ARGS=--record`` (16:23 to 16:44, fourteen threads, the project scripts to 16:48)
gave SIGNOFF PASS and wrote 4.0's rows of ``runs/signoff.csv``, and the five
project scripts passed::

    SIGNOFF PASS tupelo_mip_lp: 31 passed; not applicable: rebuilt, levels, record
    SCAN PASS (8 chains, 585 to 586 flops, 4,685 in all)
    check_clocks PASS
    check_targets PASS
    check_floorplan PASS
    ACCESS ENERGY PASS: 80.80 mW with the counted macro states, goal 88.0 mW

The final database's SHA-256 is
``c72eed5cf06d8494d4f8000c636d51b0a6a7af43a17509773202ae503fe144cc``.

=====================  ============  ============  ============  ==========
mW, typical corner     3.0 (r21)     4.0, first    4.0, held     change
                                     (r24)         word (r27)
=====================  ============  ============  ============  ==========
macros                 48.38         37.92         30.08         -7.84
sequential             20.20         18.71         18.86         +0.15
clock network          11.33         11.02         11.06         +0.04
combinational          13.13         11.71         11.67         -0.04
total, sign-off        93.04         79.36         71.67         -7.69
macros' states         102.70        88.49         80.80         -7.69
counted (r26, r27)
=====================  ============  ============  ============  ==========

The plan's estimate was -7.75 mW (-7.5 mW as first written, before the
design review corrected two lines), and sign-off measured -7.69 mW. With the
states counted, 4.0 meets its goal of 88.0 mW by 7.2 mW.

=========================================  ==============  ==============
figure                                     first (r24)     held word
=========================================  ==============  ==============
setup, worst mode, slow corner             +0.110 ns       +0.157 ns
hold, worst mode and corner                +0.074 ns       +0.109 ns
``core_clk`` register spread, slow / fast  0.206 / 0.108   0.184 / 0.105
``aclk`` offset, slow                      -0.171 ns       -0.081 ns
macro lead, slow, least and most           0.309, 0.379    0.388, 0.444
static IR drop, worst rail                 0.13%           0.10%
cell area                                  641,096 um2     651,108 um2
routed wire length                         2.289 m         2.276 m
=========================================  ==============  ==============

On the same build, ``signoff run signoff/tupelo_mip_lp.toml --release``
passed (32 passed, the kit's extra DRC rules left out at this size), and
``make views RELEASE=4.0`` passed its five checks. The abstract and the
pin-order file are identical byte for byte to those that ``make views
RELEASE=3.0`` wrote from 3.0's final database in the same session.

Not run in r27: glitch power, the shift mode's power and power at the slow
and fast corners, as for every release.
