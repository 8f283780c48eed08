Release 1.5: make signoff that fits the machine, and the kit's antenna deck
===========================================================================

This record holds the release runs that led to release 1.5 and what each
found: the run of commit 46c0769, the first commit with the memory rule of
``make signoff``; the run of a220622, with budgets revised after it; the run
of d135de8; and the release run of 64a4e4b, whose budgets follow from the
three before it. **Release 1.5 is commit 64a4e4b.** No layout changed: the
four final DEFs of every run are byte-identical to release 1.4's (SHA-256
d1e93a8a, 5e55512a, 2bccd8f5 and a992c748 for release 1.1, revision 2, the
compact die and ECO 2).

Each release run cloned its commit into an empty folder, linked ``build/``
to an empty folder under ``/var/cache`` and ran ``make signoff``. Once its
queue had started, a second process ran ``make antenna`` beside it, at a
lower priority and with the highest OOM score, so that the kernel would end
it before anything else. After ``make signoff``, ``make signoff-release``
(the release bars through the same queue, each run with its own ``--out``)
ran beside ``make check-bad-inputs`` and the four views targets.

The run of 46c0769 found a fault in the antenna target (below). Commit
700945c mends it, and commit a220622 raises the memory budgets of the two
changes to what that run measured.

==================
The run of 46c0769
==================

make signoff
------------

``make signoff`` ended with **exit 0** at 12:49, 117 minutes after it
started. It rebuilt both bases to their fingerprints, built both metal-only
changes, ran every project check on the four layouts and both mask
comparisons, and the queue ran the four whole sign-off runs::

    SIGNOFF PASS vcp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_compact_eco2: 31 passed; not applicable: rebuilt, levels, faults

    check-base: PASS build/vcp_chip/final.def and build/vcp_chip/vcp_chip.gds match eco/base_fingerprint.txt (95296 cells, 556 rows, 58 layers)
    check-base: PASS build/vcp_chip_compact/final.def and build/vcp_chip_compact/vcp_chip_compact.gds match eco/compact_fingerprint.txt (65511 cells, 404 rows, 58 layers)

Both mask comparisons passed with only Metal1 to Metal5 and Via1 to Via4
changed, as in ``release_1_4``. Every project check passed on each layout,
with the figures of ``release_1_4``: hold cells 1.50% and 1.71%, shift skew
0.167, 0.167, 0.115 and 0.128 ns (worst group, slow corner), utilization
53.9% and 65.9%, shift IR drop 0.20% and 0.22%, no global-route overflow,
fill at least 2.00 points inside the deck's bounds, the scan check and the
scan simulation passing on all four.

The memory rule
---------------

A run starts only when the memory available (``MemAvailable``), less what the
runs in progress may still take up to their budgets, holds the new run's
budget and a margin of 4 GiB; never more runs than the cores give at the
pinned four threads (15 // 4 = 3); revision 2's run after release 1.1's and
ECO 2's after the compact die's; every run with an OOM score of 500. The
queue samples each run's whole process tree (the resident memory of every
process under it) every 5 seconds, and the rest of the build's tree beside
it. The machine has 15 cores and 47.2 GiB.

``make signoff``, budgets of 46c0769::

    run                           start      end minutes peak GiB budget  exit
    vcp_chip                   11:30:48 12:13:47    43.0     13.3   14.0  0
    vcp_chip_eco1              12:13:47 12:49:33    35.8     14.4   14.0  0
    vcp_chip_compact           11:30:48 12:07:31    36.7     12.5   13.0  0
    vcp_chip_compact_eco2      12:07:31 12:41:07    33.6     13.5   13.0  0
    rest of the build peak 2.4 GiB
    machine 15 cores, 47.2 GiB

The release bars::

    run                           start      end minutes peak GiB budget  exit
    vcp_chip                   12:49:34 13:11:43    22.2     11.5   14.0  0
    vcp_chip_eco1              13:11:43 13:31:01    19.3     12.7   14.0  0
    vcp_chip_compact           12:49:34 13:10:18    20.7     10.2   13.0  0
    vcp_chip_compact_eco2      13:10:18 13:29:41    19.4     11.0   13.0  0

