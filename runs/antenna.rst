The kit's antenna deck on the four layouts
==========================================

The router's antenna check and sign-off's ``antenna`` check read the LEF, and
the pad cells' LEF gives no antenna values, so until now the nets into the
output pads' core-side inputs (``c2p``) were judged by nothing
(``route_first``). The sign-off command's notes on closing (section
*ihp-sg13g2*) say that the kit's antenna deck, run on the GDS, sees such
antennas, and that the deck as the kit ships it passes most of those it
should flag, since it counts a net as protected once any diffusion joins it,
even through a higher metal. The notes give a stricter form, which counts a
layer's area against the gate unless diffusion is already joined at that
layer, and allow a ratio of up to 220 against the limit of 200 to stand
there.

``make antenna`` runs both forms on the GDS of each of the four sign-off
layouts: release 1.1 (``vcp_chip``), revision 2 (``vcp_chip_eco1``), the
compact die (``vcp_chip_compact``) and ECO 2 (``vcp_chip_compact_eco2``). The
kit's form is read from ``$PDK_ROOT`` at run time, and
``scripts/antenna_strict.py`` writes the stricter form into
``build/antenna/strict.drc`` with three edits of the kit's text, each of
which must match once or the target stops. ``scripts/antenna_report.py``
reads each report, lists every rule with its limit and number of markers,
and places each marker in the DEF: the instance whose outline holds it, that
instance's nearest input pin, the pin's net, and the gate's kind (an output
pad's ``c2p`` input, an SRAM pin or a standard cell). The target fails on
any marker of the kit's form, on a stricter-form marker more than 10% over
its limit or with no ratio to judge (Ant.a, Ant.c), on a deck that stops,
and on a report that is missing or has an entry it cannot read.

Run
---

Commit a220622 ran ``make antenna ANTENNA_JOBS=4`` (four deck runs at once,
four threads each) on the build of the release run of 46c0769
(``release_1_5``), whose four final DEFs are byte-identical to release
1.4's. The GDS are that build's. ``make check-bad-inputs`` ran beside it.

Results
-------

Both forms on each layout, with the deck's run time (four runs at once on
15 cores, beside the bad-input check) and its last memory figure:

======================== ====== ================== ====== ======== ==================
Layout                   Form   Markers (31 rules) Over   Run time Memory
======================== ====== ================== ====== ======== ==================
release 1.1              kit    0                  0      948 s    3.2 GB
release 1.1              strict 0                  0      860 s    1.9 GB
revision 2               kit    0                  0      794 s    3.3 GB
revision 2               strict 0                  0      756 s    1.9 GB
compact die              kit    0                  0      751 s    3.2 GB
compact die              strict 0                  0      710 s    1.9 GB
ECO 2                    kit    0                  0      838 s    3.2 GB
ECO 2                    strict 0                  0      826 s    1.9 GB
======================== ====== ================== ====== ======== ==================

``make antenna`` ended with exit 0 at 14:28, 28 minutes after it started.
Each report's first line reads, for example::

    antenna vcp_chip_compact_eco2 kit: PASS 0 markers on 0 nets, 0 failing, deck 838 s
    antenna vcp_chip_compact_eco2 strict: PASS 0 markers on 0 nets, 0 failing, deck 826 s

The GDS judged have SHA-256 84d93b28, a1c62e1d, 134b5b52 and 4c51b6b5 (in
the order of the table), the same files as that build's views. They differ
from release 1.4's GDS only in their time stamps, as every rebuild does
(``rebuild_upkeep``). In the release run of 46c0769, where the runs went two
at a time beside the sign-off runs, the same decks took 24 to 38 minutes.

In the release run of 64a4e4b
-----------------------------

The release run of 64a4e4b (release 1.5, ``release_1_5``) ran ``make antenna
ANTENNA_JOBS=2`` on its own clean clone, from 20:58, once ``make signoff``
had built the four layouts, beside the sign-off runs and then the release
bars, at a lower priority. The antenna target and the deck have not changed
since a220622. Its GDS have SHA-256 04977bf8, 380806a6, 1e998d14 and 4e3439ee
(differing from the files above only in their time stamps), and its DEFs
are the same files as release 1.4's. Two deck runs at a time, four threads
each, on a machine where every step took longer than before:

