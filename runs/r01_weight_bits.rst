r01: first synthesis and the choice of WEIGHT_BITS
==================================================

The specification plans about 31,000 cells and lets ``WEIGHT_BITS`` move
within 7 to 9 once trial synthesis gives the size. We synthesized the full
RTL with the project flow (ORFS synthesis, ABC area script, flat) at each of
the three values and counted cells with ``signoff run --only size``, whose
``logic_cells`` leaves buffers, ties and macros aside.

=============  ===========  ============  ===================
WEIGHT_BITS    logic cells  synth cells   off 31,000
=============  ===========  ============  ===================
7              29,059       37,265        -1,941
8              30,465       39,194        -535
9              31,837       40,893        +837
=============  ===========  ============  ===================

The value 8 is nearest, so the package keeps ``WEIGHT_BITS = 8``. The bilinear
filter carries most of the difference (18 lerps, one multiplier row per weight
bit). At 8 bits the netlist has 4,676 flip-flops and 98 clock gates, and the
cell area is 547,744 um2 with ABC's 8,727 buffers and 471,615 um2 without
them. The outline is sized from the second figure.

The 8-bit row was synthesized at commit 0d4d038. The 7- and 9-bit rows were
synthesized from a copy of the tree with the package edited, after the
bank-3-only holding register (commit "Held L2 word only in bank 3's writer"),
which removes 90 flip-flops and 3 clock gates that were dead in banks 0 to 2.
The 8-bit count of that later tree is therefore about 100 cells below the row
above, which does not change the choice.

Lines from the size check (8 bits)::

    PASS  size         2 of 2 items passed, 6 s
    figures: synth_cells=39194 logic_cells=30465

Not checked here: timing of the 7- and 9-bit netlists, which were only
counted.