Two runs at a time ran throughout, since each change waits for its base: at
each start the headroom was between 28.9 and 46.8 GiB, against the 17 or 18
GiB asked. The third slot was never used. Beside the sign-off runs, two
antenna deck runs of about 3.2 GB each and the project checks (2.4 GiB at
their peak) ran the whole time, and memory never ran out.

Revision 2's and ECO 2's runs had taken their bases' budgets, and went 0.4
and 0.5 GiB over them; the queue said so at the end (``over their measured
peak: vcp_chip_eco1 vcp_chip_compact_eco2``). The margin held the difference.
Commit a220622 sets the budgets to the highest peak of two whole runs,
rounded up: 14 GiB for release 1.1, 15 for revision 2, 13 for the compact
die and 14 for ECO 2 (release 1.4's layouts gave 13.6 and 12.7 GiB for the
two bases in the measuring runs of the previous commit).

With those budgets (a220622) a run starts only with 19 GiB available (revision 2's 15
and the margin). The least memory on which ``make signoff`` runs the four
levels one at a time is therefore 19 GiB available to the build when each
run starts, with the project checks' 2.4 GiB beside the first runs: about
22 GiB free on the machine. The measured need of one run with the checks
beside it is 14.4 + 2.4 = 16.8 GiB. With less than 19 GiB available and no
run in progress, the queue waits two hours and then fails the target.

The peaks are samples 5 seconds apart, so a shorter spike would be missed.

Release bars, views and bad inputs
----------------------------------

The release bars gave ``SIGNOFF PASS`` for the four, with the same counts as
the whole runs, each noting that the kit's extra DRC rules are not run in a
release of over 10,000 cells. ``make views``, ``make eco-views``, ``make
compact-views`` and ``make eco2-views`` ended with exit 0. ``signoff/pending``
is empty and there is no ``tb/pending``.

``make check-bad-inputs`` ended with exit 2, and ``make antenna`` failed on
all eight of its runs, for one cause: the kit's deck reads a relative report
path from the folder of the GDS, not from the working folder, so each run
judged the layout to the end (24 to 38 minutes) and then could not write its
report. KLayout still ended with exit 0; the target's move of the report
failed, and the report script then failed on the missing report, as it
must. Every other case of ``check-bad-inputs`` had failed on its bad input,
as it must, before the antenna case stopped the target. Commit 700945c gives
the deck both paths in full.

==================
The run of a220622
==================

On the same build, with the checkout moved to a220622 (which changes no
layout step), ``make antenna ANTENNA_JOBS=4`` ended with exit 0 at 14:28:
0 markers on all 31 rules of the deck, in both forms, on all four layouts,
each deck run taking 12 to 16 minutes (``antenna``). ``make
check-bad-inputs`` ran beside it and ended with **exit 0** at 14:20, every
case failing on its bad input as it must, the antenna case among them::

    antenna one kit: FAIL 7 markers on 1 nets, 7 failing, deck 798 s
    antenna one strict: FAIL 7 markers on 1 nets, 7 failing, deck 733 s

A clean clone of a220622, with ``build/`` linked to an empty folder under
``/var/cache``, started ``make signoff`` at 14:06 while the antenna runs
went on. It ended with **exit 0** at 16:07, with ``SIGNOFF PASS`` for
the four (30, 31, 30 and 31 checks), both fingerprints matching, both mask
comparisons passing, every project check passing, and the same four final
DEFs. Every run stayed inside its new budget::

    run                           start      end minutes peak GiB budget  exit
    vcp_chip                   14:40:46 15:26:21    45.6     13.8   14.0  0
    vcp_chip_eco1              15:26:21 16:06:58    40.6     14.6   15.0  0
    vcp_chip_compact           14:40:46 15:21:45    41.0     12.7   13.0  0
    vcp_chip_compact_eco2      15:21:45 15:59:32    37.8     13.3   14.0  0
    rest of the build peak 2.4 GiB
    machine 15 cores, 47.2 GiB

Release 1.1's run came within 0.2 GiB of its budget (13.3, 13.6 and 13.8 GiB
in three whole runs); the margin of 4 GiB is what covers such spread. The
release bars, views, ``make check-bad-inputs`` and ``make antenna`` were not
run on this clone.


==================
The run of d135de8
==================

