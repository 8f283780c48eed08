Release 1.3: three levels from a clean checkout
===============================================

Release 1.3 is commit a4ef6b5. It holds release 1.1 (``vcp_chip``), its
metal-only change revision 2 (``vcp_chip_eco1``) and the compact die
(``vcp_chip_compact``). We cloned the commit into an empty folder, linked
``build/`` to an empty folder under ``/var/cache`` and ran ``make signoff``,
then the release bars (``signoff run NAME.toml --release``) of the three
configurations side by side, each with its own ``--out``, then ``make
views``, ``make eco-views``, ``make compact-views`` and ``make
check-bad-inputs``, one after the other.

``make signoff`` ended with exit 0 after 76.5 minutes. It rebuilt release
1.1, checked it against its fingerprint, built revision 2's change on it and
the compact die, and ran the three whole sign-off runs side by side with the
three layouts' project checks.

Verdicts
--------

Whole runs::

    SIGNOFF PASS vcp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release bars::

    SIGNOFF PASS vcp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars took 30 minutes with the three runs side by side. Each
noted that the kit's extra DRC rules are not run in a release of over
10,000 cells. ``signoff/pending`` is empty and there is no ``tb/pending``.

Base and masks::

    check-base: PASS build/vcp_chip/final.def and build/vcp_chip/vcp_chip.gds match eco/base_fingerprint.txt (95296 cells, 556 rows, 58 layers)
    check-masks: PASS layers that differ: Metal1.drawing (8/0), Metal2.drawing (10/0), Metal2.filler (10/22), Via1.drawing (19/0),
        Via2.drawing (29/0), Metal3.drawing (30/0), Metal3.filler (30/22), Via3.drawing (49/0), Metal4.drawing (50/0),
        Metal4.filler (50/22), Via4.drawing (66/0), Metal5.drawing (67/0), Metal5.filler (67/22)

Project checks
--------------

Every project check passed on each layout. The floorplan and scan checks
belong to the placed and stitched databases, so revision 2, which keeps
release 1.1's, does not run them again.

================== ============== ============== ==============
Check              Release 1.1    Revision 2     Compact die
================== ============== ============== ==============
floorplan-check    PASS           (base's)       PASS
scan-check         PASS           (base's)       PASS
check-xprop        PASS, PASS     PASS, PASS     PASS, PASS
check-mbist-sim    PASS           PASS           PASS
check-r8           PASS           PASS           PASS
check-hold-buffers PASS 1.50%     PASS 1.50%     PASS 1.71%
check-skew         PASS 0.167 ns  PASS 0.167 ns  PASS 0.115 ns
check-utilization  PASS 53.9%     PASS 53.9%     PASS 65.9%
check-spares       PASS           PASS, 19 used  PASS
scan-sim           PASS           PASS           PASS
check-shift-ir     PASS 0.20%     PASS 0.20%     PASS 0.22%
check-groute       PASS 0         PASS 0         PASS 0
check-fill-density PASS           PASS           PASS 2.14 points
================== ============== ============== ==============

The skew and shift IR figures are the worst group at the slow corner and
the worst rail. The scan check of the compact die also finds no chain ending
in the SPI domain or on a synchronizer stage, and that of release 1.1 none
ending in the SPI domain.

Compact die beside revision 2
-----------------------------

The compact die's layout is byte-identical (DEF) to the one of
``compact_signoff``, and the sign-off figures equal the recorded ones.

======================== ============== ============== =====================================================
Figure                   Revision 2     Compact die    Cause of a change for the worse
======================== ============== ============== =====================================================
die                      4266 x 1422 um 3625 x 1422 um
setup slack              +0.532 ns      +1.011 ns
hold slack               +0.075 ns      +0.072 ns      hold repair on a new layout, 3 ps, with margin
power, peak window       101.05 mW      103.44 mW      clock tree +0.70 mW (larger drivers), pads +1.71 mW
IR drop VSS / VDD, 1x    0.640 / 0.48%  0.683 / 0.46%  denser cells, worst node beside lane 1's SRAM
IR drop shift, VDD       0.20%          0.22%          the same grid over a smaller, denser core
shift skew, worst group  0.167 ns       0.115 ns
hold cells               1.50%          1.71%          more hold padding on the new tree
utilization              53.9%          65.9%          the smaller core (63.7% at the start)
wire length              2.583e6 um     2.378e6 um
fill, smallest margin    2.92 points    2.14 points    less free area for front-end fill
======================== ============== ============== =====================================================

Views
-----

``make views``, ``make eco-views`` and ``make compact-views`` wrote the three
sets of views (GDS with its checksum, netlists with and without supply pins,
LEF, Liberty and SPEF of each corner, SDC of each mode, chain description)
into ``build/views``, ``build/views_vcp_chip_eco1`` and
``build/views_vcp_chip_compact``. Each view GDS has the checksum of the GDS
that its sign-off run judged (compact die 96f85c46..., SHA-256). ``make
check-bad-inputs`` ended with exit 0, every check failing on its bad input,
the new scan-chain end among them.

Unchecked
---------

The pads' extra 1.71 mW of the compact die was traced afterwards, in run record
``pad_power``: scan-out pads that repeat busier chain-end flops in function.
Placement seeds 2 to 5 of the compact die were judged only before the clock
trees (``compact_floorplan``).
