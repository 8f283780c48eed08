First full layout and sign-off of the compact die
=================================================

The floorplan of ``compact_floorplan`` was taken through the clock trees,
routing and the GDS (commit 83368a6, build ``build/vcp_chip_compact``), then
through every project check (``make compact-check``) and a whole sign-off run
of ``vcp_chip_compact`` in a folder of its own.

Sign-off
--------

Every check passed but ``record``, which needs the compact die's figures in
``runs/signoff.csv`` and had none::

    PASS  drc          3 of 3 items passed, 1706 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vcp_chip_compact: run once with --record, and commit it
    SIGNOFF FAIL vcp_chip_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Project checks
--------------

Every check passed but ``check-fill-density``::

    Activ      AFil.g/g1     35.00  55.00   45.00   37.72   37.72    2.72
    GatPoly    GFil.g        15.00      -       -   16.31   16.31    1.31
    check-fill-density: FAIL GatPoly GFil.g margin 1.31 under 2.00

The kit's own rule (at least 15% GatPoly over the chip) held, and sign-off's
DRC passed, but the project keeps 2 points from every density bound. The
compact die has 1.05 mm2 of area free for front-end fill against 1.30 mm2 in
release 1.1, and release 1.1's fill tiles split it between Activ and GatPoly
for a die with more room, so GatPoly came out 1.6 points lower than release
1.1's 17.92%.

Fix
---

The GDS script takes the front-end fill tiles as a list, and the compact die
gives its own (commit 47d307d): tiles 20.42 um tall go first, where release
1.1's tallest are 10.42 um, and each large tile holds 3.2 um of Activ and
5.0 um of GatPoly (the kit's widest GatPoly fill) instead of 3.8 and 5.0 um.
Fewer tile edges and the larger GatPoly share move the two layers to about
the same margin. On the same DEF:

========= ========================= =========================
Layer     release 1.1's tiles       compact die's tiles
========= ========================= =========================
Activ     fill +6.53%, 37.72% chip  fill +5.96%, 37.15% chip
GatPoly   fill +8.12%, 16.31% chip  fill +8.94%, 17.14% chip
========= ========================= =========================

Release 1.1's GDS is unchanged: the base rebuilt with the new script still
matches its fingerprint (``check-base``). The new GDS was judged again by
the project checks and by a whole sign-off run with ``--record``
(``compact_signoff``).