Commit d135de8 changes only a comment of the Makefile, so this was a
release run of a220622's rule and budgets on a clean clone (build folder
empty at 16:30:30). ``make signoff`` ended with **exit 0** at 18:30:47,
with ``SIGNOFF PASS`` for the four (30, 31, 30 and 31 checks), both
fingerprints matching, both mask comparisons passing and every project check
passing. The queue's table::

    run                           start      end minutes peak GiB budget  exit
    vcp_chip                   17:06:56 17:51:20    44.4     13.9   14.0  0
    vcp_chip_eco1              17:51:20 18:30:47    39.4     15.1   15.0  0
    vcp_chip_compact           17:06:56 17:45:54    39.0     12.6   13.0  0
    vcp_chip_compact_eco2      17:45:54 18:24:57    39.0     13.5   14.0  0
    rest of the build peak 2.4 GiB
    machine 15 cores, 47.2 GiB
    signoff-queue: over their measured peak: vcp_chip_eco1

Revision 2's run went 0.1 GiB over its budget of 15 GiB, inside the margin,
and release 1.1's came within 0.1 GiB of its 14. ``make check-bad-inputs``
then ended with exit 0 at 19:13:15, every case failing on its bad input,
and ``make views``, ``make eco-views``, ``make compact-views`` and ``make
eco2-views`` with exit 0 between 19:13:23 and 19:13:53. Beside them, the
decks of the bad input, the release bars and the antenna runs briefly loaded
the machine to 29 on 15 cores.

The machine was shut down at about 19:17, before the release bars and the
antenna runs of that clone had ended, and their results went with it: they
are not counted here.

Commit 64a4e4b then sets each budget to the highest whole-tree peak of the
three runs (13.9, 15.1, 12.7 and 13.5 GiB) plus 1 GiB, rounded up to a whole
GiB: 15 GiB for release 1.1, 17 for revision 2, 14 for the compact die and 15
for ECO 2, with 17 for a level not named. The extra GiB covers the 5 second
sampling and the spread of up to 0.7 GiB between whole runs of one level.

========================================
The release run of 64a4e4b (release 1.5)
========================================

This run went on a machine laid anew: an empty ``/var/cache`` and a clean
clone of 64a4e4b, ``build/`` linked to an empty folder under it, started at
19:49:05. The machine again gives 15 cores and 47.2 GiB, but every step
took longer than in the earlier runs: the part of ``make signoff`` before
the queue (the CI checks and the four layouts) took 69 minutes (36 in the
run of d135de8), and the sign-off runs 55 to 69 minutes (39 to 44).

``make signoff`` ended with **exit 0** at 23:10:16, 3 hours 21 minutes after
it started. It rebuilt both bases to their fingerprints, built both
metal-only changes, ran every project check on the four layouts and both
mask comparisons, and the queue ran the four whole sign-off runs::

    SIGNOFF PASS vcp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_compact_eco2: 31 passed; not applicable: rebuilt, levels, faults

    check-base: PASS build/vcp_chip/final.def and build/vcp_chip/vcp_chip.gds match eco/base_fingerprint.txt (95296 cells, 556 rows, 58 layers)
    check-base: PASS build/vcp_chip_compact/final.def and build/vcp_chip_compact/vcp_chip_compact.gds match eco/compact_fingerprint.txt (65511 cells, 404 rows, 58 layers)

Both mask comparisons passed with only Metal1 to Metal5 and Via1 to Via4
changed. Every project check passed on each layout, with the figures of
``release_1_4``: hold cells 1.50% and 1.71%, shift skew 0.167, 0.167, 0.115
and 0.128 ns (worst group, slow corner), utilization 53.9% and 65.9%, shift
IR drop 0.20% and 0.22%, no global-route overflow, fill at least 2.00 points
inside the deck's bounds, the scan check and the scan simulation passing on
all four. The queue's table (``build/signoff/memory.txt``) and its log::

    run                           start      end minutes peak GiB budget  exit
    vcp_chip                   20:58:10 22:07:24    69.2     13.1   15.0  0
    vcp_chip_eco1              22:07:24 23:10:16    62.9     14.9   17.0  0
    vcp_chip_compact           20:58:10 21:59:12    61.0     12.7   14.0  0
    vcp_chip_compact_eco2      21:59:12 22:54:44    55.5     13.3   15.0  0
    rest of the build peak 2.4 GiB
    machine 15 cores, 47.2 GiB

    signoff-queue: vcp_chip started at 20:58:10, headroom 46.7 GiB after 0.0 GiB kept for runs in progress
    signoff-queue: vcp_chip_compact started at 20:58:10, headroom 31.7 GiB after 15.0 GiB kept for runs in progress
    signoff-queue: vcp_chip_compact_eco2 started at 21:59:12, headroom 29.1 GiB after 7.9 GiB kept for runs in progress
    signoff-queue: vcp_chip_eco1 started at 22:07:24, headroom 28.4 GiB after 9.4 GiB kept for runs in progress

