DRC at the bond pads
====================

The first two whole sign-off runs failed drc on the bond pads alone, with the
same 10,290 markers. The fix is in the GDS merge (``flow/gds.py``, commits
3d341c3, b69de76 and 1ac468e), checked with ``signoff run ... -D
results=build/drc/vcp_chip --only drc`` on a layout built at 1ac468e (1,886 s).
That run gave ``drc_violations = 0`` on the kit's deck.

=================== ====== ===== ===================================================
Rule                Before After Cause
=================== ====== ===== ===================================================
Pad.kR              9,360  0     The platform's bond pad holds 144 TopVia2 inside its
                                 passivation opening (65 x 144).
Pad.fR_M3 to TM1    65     0     At the joint, the pad cell's bond strip is 3 um deep
                    each         where the rule wants 7 um of exit metal.
Pad.fR_TM2          107    0     The same joint, with gaps along the supply pads.
Pad.fR_M2           563    0     The same joint, with gaps and fingers of Metal2.
=================== ====== ===== ===================================================

Each bond pad is now a copy of the platform's pad without its TopVia2 array,
turned per side and set 7 um further out, with a 70 x 7 um exit strip on
Metal2 to TopMetal2 towards its pad cell and three rows of TopVia2 in the
strip. A Metal1 no-fill shape over each pad keeps the kit's metal fill out of
the openings (137,600 um2 of Metal1 fill had been under them).

A quick check of five windows of about 20 pads with the deck's pad rules
found 3,023 markers on the old GDS and none on the new one.

Density after the fix, against the minimum:

========= ====== ====== =======
Layer     Before After  Minimum
========= ====== ====== =======
Activ     35.65% 35.46% 35%
GatPoly   15.42% 15.21% 15%
Metal1    42.76% 39.69% 35%
Metal2    39.73% 40.02% 35%
========= ====== ====== =======

Activ and GatPoly keep less than half a point of margin. LVS was not part of
this run; it is in the next whole run.
