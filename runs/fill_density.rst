Fill density margins
====================

The signed-off GDS (layout built at commit 1ac468e) passed every density
rule of the kit's deck, but Activ and GatPoly stood less than half a point
above their global minimum, and the lowest 800 um window of Metal2 only 0.32
points above its own. A loss of 2,000 um2 of Metal2 in one core window, or
of 13,000 um2 of GatPoly over the die, would have broken a rule. The fill in
the GDS merge (``flow/gds.py``) was reworked at commit cdcf70a, and the GDS
was streamed again from the same ``final.def`` into ``build/fill/vcp_chip``.

Cause
-----

Without our fill, the cells, pads and SRAMs give 31.64% Activ and 10.04%
GatPoly. Our fill may only go where no cell is, which is 1.167 mm2 or 19.2%
of the die: the band inside the seal ring, the gaps between bond pads, the
core ring and the SRAM halos. The old tile (10.2 x 5 um, Activ 3.4 x 4.2,
GatPoly 4.6 x 4.2) covered only 49% of the free area with the two layers,
since its shapes kept 1.1 um apart and the tiles that did not fit left the
edges of each free patch empty.

The kit's metal fill keeps 1.5 um between its squares (2 um from Metal3 up)
and has no setting for it in batch mode. Between the core's wires it finds
little room, so the windows over the core had 14% drawn Metal2 and 11.5% of
fill.

Fix
---

Activ and GatPoly come in tiles of three sizes, each filling what the larger
ones left. Every tile holds one Activ and one GatPoly rectangle with half
the filler spacing on each side (0.21 um for Activ, 0.4 um for GatPoly), so
tiles of any size may abut. The large tile is 10.02 x 10.42 um with Activ
3.8 x 10 um and GatPoly 5 x 9.62 um, which covers 82% of its area, and the
two smaller tiles are 5.42 and 2.42 um tall. The two layers now cover 73% of
the free area. The free area itself grew from 1.104 to 1.167 mm2, since the
power grid's via cells in the top cell, which hold no front-end layer, no
longer keep fill out.

Activ cannot reach the middle of its window here. For 45% it would need
13.4 points of fill, which is 70% of the free area, and GatPoly would then
stay near 11%. The widths therefore share the tile so that both layers end
equally far above their minimum. Together they add 13.96 points, so each can
gain about (13.96 - 3.36 - 4.96) / 2 = 2.8 points above its bound.

For Metal1 and Metal2 our own squares go in first, 3 x 3 um and then
1 x 1 um, at the rules' 0.42 um spacing to wires and to each other, in the
core and the free area but not over the pads, the I/O cells or the SRAMs.
The kit's fill then runs as before and takes what is left. Both layers now
sit near the middle of their global window. Metal3 to Metal5, TopMetal1 and
TopMetal2 already sat near theirs with the kit's fill alone and are
unchanged.

Results
-------

Global figures are from the kit's density deck (``run_drc.py
--density_only``), which reported no marker on either GDS. Window figures
are the lowest and highest of the deck's 800 um windows (400 um steps, with
the extra row and column on the top and right edges), from
``scripts/fill_density.py``, whose global figures agree with the deck's
within 0.01 points. The margin is the distance to the nearer bound after the
change. GatPoly has no maximum. The density log of the run
``signoff_final`` shows 35.58% Activ and 15.37% GatPoly, because it read an
earlier stream of the GDS (its copy dates from 01:55, the GDS in
``build/drc/vcp_chip`` from 02:17 the same night).

========= ========== ===== ===== ====== ============= ============= ======
Layer     Rule       Min   Max   Middle Before        After         Margin
========= ========== ===== ===== ====== ============= ============= ======
Activ     AFil.g/g1  35    55    45     35.46         37.85         2.85
Activ     AFil.g2/g3 25    65    45     32.50-37.12   35.36-39.91   10.36
GatPoly   GFil.g     15    \-    \-     15.21         17.79         2.79
Metal1    M1.j/k     35    60    47.5   39.69         46.71         11.71
Metal1    M1Fil.h/k  25    75    50     31.59-42.12   37.93-53.35   12.93
Metal2    M2.j/k     35    60    47.5   40.02         49.80         10.20
Metal2    M2Fil.h/k  25    75    50     25.32-44.98   37.63-56.59   12.63
Metal3    M3.j/k     35    60    47.5   48.66         48.66         11.34
Metal3    M3Fil.h/k  25    75    50     32.32-52.32   32.32-52.32   7.32
Metal4    M4.j/k     35    60    47.5   48.95         48.95         11.05
Metal4    M4Fil.h/k  25    75    50     31.93-52.99   31.93-52.99   6.93
Metal5    M5.j/k     35    60    47.5   49.91         49.91         10.09
Metal5    M5Fil.h/k  25    75    50     37.30-52.58   37.30-52.58   12.30
TopMetal1 TM1.c/d    25    70    47.5   52.19         52.19         17.81
TopMetal2 TM2.c/d    25    70    47.5   44.52         44.52         19.52
========= ========== ===== ===== ====== ============= ============= ======

The GDS merge reports the added fill::

    Activ fill +6.21%, GatPoly fill +7.75% of the die, in 1167204 um2 of free area
    Metal fill on 8/22: +15.52% of the die
    Metal fill on 10/22: +21.82% of the die

Density check
-------------

``scripts/fill_density.py GDS`` prints the table above for any GDS and fails
when a layer has no shapes or any margin is under 2 points (``--margin``).
It takes about three minutes and is not yet part of ``make check``.
It passes on the new GDS. It fails on the signed-off GDS (Activ 0.45,
GatPoly 0.21 and the Metal2 windows 0.32 points) and on a copy of the new
GDS without its Activ and GatPoly fill, its bad input::

    check-fill-density: FAIL Activ AFil.g/g1 margin -3.36 under 2.00; GatPoly GFil.g margin -4.96 under 2.00

DRC
---

``signoff run signoff/vcp_chip.toml --only drc -D
results=build/fill/vcp_chip`` on the new GDS found nothing. It took
3,072 s against 1,886 s in the bond-pad run. The longest part was one deck
of the extra rules, run flat on one core, which took about 55 minutes
against 28. The run shared its four cores with the density runs, so how
much of that the added fill shapes cost is not known::

    PASS  drc          3 of 3 items passed, 3072 s

Its density log gives the same global figures as the table. The filler
rules of the deck's front-end and metal tables (AFil, GFil, MnFil) had
also been run alone on this GDS first, without a marker.

LVS
---

``signoff run ... --only lvs`` on the same GDS passed (25 of 25 items,
747 s), so the new fill adds no short and no device::

    PASS  lvs          25 of 25 items passed, 747 s

Not checked
-----------

The timing sign-off extracts parasitics from the DEF, which holds no fill, so
the denser Metal1 and Metal2 fill beside the core's wires is in no timing
figure, as the kit's sparser fill was not before. No other sign-off check
was run on the new GDS.
