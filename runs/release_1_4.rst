Release 1.4: four levels from a clean checkout
==============================================

Release 1.4 is commit 5404145. It holds release 1.1 (``vcp_chip``), its
metal-only change revision 2 (``vcp_chip_eco1``), the compact die
(``vcp_chip_compact``) and ECO 2 on the compact die
(``vcp_chip_compact_eco2``). We cloned the commit into an empty folder,
linked ``build/`` to an empty folder under ``/var/cache`` and ran ``make
signoff``, then the release bars (``signoff run NAME.toml --release``) of the
four configurations, each with its own ``--out``, then ``make views``,
``make eco-views``, ``make compact-views``, ``make eco2-views`` and ``make
check-bad-inputs``, one after the other.

``make signoff`` rebuilt release 1.1 and checked it against its fingerprint,
built revision 2's change on it, rebuilt the compact die and checked it
against its fingerprint, built ECO 2 on it, and ran the four layouts'
project checks and both mask comparisons beside the sign-off runs. At this
commit it started the runs of ``vcp_chip``, ``vcp_chip_eco1`` and
``vcp_chip_compact`` together and ECO 2's 20 minutes later. That did not
keep them apart: the other three were then in their DRC steps, which held
about 14 GB each, and memory ran out about 17 minutes into ECO 2's run. We
had marked ECO 2's run as the one for the kernel to end (an OOM score of
800), so the other three went on. ``make signoff`` ended with exit 1 for
that run alone: the three other whole runs passed and every project check
passed on the four layouts.

We then ran ECO 2's whole run again, alone in its step, with the same
command that ``make signoff`` gives (``signoff run
signoff/vcp_chip_compact_eco2.toml --out build/signoff/vcp_chip_compact_eco2``)
in the same clean build, and ran the release bars with at most three
sign-off runs at once. Commit a2e6b84 changes ``make signoff`` to the same
rule, ECO 2's run after the compact die's. That commit has not been through
a whole ``make signoff`` of its own.

Verdicts
--------

Whole runs::

    SIGNOFF PASS vcp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_compact_eco2: 31 passed; not applicable: rebuilt, levels, faults

The first three are from ``make signoff``, ECO 2's from its second whole run.
Its first, killed for memory, had passed 23 checks and failed none when it
ended. The three other levels give the same checks and figures as in
``release_1_3``, with their modes now in a second shared file, and the record
check passes for all four, ECO 2's against the rows of run ``eco2``. Every
figure of ECO 2's run equals that of run ``eco2`` but the simulator's run
time.

Release bars::

    SIGNOFF PASS vcp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_compact_eco2: 31 passed; not applicable: rebuilt, levels, faults

The release bars ran from 07:27 to 08:27 with at most three runs at once,
ECO 2's after its whole run. Each noted that the kit's extra DRC rules are
not run in a release of over 10,000 cells. ``signoff/pending`` is empty and
there is no ``tb/pending``.

Fingerprints and masks
----------------------

Both rebuilt bases match their fingerprints, and both changes touch only the
metal and via masks up to Metal5::

    check-base: PASS build/vcp_chip/final.def and build/vcp_chip/vcp_chip.gds match eco/base_fingerprint.txt (95296 cells, 556 rows, 58 layers)
    check-base: PASS build/vcp_chip_compact/final.def and build/vcp_chip_compact/vcp_chip_compact.gds match eco/compact_fingerprint.txt (65511 cells, 404 rows, 58 layers)
    check-masks: PASS layers that differ: Metal1.drawing (8/0), Metal2.drawing (10/0), Metal2.filler (10/22), Via1.drawing (19/0),
        Via2.drawing (29/0), Metal3.drawing (30/0), Metal3.filler (30/22), Via3.drawing (49/0), Metal4.drawing (50/0),
        Metal4.filler (50/22), Via4.drawing (66/0), Metal5.drawing (67/0), Metal5.filler (67/22)

That is the line of both comparisons, revision 2 against release 1.1 and
ECO 2 against the compact die, each against the rebuilt base by XOR and
against the fingerprint by layer hash.

The four final DEFs are byte-identical to those of the runs ``release_1_3``
and ``eco2`` (SHA-256 d1e93a8a, 5e55512a, 2bccd8f5 and a992c748).

Project checks
--------------

