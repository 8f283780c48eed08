Sign-off of the compact die with its figures recorded
=====================================================

The compact die rebuilt at commit d57d282 has the same DEF as the layout of
``compact_first`` (the files compare equal) and a new GDS with its own
front-end fill tiles. We ran the whole sign-off of ``vcp_chip_compact`` on it
with ``--record``, so that ``runs/signoff.csv`` holds the compact die's main
figures, and ran every project check again (``make compact-check``).

Result::

    PASS  slack        84 of 84 items passed, 54 s
    PASS  lvs          25 of 25 items passed, 775 s
    PASS  ir           2 of 2 items passed, 851 s
    PASS  drc          3 of 3 items passed, 1537 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS vcp_chip_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check passed, among them::

    check-utilization: PASS 65.9% in final.def (478330 um2 of 28252 cells, 364 of them spares of 4776 um2, and 906630 um2 of SRAMs over 2100132 um2 of core), 64% at the start
    check-skew: PASS shift skew at the slow corner: tck_g0 0.070, tck_g1 0.115, tck_g2 0.104, tck_g3 0.079 ns, limit 0.6 ns (final.def)
    check-shift-ir: PASS worst drop at 1.25 times shift power, slow corner 1.08 V: VDD 0.22%, VSS 0.16%, limit 2.0%
    check-groute: PASS no gcell over the reduced capacity (Metal2 0, Metal3 0, Metal4 0, Metal5 0)
    check-fill-density: PASS every margin at least 2.00 points
    GatPoly    GFil.g        15.00      -       -   17.14   17.14    2.14
    Activ      AFil.g/g1     35.00  55.00   45.00   37.15   37.15    2.15

Its main figures beside revision 2's (``release_1_2``). The power split of
revision 2 comes from a power-only sign-off run on its layout rebuilt at
commit f71d4d2.

======================== ============== ==============
Figure                   Revision 2     Compact die
======================== ============== ==============
setup slack              +0.532 ns      +1.011 ns
hold slack               +0.075 ns      +0.072 ns
power, peak window       101.05 mW      103.44 mW
of it clock tree         8.89 mW        9.59 mW
of it pads               8.45 mW        10.17 mW
IR drop VSS / VDD, 1x    0.640 / 0.48%  0.683 / 0.46%
wire length              2.583e6 um     2.378e6 um
placed cells             28,545         28,252
utilization              53.9%          65.9%
hold cells               1.50%          1.71%
shift skew, worst        0.167 ns       0.115 ns
======================== ============== ==============

The shorter buses along the die give setup 0.48 ns more and 8% less wire.
The clock tree was built anew on a denser die and takes larger drivers
(126 ``buf_16`` and 172 ``buf_8`` against 68 and 81), so its power rises by
0.70 mW although its wire capacitance is 4% lower. The pads draw 1.71 mW
more, traced afterwards in run record ``pad_power`` to scan-out pads that repeat busier chain-end flops in function. The worst VSS node lies in the gap
beside lane 1's upper variable SRAM (1431, 752 um), where the denser cells
draw more current per strap. Hold fell by 3 ps and the hold cells rose to
1.71%, both with ample margin.

The views (``make compact-views``) were written into
``build/views_vcp_chip_compact``: GDS with its checksum, netlists with and
without supply pins, LEF, Liberty and SPEF of each corner, SDC of each mode
and the chain description.
