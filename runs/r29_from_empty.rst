r29: all five levels from an empty build folder, with the top-level held-word bench
===================================================================================

Top-level held-word bench
-------------------------

One mutant of sign-off's control draw on 4.0's sources survived r27,
``u_bank2.g_port_a[1].held_valid`` inverted, because no test of the locked
bench reads a held word again after port B rewrites it. ``lp/reread`` is a
bench of the top that does. It loads five tiles of constant texels, so every
result must equal the resident tile's constants, and the constants differ
widely from tile to tile. Tiles 1, 3 and 5 have role 0 and take the same
170 requests, which read every level of every bank. Tiles 2 and 4 take one
request that reads bank 0 alone, so seven of the eight macros still hold a
role-0 word when the next role-0 tile rewrites it, and the first request
after the commit reads that word again. Tile 5 starts one cycle later after
its commit than tile 3, because a flag inverted at its register toggles
while idle and shows only on one parity. 4.0's sign-off configuration names
it as an extra bench, which counts for coverage and mutants but not at a
release. ``make lp-reread`` runs it alone, and CI runs that target::

    tile 3 (role 0): 170 requests, 170 results checked, 0 wrong
    first read of a macro at its word of the previous role-0 tile: tile 3 7 of 8, tile 5 7 of 8
    largest latency 12 cycles, 1616 core cycles
    BENCH PASS

It passes on 4.0's sources and on 3.0's. On copies of 4.0's sources it
fails as follows:

====================================================  ======================
copy                                                  wrong results
====================================================  ======================
reuse taken on ``!held_valid``, every bank            2 (tiles 3 and 5)
the same, bank 2 macro 1 only (the drawn mutant)      2 (tiles 3 and 5)
flag's D input inverted, bank 2 macro 1 only          1 (tile 5)
flag's output inverted with its reset value           1 (tile 5)
flag blind to port-B writes, every bank               2
====================================================  ======================

On the first copy ``make lp-reread`` (``DESIGN`` naming the copy) ends with
``REREAD FAIL: the run ended with status 1``.

Sign-off's function checks on 4.0's sources (``--only
design,bench,coverage,mutants``), in the working checkout while the first,
abandoned from-empty run of this session ran its flows:

========================================  ===============  ===============
run                                       all modules      control
========================================  ===============  ===============
with the extra bench, load about 10       25 of 30 (FAIL)  19 of 20
without it, the same load                 25 of 30 (FAIL)  18 of 20
with the extra bench, load about 5 to 8   26 of 30         19 of 20
========================================  ===============  ===============

The extra bench catches mutant 109 (``reread_tb.default``). Over all
modules the draw has four survivors that 3.0 shares, and the verdict of a
fifth, mutant 27 (``u_writer0.copy_read`` stuck at 1 in bank 0's port-B
read, which only adds unused reads), depends on sign-off's analysis of it,
an ABC ``pdr`` run under ``prlimit --cpu=16``. In the passing run it proved
the property at 10.00 s by ABC's clock and the mutant was set aside by rule.
In the two failing runs it had reached frame 41 at 10.91 s and 10.75 s and was stopped,
and the mutant counted as a survivor, which left 25 of 30 against a bar of
26. Release 1.0's twin of that mutant (number 24 in its draw) was set aside
under the same load at 2.53 s. So 4.0's bar over all modules holds only when
that analysis gets enough of a core, and this machine is slower at it than
the one of r27. No test can catch the mutant, since it changes no output.

From empty
----------

Run r29 cloned commit 8c5b090 into a new folder and ran, with an empty
``HOME`` and no ``build`` folder::

    make -j2 signoff

from 02:31:52 to 07:47:49, a wall time of 5 h 15 min 57 s, exit status 0. Nothing
else ran beside it but a few file listings. It is the first such run on
this machine (r26: 2 h 26 min 31 s on the machine of r27), and every stage
took longer here. The flows from synthesis gave their final databases at
05:51 for 1.0, 06:04 for 2.0, 06:05 for 3.0 and 06:08 for 4.0, and the 1.1
ECO followed at 06:16. The five sign-off runs then ran side by side at three
threads each, from 06:17 to 07:21 (r26: 36 min), and the eighteen project
scripts one after the other to 07:47:49::

    SIGNOFF PASS tupelo_mip: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS counter_clear: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS tupelo_mip_125: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS tupelo_mip_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS tupelo_mip_lp: 31 passed; not applicable: lock, rebuilt, levels
    5 x SCAN PASS, 5 x check_clocks PASS, 5 x check_targets PASS, 2 x check_floorplan PASS
    ACCESS ENERGY PASS: 80.80 mW with the counted macro states, goal 88.0 mW

The lock check has nothing to compare in a clone that stands alone, so it is
not applicable there.

4.0's mutant check in this run caught 26 of 30 over all modules (mutant 27
set aside, its analysis proved at 9.31 s by ABC's clock) and 19 of 20 in
control logic, with ``u_loader.last_quad`` never reset the one survivor.
The note beside it gives 86.7% and 90.0% for the locked bench alone, which
is what a release run counts. 4.0's sign-off power is 71.668 mW, as in r27,
so sign-off's weighting of the macros' clock-pin states is unchanged and the
``tool:`` row of ``lp-access-energy`` stands.

The five final databases, each identical byte for byte to the build named::

    release 1.0  final.odb  2aaa7346e70fccbdc3225483584139e96c9a00470c0f791f069c5770e2c61d18  (as r21)
    release 1.1  final.odb  f822fb0e81f51a64dab7f91f46f52afdf04437265feef351a847f2c1c557c44a  (as r21)
    release 2.0  final.odb  b61e8afa9338c69a6d422e0a6b4c0d3635a4b0ef5b395e8ede14e4323b2eabd8  (as r21)
    release 3.0  final.odb  27e190bcb7eb690bd3ee60579eff358b9efeb00effedb21cbeccb336c4312588  (as r21)
    release 4.0  final.odb  c72eed5cf06d8494d4f8000c636d51b0a6a7af43a17509773202ae503fe144cc  (as r27)

So the flows give the same databases on this machine as on the earlier
one. Commits after 8c5b090 change only documents, records and the CI
script, which adds ``make lp-reread`` as a step because sign-off's bench
group runs only the design's own bench.

Not run
-------

* ``signoff run signoff/tupelo_mip_lp.toml --release`` was not run again.
  r27's release run passed (32 passed) on the same final database, and the
  one change to 4.0's configuration since, the extra bench, does not count
  at a release.
* ``.ci/run`` was not run locally in this session.
* A first attempt at this run, at commit 8e28555, was stopped after 50
  minutes, in its flows, when the top-level bench was added. Its results
  were not used.
