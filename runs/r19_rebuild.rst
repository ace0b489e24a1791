r19: releases 1.0, 1.1 and 2.0 rebuilt from an empty build folder
===================================================================

Run r19 rebuilt the three released databases in a fresh clone of commit
c04486b with an empty build folder: ``make gds``, then ``make eco-gds``, then
``make grade``, one after the other at eight threads (22:27 to 00:00, 1 h
33 min, beside the compact trial and first build). Every stage ran from
synthesis. The databases repeat the earlier builds exactly where a hash was
kept::

    release 1.0  6_6_eco.odb  09a17ccd0874b893b76485cda0f226778d05e804292be1e8d38695df11be27bb  (as r16)
    release 1.0  final.odb    2aaa7346e70fccbdc3225483584139e96c9a00470c0f791f069c5770e2c61d18  (as r12)
    release 1.1  final.odb    f822fb0e81f51a64dab7f91f46f52afdf04437265feef351a847f2c1c557c44a  (as r12)
    release 2.0  6_6_eco.odb  e299a3bf154ce9b2dce494f544ee175cc62a5e19f10d3b725ae766fa8453f114
    release 2.0  final.odb    b61e8afa9338c69a6d422e0a6b4c0d3635a4b0ef5b395e8ede14e4323b2eabd8

No hash of the grade's databases was kept before, so its figures are compared
in the sign-off of all four configurations (r21), whose record check holds
them to ``runs/signoff.csv``.

The clone's routed database of 1.0 (``6_5_route.odb``) and its globally
routed one (``6_4_grt.odb``) gave the routing demand of 1.0 that sizes the
compact outline (run r18, and the specification, Release 3.0).

Released scripts with settings
------------------------------

For release 3.0, ``flow/floorplan.tcl`` reads the outline, channel and pin
sizes from ``FLOORPLAN_*`` settings, ``flow/cts.tcl`` can give the band a
trunk of its own (``CTS_BAND_TRUNK``) and ``flow/eco.tcl`` can repair setup
(``ECO_SETUP_MARGIN``). Unset, each keeps the released behaviour. The
floorplan script, run on this rebuild's synthesis databases with no setting,
wrote floorplan databases identical to the rebuild's::

    release 1.0  2_floorplan.odb  cdd6c1568ee3786ecd574f5ac084d00a27857e9f8c18bbc1ea2451000dc7acfa
    release 2.0  2_floorplan.odb  96bcd3594808cff2878d94394f0539ef62cb89f333f0dbe62329c3b90d54350a

With the build copied into the working checkout, ``make gds`` ran the three
stages whose scripts had gained settings again (floorplan, tree and ECO) on
release 1.0, 00:00 to 00:16, and each wrote the database it had written in
the clone, so no later stage ran again::

    release 1.0  6_2_cts.odb  ab7126c63abdf8c6cc167ebaa2fdc3550b5915a2da7f270c81d1474f39f2b32b
    release 1.0  6_6_eco.odb  09a17ccd0874b893b76485cda0f226778d05e804292be1e8d38695df11be27bb
    release 1.0  final.odb    2aaa7346e70fccbdc3225483584139e96c9a00470c0f791f069c5770e2c61d18

``make grade`` did the same on release 2.0 (00:17 to 00:34)::

    release 2.0  2_floorplan.odb  96bcd3594808cff2878d94394f0539ef62cb89f333f0dbe62329c3b90d54350a
    release 2.0  6_2_cts.odb      1d95ccd89dfddf7702dd776f88b951cf324586aed9d75c1109a5f6efe7618268
    release 2.0  6_6_eco.odb      e299a3bf154ce9b2dce494f544ee175cc62a5e19f10d3b725ae766fa8453f114
    release 2.0  final.odb        b61e8afa9338c69a6d422e0a6b4c0d3635a4b0ef5b395e8ede14e4323b2eabd8

Release 1.1's ECO stages read only 1.0's ECO database and their own scripts,
none of which changed, so they did not run again.
