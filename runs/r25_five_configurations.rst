r25: five configurations signed off, 4.0 rebuilt in a clean clone
==================================================================

Run r25 ran ``make signoff`` in the working checkout on the existing builds
(06:23 to 07:25, the five sign-off runs side by side at three threads each,
beside the clean-clone build below). Nothing was rebuilt, and every
configuration passed, then all seventeen project scripts::

    SIGNOFF PASS tupelo_mip: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS counter_clear: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS tupelo_mip_125: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tupelo_mip_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tupelo_mip_lp: 32 passed; not applicable: rebuilt, levels
    5 x SCAN PASS, 5 x check_clocks PASS, 5 x check_targets PASS, 2 x check_floorplan PASS

The five final databases it judged::

    release 1.0  final.odb  2aaa7346e70fccbdc3225483584139e96c9a00470c0f791f069c5770e2c61d18  (as r21)
    release 1.1  final.odb  f822fb0e81f51a64dab7f91f46f52afdf04437265feef351a847f2c1c557c44a  (as r21)
    release 2.0  final.odb  b61e8afa9338c69a6d422e0a6b4c0d3635a4b0ef5b395e8ede14e4323b2eabd8  (as r21)
    release 3.0  final.odb  27e190bcb7eb690bd3ee60579eff358b9efeb00effedb21cbeccb336c4312588  (as r21)
    release 4.0  final.odb  645b9542760b51413bc783b4e6f91e911b2cddab30e84173ab596ee10c9ba980  (as r24)

In the clone of commit c2f8c7a that ran CI (r24), ``make lp`` continued
4.0's flow from CI's placement to GDS at eight threads (06:19 to 07:18) and
wrote a final database identical byte for byte to r24's (``645b9542...``),
so 4.0 rebuilds from the committed files.

This is still not the single run from an empty build folder that the
release asks for. The builds of 1.0 to 3.0 are those of r19 to r21, and
4.0's that of r24, and the clone rebuilt 4.0 alone.
