r17: three configurations signed off side by side
=================================================

Run r17 ran ``make -j2 signoff`` on the build of commit f3982f3 (20:17 to
21:29, 71 min). Release 1.0's stages were up to date by content after its ECO
stage had been rebuilt byte-identical with the parameterized ``flow/eco.tcl``
(r16), 1.1's ECO stages were unchanged, and the grade's were those of r16.
The three sign-off runs went side by side at five threads each, fifteen on
the machine's fifteen cores::

    SIGNOFF PASS tupelo_mip: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS counter_clear: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS tupelo_mip_125: 31 passed; not applicable: frozen, rebuilt, levels

The record check passed in all three, so every main figure lies within 2%
of ``runs/signoff.csv``, and the lock check passed. The nine project scripts
passed after them (``scan-sim``, ``check-clocks`` and ``check-targets`` with
their ``eco-`` and ``grade-`` forms).

================================  ================  ================  ================
figure                            1.0               1.1               2.0
================================  ================  ================  ================
setup, worst mode                 +0.434 ns         +0.433 ns         +0.058 ns
hold, worst mode and corner       +0.110 ns         +0.109 ns         +0.110 ns
power, typical                    93.41 mW          93.44 mW          102.06 mW
mutants, all and control          26/30, 19/20      26/30, 19/20      26/30, 19/20
mutant check time                 2,461 s           1,978 s           2,551 s
DRC time, extra rules included    3,191 s           3,299 s           3,247 s
================================  ================  ================  ================

Each mutant check took two to three times as long as r12's 846 s alone and
kept every verdict (r14). The figures of 1.0 and 1.1 equal r12's to the
last digit shown.

On the same build, ``signoff run signoff/tupelo_mip_125.toml --release``
passed with 31 passed and nothing open (21:24 to 21:45), and the kit's extra
DRC rules were left out at this size, as in 1.1's release run. ``.ci/run`` in
a fresh clone of commit 5654d18 with an empty HOME passed its 13 steps in
22 min 40 s, sharing the machine with the release run. The grade's steps
(sources, bench at 8.0 ns, flow through global placement, floorplan checks,
early sign-off) took 417 s of it.

Not run: a rebuild of all three releases from an empty build folder. r17
reused the build in which r12's release 1.0 and 1.1 databases had been
rebuilt with the same SHA-256 (r12, r16), and the grade's build of r16.