======================== ====== ================== ====== ======== ==================
Layout                   Form   Markers (31 rules) Over   Run time Memory
======================== ====== ================== ====== ======== ==================
release 1.1              kit    0                  0      3378 s   3.2 GB
release 1.1              strict 0                  0      3283 s   1.9 GB
revision 2               kit    0                  0      2890 s   3.2 GB
revision 2               strict 0                  0      2756 s   1.9 GB
compact die              kit    0                  0      2213 s   3.2 GB
compact die              strict 0                  0      1701 s   1.9 GB
ECO 2                    kit    0                  0      5031 s   3.2 GB
ECO 2                    strict 0                  0      4520 s   1.8 GB
======================== ====== ================== ====== ======== ==================

``make antenna`` ended with exit 0 at 00:34:02, 3 hours 36 minutes after it
started, with 0 markers on all 31 rules of every report, as in the first
run::

    antenna vcp_chip kit: PASS 0 markers on 0 nets, 0 failing, deck 3378 s
    antenna vcp_chip strict: PASS 0 markers on 0 nets, 0 failing, deck 3283 s
    antenna vcp_chip_eco1 kit: PASS 0 markers on 0 nets, 0 failing, deck 2890 s
    antenna vcp_chip_eco1 strict: PASS 0 markers on 0 nets, 0 failing, deck 2756 s
    antenna vcp_chip_compact kit: PASS 0 markers on 0 nets, 0 failing, deck 2213 s
    antenna vcp_chip_compact strict: PASS 0 markers on 0 nets, 0 failing, deck 1701 s
    antenna vcp_chip_compact_eco2 kit: PASS 0 markers on 0 nets, 0 failing, deck 5031 s
    antenna vcp_chip_compact_eco2 strict: PASS 0 markers on 0 nets, 0 failing, deck 4520 s

The run times are three to six times the first run's, since here the decks
shared the machine with two sign-off runs and, for ECO 2's, with the release
bars, the bad-input decks and a CI run. In the same release run ``make
check-bad-inputs`` ended with exit 0, its antenna case failing in both forms
as it must (7 markers on 1 net each, decks of 2555 and 2460 s).

The 31 rules of each report are Ant.a (GatPoly over field oxide, 200),
Ant.c (contact, 20), Ant.g (diode size, 0.16 um2), Ant.h and Ant.i (diodes
in the wrong well), Ant.b and Ant.e for each of Metal1 to TopMetal2
(cumulative metal area without a diode, 200, and with one, 20,000), and
Ant.d and Ant.f for each of Via1 to TopVia2 (20 and 500). Every rule has no
marker on every layout in both forms, so no net breaks a limit, none stands
under the 10% allowance, and no output pad input, SRAM pin or standard cell
gate is named.

ECO 2, the die in production
----------------------------

No net of ECO 2's layout breaks a limit in either form, so there is nothing
to cure: no jumper, no shorter route, no spare cell and no new layout. Had
a net broken a limit, the cure with metal alone would have been a jumper to
a higher layer near the gate (which the router's repair already gave 2 nets
of this change, ``eco2``) or a shorter route, in a metal-only change of
ECO 2's kind; only a ratio that jumpers cannot bring under the limit would
need a diode, which a metal-only change can take only from a spare
antenna cell, and the layout has none among its spares.

The nets into the output pads' inputs
-------------------------------------

The route record feared that a long route into an output pad's ``c2p``
input could break the rule unseen. ``scripts/antenna_pad_probe.py`` measured
what the deck sees on such a net, on ECO 2's GDS and DEF of the release run
of 64a4e4b (``release_1_5``), at ``u_pad_mbist_done``
(``sg13g2_IOPadOut16mA``), whose net ``_00992_`` comes down on Metal4 and
reaches the pin through Via3. Joined to the pin up to Metal2 (through Via1,
Metal1 and contacts), the pad holds 3.66 um2 of gate and 4.50 um2 of
source/drain diffusion. The deck counts any such diffusion of over 0.16 um2
as a diode, so both forms treat the net as protected from Metal1 up: the kit's
form judges it against the protected limit (Ant.e, 20,000), and the stricter
form counts no layer of it at all.

