ECO 1: revision 2 on release 1.1's routed database
==================================================

Revision 2 rejects a COMMIT decoded while a swap is pending and reads 0x02
in the ID's version field (*Interface of mahonia-VCP*, section *Revision 2*).
It was cut as a metal-only change on release 1.1's routed database. The run
was made at commit 1c812a3 on a base rebuilt from an empty folder at the
commits before it, whose layout matched release 1.1's fingerprint
(``check-base: PASS ... 95296 cells, 556 rows, 58 layers``). The stage was
run again at a5a0a97, after a change to the script's layout only, and wrote
the same DEF and netlist byte for byte.

Changed registers
-----------------

``make eco-diff`` runs the equivalence checker on release 1.1's and revision
2's synthesized netlists with registers paired by name. It found six
registers whose next state differs, all in the host interface:
``commit_request``, ``rejected``, ``write_rejected``, ``read_valid``,
``read_data[8]`` and ``read_data[9]``. The ECO stage stops if the registers
that it patches are not exactly these.

Gate-level change
-----------------

We wrote each new next state from the old one, which is the net on the
register's D pin, left as it is, and a few register outputs. For
``commit_request`` the old D already holds the reset, the accepted register
write, the address 0x05 and data bit 0. So old D and ``commit_pending`` is
exactly the rejected COMMIT of revision 2 (R), and no copy of the decode is
needed. While the ID is selected (address 0x00, no memory capture) the old D
of ``read_data[8]`` is the reset term and that of ``read_data[9]`` is 0, so
the two bits swap their old D.

================== ============================================= ==========================
Register           New D                                         Gates
================== ============================================= ==========================
commit_request     old D and not ``commit_pending``              INV, NOR2
rejected           old D or R                                    NAND2 (R inverted), INV, NAND2
write_rejected     old D or R                                    INV, NAND2
read_valid         R ? ``read_wait[2]`` : old D                  MUX2
read_data[8]       ID selected ? old D of bit 9 : old D          MUX2
read_data[9]       ID selected ? old D of bit 8 : old D          MUX2
(ID selected)      address[7:0] = 0 and not ``read_wait[2]``     4 NOR2, 2 NAND2, NOR2, INV, NOR2
================== ============================================= ==========================

That is 19 gates: 7 NOR2, 5 NAND2, 4 INV and 3 MUX2. The table in
``flow/eco.tcl`` lists them with their inputs.

Spares and routing
------------------

Each gate takes the nearest free spare of its function to the registers
that it reaches, and to the spares already taken for its inputs. The ID path
has the least slack and is placed first. An ``a21oi`` with A2 on its high tie
serves as a NOR2.

======= ======================================= =========================
Cluster Gates                                   Distance to their target
======= ======================================= =========================
S9      8 (address decode, ``read_data[8]``)    29 to 126 um
S8      5 (ID select, ``read_data[9]``)         155 to 237 um
S6      5 (COMMIT rejection, ``read_valid``)    94 to 248 um
S21     1 (``write_rejected``)                  228 um
======= ======================================= =========================

