r28: all five levels from an empty build folder, with the held word
===================================================================

Run r28 cloned commit df6afb1, the sources of release 4.0's second attempt,
into a new folder and ran, with an empty ``HOME`` and no ``build`` folder::

    make -j2 signoff

from 16:10:54 to 19:02:48, a wall time of 2 h 51 min 54 s (r26: 2 h 26 min
31 s on an idle machine). For its first hour 4.0's sign-off, release run and
views of run r27 ran beside it in the working checkout, so the flows took
longer. The four flows from synthesis ran side by side, with final databases
at 17:59 for 1.0, 18:05 for 2.0, 18:06 for 3.0 and 18:07 for 4.0, and the
1.1 ECO followed 1.0 (18:11). The five sign-off runs then ran side by side at
three threads each (18:12 to 18:50), and the eighteen project scripts one
after the other (to 19:02)::

    SIGNOFF PASS tupelo_mip: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS counter_clear: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS tupelo_mip_125: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS tupelo_mip_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF FAIL tupelo_mip_lp (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, levels
        fail power_mw: 71.668, recorded as 79.357 (within 1.59)
    5 x SCAN PASS, 5 x check_clocks PASS, 5 x check_targets PASS, 2 x check_floorplan PASS
    ACCESS ENERGY PASS: 80.80 mW with the counted macro states, goal 88.0 mW

The record check compares with ``runs/signoff.csv`` of the checkout, and at
commit df6afb1 that file still held the first attempt's figures. Commit
9cd63c8 wrote the held word's figures from r27 and changed no input of any
build. The same clone was moved to 9cd63c8 and 4.0's sign-off run again on
the databases it had built::

    SIGNOFF PASS tupelo_mip_lp: 31 passed; not applicable: lock, rebuilt, levels

Every level was built from empty to the same databases, and every
configuration passes on them. This is not one unbroken run, though. 4.0's
passing sign-off came from a second call in the same clone, at a later
commit.

The lock check has nothing to compare in a clone that stands alone, so it is
not applicable there.

The five final databases, each identical byte for byte to the build named::

    release 1.0  final.odb  2aaa7346e70fccbdc3225483584139e96c9a00470c0f791f069c5770e2c61d18  (as r21)
    release 1.1  final.odb  f822fb0e81f51a64dab7f91f46f52afdf04437265feef351a847f2c1c557c44a  (as r21)
    release 2.0  final.odb  b61e8afa9338c69a6d422e0a6b4c0d3635a4b0ef5b395e8ede14e4323b2eabd8  (as r21)
    release 3.0  final.odb  27e190bcb7eb690bd3ee60579eff358b9efeb00effedb21cbeccb336c4312588  (as r21)
    release 4.0  final.odb  c72eed5cf06d8494d4f8000c636d51b0a6a7af43a17509773202ae503fe144cc  (as r27)

CI
--

In a fresh clone of commit 9cd63c8 with an empty ``HOME``, ``.ci/run``
passed all 27 steps in 824 s (13 min 44 s), the lane of 3.0 and 4.0 the
longest at 824 s. The new step, 4.0's held-word testbench, took 6 s. For its
first 11 minutes the project scripts of the run above ran beside it, one at
a time, so the machine was not idle (r24: 26 steps in 697 s).