Every project check passed on each layout. Revision 2 keeps release 1.1's
placement and chains and ECO 2 the compact die's, so neither runs the
floorplan check again. ECO 2's scan check runs on its final DEF and follows
every chain through its hold gate.

================== ============== ============== ============== ==============
Check              Release 1.1    Revision 2     Compact die    ECO 2
================== ============== ============== ============== ==============
floorplan-check    PASS           (base's)       PASS           (compact's)
scan-check         PASS           (base's)       PASS           PASS, 8 gates
check-xprop        PASS, PASS     PASS, PASS     PASS, PASS     PASS, PASS
check-mbist-sim    PASS           PASS           PASS           PASS
check-r8           PASS           PASS           PASS           PASS
check-hold-buffers PASS 1.50%     PASS 1.50%     PASS 1.71%     PASS 1.71%
check-skew         PASS 0.167 ns  PASS 0.167 ns  PASS 0.115 ns  PASS 0.128 ns
check-utilization  PASS 53.9%     PASS 53.9%     PASS 65.9%     PASS 65.9%
check-spares       PASS           PASS, 19 used  PASS           PASS, 9 used
scan-sim           PASS           PASS           PASS           PASS
check-shift-ir     PASS 0.20%     PASS 0.20%     PASS 0.22%     PASS 0.22%
check-groute       PASS 0         PASS 0         PASS 0         PASS 0
check-fill-density PASS           PASS           PASS 2.14      PASS 2.14
================== ============== ============== ============== ==============

The skew and shift IR figures are the worst group at the slow corner and the
worst rail, and the fill figure the smallest margin in points.

ECO 2 beside the compact die
----------------------------

ECO 2's layout is byte-identical (DEF) to the one of run ``eco2``, and so
are its sign-off figures. ``make pad-power`` of the two release runs gives
the same three pads and -9.9837 mW as in that record.

======================== ============== ============== ================================================================================================================
Figure                   Compact die    ECO 2          Cause of a change for the worse
======================== ============== ============== ================================================================================================================
setup slack, func        +1.011 ns      +1.012 ns
setup slack, shift       +4.003 ns      +3.989 ns      the same path (lane 2's lane_result[18] to the signature), which no changed net joins; the 14 ps were not traced
hold slack               +0.072 ns      +0.072 ns
cells added, removed,    own layout     0, 0, 0, 0
moved, resized
nets rerouted            own layout     55
power, peak window       103.44 mW      93.45 mW
pads                     10.17 mW       0.18 mW
IR drop VSS / VDD, 1x    0.683 / 0.458% 0.683 / 0.458%
shift skew, group 1      0.115 ns       0.128 ns       the router jogged the root net of lane 1's collar clock gate
port skew, group 1       0.060 ns       0.072 ns       the same
wire length              2.378e6 um     2.382e6 um     the nine new nets
fill, smallest margin    2.14 points    2.14 points
======================== ============== ============== ================================================================================================================

Views
-----

``make views``, ``make eco-views``, ``make compact-views`` and ``make
eco2-views`` wrote the four sets of views into ``build/views``,
``build/views_vcp_chip_eco1``, ``build/views_vcp_chip_compact`` and
``build/views_vcp_chip_compact_eco2``. Each view GDS has the checksum of the
GDS that its sign-off run judged (ECO 2: 2344a2d5..., SHA-256). ECO 2's
``scan_chains.note`` says that the description is the compact die's,
unchanged (109d14e5...). Its functional and self-test constraints have no
false path on ``scan_out``, where the compact die's have one.

``make check-bad-inputs`` ended with exit 0 at 08:34, every check failing on
its bad input, among them the scan check in its hold-gate mode on the
compact die's final DEF, which has no gates.

Unchecked
---------

- ``make signoff`` at the release commit did not end with exit 0, because
  its fourth sign-off run was killed for memory; the run was repeated alone
  with the same command in the same build. The rule that replaces the
  stagger (a2e6b84) was not run through a whole ``make signoff``.
- The bad input of the compact fingerprint (a cell of the compact die moved
  by 480 nm) was added to ``check-bad-inputs`` after the release commit, at
  d6cf41e. Run alone on this build it failed as it must (run record
  ``eco2``).
- ECO 2's NAND2 and INV gate form was not built on a layout.