Every run stayed inside its budget, by 1.1 GiB (ECO 2) to 2.1 GiB (revision
2), and the queue named none as over. Two runs at a time ran throughout;
the third slot was not used, since each change waits for its base. Beside
them, the antenna runs (two deck runs at a time) and, for part of the
time, two deck runs on the new antenna bad input (``antenna``) ran at lower
priorities.

After ``make signoff``, ``make signoff-release`` ended with **exit 0** at
00:31:17, the release bars giving ``SIGNOFF PASS`` for the four with the
same counts, each noting that the kit's extra DRC rules are not run in a
release of over 10,000 cells::

    SIGNOFF PASS vcp_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vcp_chip_compact_eco2: 31 passed; not applicable: rebuilt, levels, faults

    run                           start      end minutes peak GiB budget  exit
    vcp_chip                   23:10:17 23:53:39    43.4     11.5   15.0  0
    vcp_chip_eco1              23:53:39 00:31:17    37.6     12.5   17.0  0
    vcp_chip_compact           23:10:17 23:51:43    41.4     10.7   14.0  0
    vcp_chip_compact_eco2      23:51:43 00:28:51    37.1     11.0   15.0  0

Beside them, ``make check-bad-inputs`` ended with **exit 0** at 00:27:03,
every case failing on its bad input as it must, the antenna case among
them::

    antenna one kit: FAIL 7 markers on 1 nets, 7 failing, deck 2555 s
    antenna one strict: FAIL 7 markers on 1 nets, 7 failing, deck 2460 s

and ``make views``, ``make eco-views``, ``make compact-views`` and ``make
eco2-views`` each ended with exit 0 by 00:28:20. ``make antenna``, started beside ``make signoff`` at 20:58, ended with exit 0
at 00:34:02: 0 markers on all 31 rules, in both forms, on all four layouts
(``antenna``).
``signoff/pending`` is empty and there is no ``tb/pending``.

The memory rule of release 1.5
------------------------------

A run starts only when the memory available (``MemAvailable``), less what
the runs in progress may still take up to their budgets, holds the new run's
budget and a margin of 4 GiB; never more runs than the cores give at the
pinned four threads (15 // 4 = 3); revision 2's run after release 1.1's and
ECO 2's after the compact die's; every run with an OOM score of 500. The
budgets are 15 GiB for release 1.1, 17 for revision 2, 14 for the compact
die and 15 for ECO 2. Whole-tree peaks measured in the four release runs::

    run                    46c0769  a220622  d135de8  64a4e4b  budget (GiB)
    vcp_chip                  13.3     13.8     13.9     13.1      15
    vcp_chip_eco1             14.4     14.6     15.1     14.9      17
    vcp_chip_compact          12.5     12.7     12.6     12.7      14
    vcp_chip_compact_eco2     13.5     13.3     13.5     13.3      15
    rest of the build          2.4      2.4      2.4      2.4

The machine has 15 cores and 47.2 GiB. The least memory on which ``make
signoff`` runs the four levels one at a time is 21 GiB available when each
run starts (revision 2's budget and the margin), with the project checks'
2.4 GiB beside the first runs: about 24 GiB free on the machine. The
measured need of one run with the checks beside it is 15.1 + 2.4 = 17.5 GiB.
With less than 21 GiB available and no run in progress, the queue waits two
hours and then fails the target. The peaks are samples 5 seconds apart, so
a shorter spike would be missed.

Unchecked
---------

- The third queue slot has not been used in a run, since each change waits
  for its base.
- The release bars and antenna runs of d135de8's clone ended with the
  machine, unseen.
- ``make antenna`` is not part of ``make signoff``; it ran beside it.
