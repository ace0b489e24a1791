r16: release 2.0 signed off at 125 MHz
======================================

Run r16 rebuilt the grade from its post-route ECO with three ECO rounds
(``make grade`` on the working tree of commit 8947125, 18:36 to 19:14, eight
threads) and ran ``signoff run signoff/tupelo_mip_125.toml -j 7 --record``
(19:14 to 20:00), which wrote the grade's rows of ``runs/signoff.csv``::

    PASS  electrical   19 of 19 items passed, 230 s
    PASS  slack        42 of 42 items passed, 236 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS tupelo_mip_125: 30 passed; not applicable: frozen, rebuilt, levels, record

The third ECO round buffered the read-data net of
``u_bank0.u_sram1.u_macro/A_DOUT[22]`` beside the macro, moved two cells and
rerouted four nets. Its setup and hold figures did not move. Afterwards the
heaviest macro output at sign-off's slow-corner capacitance carried 58.0 fF
against the limit of 64 fF.

==================================  ==================  ==================
figure                              r15                 r16
==================================  ==================  ==================
setup, ``func``, slow, extracted    +0.058 ns           +0.058 ns
hold, worst mode and corner         +0.110 ns           +0.110 ns
heaviest macro output, slow         64.18 fF (fails)    58.0 fF
cell area                           639,554 um2         639,585 um2
power at 125 MHz, typical           102.06 mW           102.06 mW
static IR drop, worst rail          0.161%              0.161%
``core_clk`` spread, slow           0.287 ns            0.287 ns
==================================  ==================  ==================

The project's scripts passed on the final database: ``make
grade-check-clocks`` (spread 0.287 ns slow and 0.131 ns fast, ``aclk``
offset +0.009 and -0.016 ns, macro lead 0.492 to 0.574 ns slow),
``grade-check-targets`` and ``grade-scan-sim``. ``make views RELEASE=2.0``
built the grade's views and passed its five checks, and the LEF and the
pin-order file are identical byte for byte to 1.1's. The layout picture
``grade125.png`` is this run's ``make grade-image``, reduced to 800 pixels
wide.

Release 1.0's ECO stage ran again with the parameterized ``flow/eco.tcl``
on the same build, and its ``6_6_eco.odb`` has the SHA-256 it had before
(``09a17ccd0874b893b76485cda0f226778d05e804292be1e8d38695df11be27bb``).

The worst setup path is in ``func`` at the slow corner. The mutant bar is met
as in 1.1 (26 of 30, 19 of 20), with the same survivors, and the grade's
patch added no mutant that survives.
