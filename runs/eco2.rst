ECO 2: scan outputs held low outside test mode, on the compact die
==================================================================

In function every ``scan_out`` pin of the compact die repeated the last flop
of its chain, and its eight scan-out pads drew 9.98 mW of the 103.44 mW
peak-window power (``pad_power``). ECO 2 holds every scan output low while
``test_mode`` is low, as a metal-only change with spare cells on the compact
die's routed database (specification, section *ECO 2 on the compact die*).

The base is the compact die rebuilt from a clean clone of commit 304a741,
whose three layouts came out byte-identical to release 1.3's (final DEF
SHA-256 d1e93a8a, 5e55512a and 2bccd8f5). Before the stage runs, the rebuilt
compact die is checked against the committed fingerprint of release 1.3's
compact layout (``eco/compact_fingerprint.txt``, from the clean rebuild of
a4ef6b5 in the release run ``release_1_3``)::

  check-base: PASS build/vcp_chip_compact/final.def and build/vcp_chip_compact/vcp_chip_compact.gds
  match eco/compact_fingerprint.txt (65511 cells, 404 rows, 58 layers)

The stage was run at commit 9839221 and again, unchanged, at 7dfdbca, with
the same DEF byte for byte (SHA-256 a992c748). The sign-off run and the
project checks below were made on that layout.

Gates
-----

For each chain the stage reads the chain's last flop from the scan chain
description and traces the pad's net back through buffers and inverter
pairs to it. It then picks a spare MUX2 where the detour from the pad net's
driver to the pad is least, counting each micron from the gate to the pad as
a quarter micron of detour. Every chain found a MUX2 within the 250 um reach,
so the NAND2 and INV form was not needed. A first try that counted the
detour alone put chain 3's MUX2 next to the ``buf_2`` at the north end of its
route, where it drove 0.232 of its 0.3 pF limit at 1.97 ns of slew; the
weight moved it 315 um from the pad, at 0.120 pF and 1.02 ns.

========= ================= ============== ========= ============= =======================================================
Chain     Spare             Place (um)     Detour    To the pad    Net it takes (other loads)
========= ================= ============== ========= ============= =======================================================
0         S1 MUX2           (838, 871)     26 um     575 um        lane 0 ``operation[36]``, the flop's Q (5 functional loads)
1         S11 MUX2          (1216, 403)    0         305 um        ``net4626`` of a ``buf_16`` (1 functional load)
2         S25 MUX2          (1412, 403)    0         127 um        lane 1 collar ``b_bist_enable``, the flop's Q (1 buffer)
3         S2 MUX2           (1690, 569)    0         315 um        ``net6273`` of a ``buf_2``, shared with ``vital_out[3]``
4         S4 MUX2           (2698, 599)    48 um     298 um        lane 2 ``correction_5[17]``, the flop's Q (3 functional loads)
5         S19 MUX2          (2953, 614)    127 um    364 um        lane 2 ``use_acc_3``, the flop's Q (1 functional load)
6         S7 MUX2           (2103, 569)    0         369 um        ``net5295``, the pad's own branch
7         S15 MUX2          (2275, 403)    198 um    194 um        ``net4610``, the pad's own branch
========= ================= ============== ========= ============= =======================================================

``test_mode`` branch
--------------------

The selects hang on a new net, ``eco2_test_mode``, driven by the spare BUF4
of cluster S11 at (1216, 406), 180 um from the ``test_mode`` pad, whose
``p2c`` net it taps. The stage judges the branch with case analysis off, as
the flow judges held nets. One BUF4 passed on placement estimates, so no
group BUF4 was tried. On the extracted routes:

============== ====================== ===================== =========
Net            Slew (slow)            Capacitance           Fanout
============== ====================== ===================== =========
``_00612_``    0.202 of 1.200 ns      0.024 of 0.512 pF     2 of 8
eco2_test_mode 1.094 of 2.507 ns      0.567 of 1.200 pF     8 of 8
============== ====================== ===================== =========

Both are inside the Liberty limits with the 30% margin of held nets. The
gate outputs into the pads reach 0.435 to 1.548 ns of slew and 0.051 to
0.183 pF, against 2.5 ns and 0.3 pF.

