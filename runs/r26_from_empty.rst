r26: all five levels from an empty build folder, and the macros' counted states
===============================================================================

From empty
----------

Run r26 cloned commit 94259ed into a new folder and ran, with an empty
``HOME`` and no ``build`` folder::

    make -j2 signoff

from 08:56:18 to 11:22:49, a wall time of 2 h 26 min 31 s, exit status 0.
Each flow pins eight threads. The four flows from synthesis ran side by
side (final databases at 10:21 for 1.0, 10:26 for 2.0, 10:28 for 3.0 and
10:29 for 4.0), the 1.1 ECO followed 1.0 (10:33), the five sign-off runs
then ran side by side at three threads each (10:33 to 11:09), and the
seventeen project scripts one after the other (11:09 to 11:22)::

    SIGNOFF PASS tupelo_mip: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS counter_clear: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS tupelo_mip_125: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS tupelo_mip_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS tupelo_mip_lp: 31 passed; not applicable: lock, rebuilt, levels
    5 x SCAN PASS, 5 x check_clocks PASS, 5 x check_targets PASS, 2 x check_floorplan PASS

The lock check has nothing to compare in a clone that stands alone, so it is
not applicable there; in the working checkout (r25) it passed, which is the
one passed item more in each line of r25.

The five final databases, each identical byte for byte to the earlier
build named::

    release 1.0  final.odb  2aaa7346e70fccbdc3225483584139e96c9a00470c0f791f069c5770e2c61d18  (as r21)
    release 1.1  final.odb  f822fb0e81f51a64dab7f91f46f52afdf04437265feef351a847f2c1c557c44a  (as r21)
    release 2.0  final.odb  b61e8afa9338c69a6d422e0a6b4c0d3635a4b0ef5b395e8ede14e4323b2eabd8  (as r21)
    release 3.0  final.odb  27e190bcb7eb690bd3ee60579eff358b9efeb00effedb21cbeccb336c4312588  (as r21)
    release 4.0  final.odb  645b9542760b51413bc783b4e6f91e911b2cddab30e84173ab596ee10c9ba980  (as r24)

This is the single run from an empty build folder that release 4.0's
release asks for, on commit 94259ed.

The macros' counted states
--------------------------

Sign-off's power run weighs each state of a macro's clock pin (the
Liberty when-conditions on MEN, WEN and REN) by the product of those pins'
duties, as if they were independent. The macros' port B is written with MEN,
WEN and REN in one state, so its writes count at about 62% of their rate.
``lp/access_energy`` counts each port's state at each clock edge of the same
sustained workload (a monitor bound into the locked bench), takes the
clock-pin energy of each state from the macro's Liberty, and puts the
counted energy in place of the weighed one. It first checks that its
counted duties equal those of the power run to 0.005, so that both ran the
same design.

On this run's sign-off folders (``make lp-access-energy``, and for 3.0 the
same script with 3.0's sources and folder)::

    release 3.0: clock-pin energy of all macros 47.523 mW as weighed, 57.188 mW as counted
                 power_mw 93.039 as signed off, 102.704 with the counted macro states
    release 4.0: clock-pin energy of all macros 37.103 mW as weighed, 46.237 mW as counted
                 power_mw 79.357 as signed off, 88.491 with the counted macro states
    ACCESS ENERGY FAIL: 88.49 mW with the counted macro states, 0.49 mW over the goal of 88.0 mW

Port B of each macro, 4.0 (3.0 is the same)::

    u_bank0.u_sram0.u_macro   B   weighed 1.946 mW  counted 3.086 mW
    states over 18,754 edges: write 11,456, read 512, not enabled 6,786

So release 4.0 at commit 94259ed meets the locked power limit as sign-off
measures it, 79.36 mW, and misses the release's goal by 0.49 mW when the
macros' accesses are counted. The item stands in ``signoff/pending`` with a
'tool:' reason.

The check fails on bad inputs, each run once on this run's 4.0 folder::

    states file without the last two macros:
      ACCESS ENERGY FAIL: counted macros [...6 names...] differ from the power table's [...8 names...]
    3.0's counts against 4.0's power run:
      ACCESS ENERGY FAIL: u_bank0.u_sram0.u_macro.A_MEN: counted duty 0.9836 against the power run's 0.6459
    one state count raised by 7:
      ACCESS ENERGY FAIL: counts of tupelo_tb.dut.u_bank0.u_sram0.u_state_count do not add up to its 18754 edges

each with exit status 1.