To see that on the deck itself, the probe added a Metal2 strip of 2 x 500 um
to the pin (1,062 um2 on the island, 290 times the pad's gate area, over the
unprotected limit of 200) and wrote a clip of the pad and the strip. Both
forms gave 0 markers on all 31 rules on that clip (4.5 minutes each, one
thread, beside the release run); without the strip the island holds 53.8 um2
of Metal2 (14.7 times the gate). A strip on that net therefore cannot make
the deck fail below 20,000 times the pad's gate area (about 73,000 um2 of
metal), and the bad input below is a gate of its own inside the pad instead.
The probe ran on this one pad; the other output pads are the same cell.

Bad input
---------

``make check-bad-inputs`` copies ECO 2's GDS and adds one gate whose only
load is a 589 um strip of Metal1, in the empty band between the south pads
and the core rows (the script stops if that band is not empty). Both forms
fail on it, and the case checks both verdict lines::

    antenna one kit: FAIL 7 markers on 1 nets, 7 failing, deck 798 s
    antenna one strict: FAIL 7 markers on 1 nets, 7 failing, deck 733 s

The seven markers are Ant.b on Metal1 to TopMetal2 with a ratio of 1359.9
against 200, at a gate outside every instance of the DEF. The gate lies in
no instance, so this case does not exercise the placement of a marker in
the DEF. That was shown by hand, on a small GDS with the same gate and
a DEF that puts an output pad over it: the report named the net, the pad's
``c2p`` pin and "output pad input". On the same report with the ratios set
by hand, 215 stood and 225 failed in the stricter form.

After release 1.5, the bad input gains a second gate of the same kind inside
``u_pad_mbist_done``, in the band along its core-side edge that is empty on
Activ, GatPoly, Cont and Metal1 (the script reads the pad's place from the
DEF and stops if any box it draws in is not empty), with its 589 um strip of
Metal1 leaving the pad into the empty band above it. The case now also
requires both reports to place that gate in the pad, at its ``c2p`` input,
on the DEF's net of that pin, and to give the first gate as outside every
instance. On ECO 2's GDS of the release run of 64a4e4b, the two deck runs
on that input, beside the release run (two threads each, at the lowest
priority), gave (the net lines shortened)::

    antenna one kit: FAIL 14 markers on 2 nets, 14 failing, deck 3176 s
    _00992_     Ant.b_Metal1   1386.2  200.0  1  output pad input u_pad_mbist_done/c2p, fails
    -           Ant.b_Metal1   1359.9  200.0  1  outside every instance -/-, fails
    antenna one strict: FAIL 14 markers on 2 nets, 14 failing, deck 2942 s
    _00992_     Ant.b_Metal1   1386.2  200.0  1  output pad input u_pad_mbist_done/c2p, fails
    -           Ant.b_Metal1   1359.9  200.0  1  outside every instance -/-, fails

The report places the new gate 7.11 um from the pin. With the pad moved
500 um in a copy of the DEF, the report gave one net outside every instance,
and the case's test for the pad's line failed on it, as it must. These
commands ran by hand on that build; ``make check-bad-inputs`` with the new
case has not run as a whole.



In the release run of 46c0769 both forms ended without a report on every
layout and on the bad input: the deck takes a relative report path from the
GDS's folder. The target failed, as it must on a missing report, and
commit 700945c gives the deck both paths in full.

Not checked
-----------

- The deck judges only what the GDS holds; it does not know which pins the
  board drives, so an input pad's ``p2c`` net is judged like any other.
- A strip on the net into an output pad's input does not fail the deck,
  since the pad's own diffusion protects the net (above); it was tried on a
  clip of one pad, not on the whole GDS.
- The new bad input's case ran by hand, not yet in a whole ``make
  check-bad-inputs``.