Routing
-------

The stage removed the wires of 18 nets and added 9 (``eco2.nets.rpt``): the
eight old pad nets, the ``test_mode`` pad net, nine tie nets of the clusters
whose pins moved, the eight gate outputs and ``eco2_test_mode``. Incremental global routing left no gcell over capacity
(``eco2_overflow.rpt``: Metal2 to Metal5 0). Detailed routing ended with 0
violations. During it the global router found 2 antenna violations and
inserted 2 jumpers on 2 nets, the first time the jumper-only repair has run
in an ECO of this project. ``check_antennas`` then found 0 net and 0 pin
violations before fill, so no diode was needed.

Timing of the changed nets
--------------------------

``make eco2-timing`` times every load and output of each changed net in
``func`` and ``mbist`` and every scan output in ``shift`` and ``capture``, on
the compact die with its own constraints and on ECO 2 with the exception off,
with the stage's extracted parasitics. Setup is at the slow corner and hold
at the fast corner, in ns:

================================================== ===== ======= ======
Point                                              Check Compact ECO 2
================================================== ===== ======= ======
``vital_out[3]`` (func)                            setup 1.978   1.904
``vital_out[3]`` (func)                            hold  3.128   3.163
lane 0 ``write_row_2[1]`` D, via ``operation[36]`` setup 5.720   6.329
lane 0 ``write_row_2[1]`` D, via ``operation[36]`` hold  0.358   0.212
lane 2 ``use_acc_4`` D, via ``use_acc_3``          hold  0.277   0.245
other loads of chains 0, 1, 4 (worst)              setup 1.996   2.317
other loads of chains 0, 1, 4 (worst)              hold  0.432   0.304
``scan_out[0..7]`` in shift (worst)                setup 13.202  12.449
``scan_out[0..7]`` in shift (worst)                hold  2.304   2.444
design, func slow                                  setup 0.899   0.888
design, func fast                                  hold  0.073   0.074
================================================== ===== ======= ======

The functional nets of chains 0, 2, 4 and 5 lose the long wire to their pad,
so their loads see faster edges: setup gains up to 0.61 ns and hold loses up
to 0.17 ns, with every hold slack still above 0.2 ns. ``vital_out[3]`` loses
74 ps of its 2 ns of setup slack, as ``net6273`` was rerouted. The scan
outputs gain one MUX2 and lose up to 0.87 ns of their 13 to 15 ns of setup
slack in shift, and gain hold slack. The whole report is ``build/vcp_chip_compact_eco2/reports/eco2.timing.rpt``.

Masks
-----

``make eco2-masks`` compares ECO 2's GDS by XOR with the rebuilt compact
die's GDS and by layer hash with the fingerprint::

  check-masks: PASS layers that differ: Metal1.drawing (8/0), Metal2.drawing (10/0), Metal2.filler (10/22),
  Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Metal3.filler (30/22), Via3.drawing (49/0),
  Metal4.drawing (50/0), Metal4.filler (50/22), Via4.drawing (66/0), Metal5.drawing (67/0), Metal5.filler (67/22)

Metal1 differs by nine shapes that lie wholly over existing Metal1, so its
XOR is empty and only its hash differs. Every front-end layer, TopVia1,
TopMetal1, TopVia2, TopMetal2 and the pads' layers are unchanged.

Sign-off
--------

The sign-off run of ``vcp_chip_compact_eco2`` on this layout, with
``--record``::

  PASS  equiv        6 of 6 items passed, 78 s
          note: compared only with scan_en = 0, test_mode = 0
  PASS  exceptions   3 of 3 items passed, 116 s
  PASS  frozen       10 of 10 items passed, 145 s
  PASS  rtl          7 of 7 items passed, 687 s
  PASS  drc          3 of 3 items passed, 3264 s
  PASS  goals        8 of 8 items passed, 0 s
          note: nets_rerouted = 55, with no bound
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vcp_chip_compact_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The exceptions check passes with the ``scan_out`` exception off in ``func``
and ``mbist``, and no other entry of the configuration matched nothing, so
the port budget of ``scan_out`` in the functional modes stays as it is.
Equivalence and the RTL comparison hold ``test_mode`` low and compare every
``scan_out`` with the RTL's constant. The frozen table finds 0 cells added,
removed, moved or resized, and no change to the base layers, ports, pins,
pin order, outline, clock tree cells or the TopMetal layers.