The spares' inputs left their tie nets, their outputs got 19 new nets, and
the six registers took their new D. Wires were removed from the 26 nets
whose pins changed (the six old D nets, the ten register outputs, and ten
tie nets), so 45 nets were routed again: incremental global routing, then
detailed routing, in which the router routed only those nets. The global
routing grid carried the usage of every net (Metal3 144,789 of 223,938
sampled tracks, against 148,769 on release 1.1's own global routes), and no
gcell ended over its capacity. Detailed routing ended with 0 violations, and
the antenna check after it, before any fill, found 0 violations, so no
jumper was needed. The jumper-only repair round in the script was therefore
not exercised.

Timing of the changed paths
---------------------------

From the stage's own report (``reports/eco.timing.rpt``), extracted, slow
corner for setup and fast corner for hold, in ns:

============== ============ ============ =========== ===========
Endpoint       Setup before Setup after  Hold before Hold after
============== ============ ============ =========== ===========
commit_request 2.721        1.336        0.349       0.454
rejected       3.569        1.418        0.278       0.510
write_rejected 2.864        1.317        0.342       0.556
read_valid     3.368        1.195        0.280       0.414
read_data[8]   1.805        0.933        0.313       0.502
read_data[9]   1.827        0.735        0.261       0.553
============== ============ ============ =========== ===========

Sign-off, with its 5% OCV, found the worst setup path of the whole chip on
the new logic: 0.532 ns from the core reset synchronizer to
``read_data[9]``, through the old D of bit 8 and the MUX2 in S8, 185 um from
the register. Release 1.1's worst was 0.783 ns on a scan input port path.
No repair was needed, so no spare went to timing.

Sign-off and checks
-------------------

``signoff run signoff/vcp_chip_eco1.toml --record`` on this layout::

    PASS  frozen       10 of 10 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 471 s
    PASS  rtl          7 of 7 items passed, 586 s
    PASS  lvs          25 of 25 items passed, 1128 s
    PASS  drc          3 of 3 items passed, 2220 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS vcp_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The record check was not applicable in that run, since it wrote the
figures. The frozen items (base layers, ports, pins, pin order, outline,
clock trees, TopMetal1, TopVia1, TopMetal2 and TopVia2) had 0 changes, and
the goals gave 0 cells added, removed, moved and resized, with 45 nets
rerouted. Every project check on the ECO layout passed (``make eco-check``):
four-state reset, MBIST and scan shift simulations on the ECO netlist, SRAM
input registers, hold cells 1.50%, shift skew 0.167 ns, utilization 53.9%,
``check-spares`` with 19 spares used (209 um2), shift IR drop 0.20% and
0.16% at 1.25 times 11.51 mW, no gcell over capacity, and fill density.

Masks
-----

``make eco-masks`` compared the ECO GDS with the rebuilt base by XOR and
with the fingerprint by layer hashes. The layers that differ are Metal1 to
Metal5 drawing, the fill of Metal2 to Metal5, and Via1 to Via4. Metal1's
drawing differs by 19 shapes that lie on metal already there, so its XOR is
empty and only its hash changes. Every front-end layer (Activ, GatPoly,
Cont, the implants, NWell), TopVia1, TopMetal1, TopVia2 and TopMetal2 are
unchanged, as are the fill of Metal1, Activ and GatPoly.

============== =========== ==========
Figure         Release 1.1 Revision 2
============== =========== ==========
setup slack    +0.783 ns   +0.532 ns
hold slack     +0.075 ns   +0.075 ns
power          101.05 mW   101.05 mW
IR drop VSS    0.640%      0.640%
wire length    2.576e6 um  2.583e6 um
spares used    0           19
============== =========== ==========

Mutants
-------

Mutants and coverage ran on the patched copy with the same bars: 28 of 30
caught (93%, bar 85%) and 19 of 20 in the control draw. The RTL differs, so
the draw differs from release 1.1's. No mutant fell in the host interface's
changed lines, and the five mutants drawn elsewhere in the host interface
were caught. One survivor is new: ``first_4`` of lane 0 never reset
(``vcp_lane``, the issue pipeline's step-start flags). That register is
clocked by ``clk`` on every edge, and the reset holds ``first_3`` at 0, so
on the first ``clk`` edge of any reset ``first_4`` takes 0. Every reset that the interface allows lasts several
``clk`` edges, so the mutant behaves exactly as the design at the pins, and
no pin-level test can catch it. The two survivors of release 1.1 (the
self-test's fail flag stuck low and bit 14 of the output divider) are there
too, as the testbench notes give them.

Unchecked
---------

The jumper-only antenna round did not run, since no antenna violation was
found. The cause of the setup loss is the spread of the ID path over
clusters S9 and S8. A decode nearer the host registers would need spares
that are not there, so it was left as it is.