Sign-off counts 55 rerouted nets, where the stage removed the wires of 18
existing nets and added 9. A net-by-net comparison of the two final DEFs
shows 47 existing nets with changed wires and the 9 new ones: the detailed
router also ripped up and rerouted 29 neighbours while it cleared the 20
violations of its first pass. Two of them
are clock nets, the root net of lane 1's collar clock gate
(``clknet_0__00631_``) and the root net of ``spi_sck``
(``clknet_0__00635_``). The tree's cells, places and sinks are unchanged, so
the frozen check passes, but the collar gate's flops now see their clock
13 ps later at the slow corner. Group 1's port skew in ``shift`` and
``capture`` (chain 2 ends on one of those flops) rose from 0.060 to 0.072 ns
of its 1.2 ns limit, and sign-off's clock skew figure from 0.145 to
0.159 ns. The project's shift skew check gives group 1 0.128 ns at the slow
corner and 0.079 ns at the fast corner, against 0.115 and 0.066 ns on the
compact die, of a 0.6 ns limit. Every other clock figure moved by less than
5 ps.

The collar gate's root net kept its route but for a jog of its Metal5 trunk
near x = 1452 to 1476 um, y = 801 um, where the router moved it to make way
for a new wire. On the ``spi_sck`` root a 10 um piece of its Metal5 trunk
that was drawn tapered is now drawn at the trunk's width, on the same path. We tried to hold the clock wires in two ways, each
a run of the stage in a scratch folder: dont_touch on all 950 clock nets
before detailed routing, and the clock nets given to the router as first
nets, which give way last. Both wrote the same DEF byte for byte, with the
same two clock nets changed, so this router does not hold them by either
means. Fixed wires are known to stall it and were not tried.

Power
-----

``make pad-power`` of the compact die's release run against ECO 2's run
finds three pads that differ, together -9.98 mW, the whole of the scan-out
pads' power:

=============== ================================== ========= ============ ======
Pad             Value set by (compact die)         Toggles   Compact      ECO 2
=============== ================================== ========= ============ ======
``scan_out[4]`` lane 2 ``correction_5[17]``        67.1 M/s  4.150 mW     0
``scan_out[5]`` lane 2 ``use_acc_3``               60.5 M/s  3.740 mW     0
``scan_out[0]`` lane 0 ``operation[36]``           33.8 M/s  2.094 mW     0
=============== ================================== ========= ============ ======

The power breakdown of the two runs (``make power-breakdown``), at the
typical corner over the same peak window of the workload:

=============================== =========== ===========
Figure                          Compact die ECO 2
=============================== =========== ===========
scan-out pads                   9.984 mW    0.000 mW
all pads                        10.166 mW   0.183 mW
peak-window power               103.441 mW  93.452 mW
worst drop VDD, 1x              0.458%      0.458%
worst drop VSS, 1x              0.683%      0.683%
=============================== =========== ===========

The other 0.18 mW of pad power is ``spi_miso`` and ``vital_out[0]``, which
switch in the workload, and every pad's leakage. The drops do not move,
because sign-off leaves the pads' own current out of the core grid's
analysis, and the core's power is unchanged within 0.02 mW. No figure of the
breakdown got worse. The ``pad_power_mw`` goal of at most 0.5 mW holds at
0.183 mW.

What was not checked
--------------------

- The NAND2 and INV form of the gate was not built on this layout, since
  every chain found a MUX2. The scan check was shown to pass on that form,
  and to fail on its faults, on test inputs made by reconnecting spares in
  a copy of the compact die's DEF.
- Which two nets took the antenna jumpers is not named in the router's log.
- The timing table above is the stage's own, from the place-and-route tool's
  timer with one parasitics file for both corners; sign-off's figures are
  those of the sign-off run.
