Integration notes for mahonia-VCP
=================================

mahonia-VCP is one IHP SG13G2 die of 4266 x 1422 um with a ring of 65 pads.
It drops into the previous part's ceramic package and keeps that part's
pinout. The core runs from 1.2 V and the pad ring from 3.3 V. A host loads and
reads the chip over SPI, and a tester reaches it through eight scan chains and
a memory self-test. What the pins do in operation, the SPI frames and the
registers are specified in *Interface of mahonia-VCP*, and the design behind
them in *Specification of mahonia-VCP*. These notes add what the board,
package and test engineers need around that.

Release 1.3 adds a second layout of the same chip, the compact die, whose
pads and figures are in section *Compact die*. Everything else below belongs
to release 1.2 and holds for the compact die as well. Release 1.2
is release 1.1 (commit 9202fde, signed off in run ``release_1_1``) with one
metal-only change, revision 2, cut on release 1.1's routed database. Its
figures come from the release run ``release_1_2``. In that run the sign-off
configuration of revision 2 (``vcp_chip_eco1``) gave ``SIGNOFF PASS`` with 30
checks passed and none failed, and every project check passed on the changed
layout. The floorplan and scan stitching checks belong to the base and were
not run again. Figures that belong to the unchanged base, such as the pad
ring, the pin placement, the scan chains and the power grid, are the same as
release 1.1's, and the text says so where it quotes them. Each measured figure
names the run that made it, and every run has its record in ``runs/``.

Revision 2
----------

Revision 2 changes nothing at the pins. The pads and their placement, the
clocks, the resets, the port budgets, the test modes, the SPI frames and the
memories are those of release 1.1. Two things change at the registers:

================================= ============ ==============================================
Behaviour                         Release 1.1  Revision 2
================================= ============ ==============================================
ID                                0x56430103   0x56430203 (version field 0x02)
COMMIT with bit 0 set, decoded    accepted     rejected, with WRITE_REJECTED set in STATUS,
while COMMIT_PENDING is set                    REJECTED set and VALID cleared in the
                                               response, and no swap requested
================================= ============ ==============================================

The swap that is already pending still takes place at the next run. Host
software can tell the two revisions apart by the ID. *Interface of
mahonia-VCP*, section *Revision 2*, gives the rules in full, with the outcome
when the COMMIT meets the swap.

Metal-only change
~~~~~~~~~~~~~~~~~

Before the change is applied, the flow rebuilds release 1.1's layout and
compares it with the fingerprint kept for release 1.1 (cells by row,
instances off the rows, GDS layers by content hash). In run ``release_1_2``
the rebuilt base matched it in all 95,296 cells, 556 rows and 58 layers. The
change then wires 19 of the 364 spare cells into the host interface, near
the six registers whose next state differs (``commit_request``,
``rejected``, ``write_rejected``, ``read_valid``, ``read_data[8]`` and
``read_data[9]``), and routes the 45 nets that it touches again on the signal
layers. No cell is added, removed, moved or resized, and sign-off's frozen
check found no change to the base layers, ports, pins, pin order, outline,
clock trees, TopVia1, TopMetal1, TopVia2 or TopMetal2 (run ``release_1_2``).

======= ===== ============================================================
Cluster Gates Used for
======= ===== ============================================================
6       5     COMMIT rejection, next state of ``read_valid``, ``rejected``
              and ``commit_request``
8       5     ID select, address decode, ``read_data[9]``, ``rejected``
9       8     address decode, ``read_data[8]``, ``commit_request``
21      1     next state of ``write_rejected``
======= ===== ============================================================

The 19 gates are four ``sg13g2_nor2_2``, three ``sg13g2_a21oi_1`` wired as
two-input NOR gates, five ``sg13g2_nand2_2``, four ``sg13g2_inv_2`` and three
``sg13g2_mux2_1``, 209 um2 in all. The other 345 spares stay free, with their
inputs tied and their outputs open (``check-spares``, run ``release_1_2``).

The mask comparison of run ``release_1_2`` sets every layer of revision 2's
GDS against the rebuilt base by XOR and content hash, and against release
1.1's fingerprint by hash. These layers differ:

========= ============ ============= ===============
Layer     GDS layer    XOR polygons  XOR area (um2)
========= ============ ============= ===============
Metal1    8/0          0             0
Via1      19/0         47            1.650
Metal2    10/0         158           121.579
Metal2    10/22 (fill) 357           812.851
Via2      29/0         171           6.173
Metal3    30/0         142           469.708
Metal3    30/22 (fill) 52            154.000
Via3      49/0         125           4.513
Metal4    50/0         93            833.107
Metal4    50/22 (fill) 283           974.000
Via4      66/0         61            2.202
Metal5    67/0         30            380.821
Metal5    67/22 (fill) 133           482.000
========= ============ ============= ===============

So nine masks differ in their data, Metal1 to Metal5 and Via1 to Via4. Note
that Metal1's drawn pattern is the same as in release 1.1. It holds 19 more
shapes, all on top of existing Metal1, so its XOR is empty and only its hash
differs. Every front-end layer (Activ, GatPoly, Cont, the implants, NWell,
ThickGateOx and the rest) is unchanged, and so are the fill of Activ, GatPoly
and Metal1, the pin and text layers, Passiv, the seal ring, TopVia1,
TopMetal1, TopVia2 and TopMetal2.

Release 1.2 beside release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup is the worst slack at the slow corner and hold the worst at the fast
corner, both from sign-off with extracted parasitics and 5% OCV.

==================================== ================ ================
Figure                               ``release_1_1``  ``release_1_2``
==================================== ================ ================
setup, func and mbist                +0.783 ns        +0.532 ns
setup, shift / capture               +3.687 / +7.015  +3.684 / +7.009
hold, func and mbist                 +0.075 ns        +0.075 ns
hold, shift / capture                +0.101 / +0.101  +0.101 / +0.101
placed cells                         28,545           28,545
spare cells used                     none of 364      19 of 364
utilization, routed                  53.9%            53.9%
routed wirelength                    2,576,197 um     2,583,373 um
gcells over capacity, global route   0                0
peak power (peak window)             101.05 mW        101.05 mW
IR drop func at 1x, VSS / VDD        0.640 / 0.481%   0.640 / 0.4815%
IR drop func at 1.25x, worst         0.800%           0.800%
shift power, core                    11.51 mW         11.51 mW
IR drop shift at 1.25x, VDD / VSS    0.20 / 0.16%     0.20 / 0.16%
shift skew, worst group (slow)       0.167 ns         0.167 ns
hold cells                           1.50%            1.50%
fill, smallest margin                2.92 points      2.92 points
DRC                                  0                0
LVS                                  pass             pass
mutants caught, all                  29 of 30         28 of 30
mutants caught, control              19 of 20         19 of 20
==================================== ================ ================

Of the timing figures only the functional setup slack moved by more than
6 ps. Its worst path in release 1.2 runs on the new logic, from the core reset
synchronizer to ``read_data[9]``, through the multiplexer of cluster 8, which
stands 185 um from that register. Release 1.1's worst path was a ``scan_in``
port path. The 45 nets routed again add 7,176 um of wire. The mutant draw
differs because revision 2's RTL differs (see the last table).

Compact die
-----------

Release 1.3 adds a second layout of revision 2, the compact die
(``vcp_chip_compact``), on a die of 3625 x 1422 um, 85.0% of release 1.1's
area. Its function, pins, pad order, pad edges, supplies, clocks, resets,
port budgets, test modes and ID (0x56430203) are revision 2's, and every
section of these notes holds for it unless this section says otherwise. The
die fits wherever release 1.1's fits: it is as high and 641 um shorter. The
specification (section *Compact die*) gives its floorplan.

The pads keep release 1.1's order and edges, spread evenly along the shorter
long edges. The west and east edges are as long as before, and their pads
sit where release 1.1's do (tables under *Pads*). Centres along the edge, in
um from the die's lower left corner, from the compact die's final DEF:

North edge, 21 pads at a pitch of 139 um:

=== ====== ============
No. Centre Pin
=== ====== ============
1   419    IOVDD
2   558    IOVSS
3   697    VDD
4   836    VSS
5   975    vital_out[0]
6   1114   vital_out[1]
7   1253   vital_out[2]
8   1392   vital_out[3]
9   1531   IOVDD
10  1670   VDD
11  1809   VSS
12  1948   IOVSS
13  2087   vital_out[4]
14  2226   vital_out[5]
15  2365   vital_out[6]
16  2504   vital_out[7]
17  2643   fault_n
18  2782   VDD
19  2921   VSS
20  3060   IOVDD
21  3199   IOVSS
=== ====== ============

South edge, 33 pads at a pitch of 90 um:

=== ====== ===========
No. Centre Pin
=== ====== ===========
1   370    IOVDD
2   460    IOVSS
3   550    VDD
4   640    VSS
5   730    scan_in[0]
6   820    scan_out[0]
7   910    scan_in[1]
8   1000   scan_out[1]
9   1090   scan_en
10  1180   test_mode
11  1270   IOVDD
12  1360   scan_in[2]
13  1450   scan_out[2]
14  1540   scan_in[3]
15  1630   scan_out[3]
16  1720   VDD
17  1810   VSS
18  1900   scan_in[6]
19  1990   scan_out[6]
20  2080   scan_in[7]
21  2170   scan_out[7]
22  2260   IOVSS
23  2350   mbist_en
24  2440   mbist_done
25  2530   mbist_fail
26  2620   scan_in[4]
27  2710   scan_out[4]
28  2800   scan_in[5]
29  2890   scan_out[5]
30  2980   VDD
31  3070   VSS
32  3160   IOVDD
33  3250   IOVSS
=== ====== ===========

The compact die's figures beside revision 2's, both from whole sign-off runs
with extracted parasitics and 5% OCV (``compact_signoff`` and
``release_1_2``), and from the project checks:

================================== =============== ===================
Figure                             ``release_1_2`` ``compact_signoff``
================================== =============== ===================
die                                4266 x 1422 um  3625 x 1422 um
setup, func and mbist              +0.532 ns       +1.011 ns
setup, shift / capture             +3.684 / +7.009 +4.003 / +6.787
hold, func and mbist               +0.075 ns       +0.072 ns
hold, shift / capture              +0.101 / +0.101 +0.113 / +0.113
placed cells                       28,545          28,252
spare cells used                   19 of 364       none of 364
utilization, routed                53.9%           65.9%
routed wirelength                  2,583,373 um    2,377,586 um
gcells over capacity, global route 0               0
peak power (peak window)           101.05 mW       103.44 mW
IR drop func at 1x, VSS / VDD      0.640 / 0.4815% 0.683 / 0.46%
IR drop func at 1.25x, worst       0.800%          0.854%
shift power, core                  11.51 mW        11.63 mW
IR drop shift at 1.25x, VDD / VSS  0.20 / 0.16%    0.22 / 0.16%
shift skew, worst group (slow)     0.167 ns        0.115 ns
hold cells                         1.50%           1.71%
fill, smallest margin              2.92 points     2.14 points
DRC                                0               0
LVS                                pass            pass
mutants caught, all                28 of 30        28 of 30
mutants caught, control            19 of 20        19 of 20
================================== =============== ===================

The shorter die shortens the buses along it, so the worst setup path gains
0.48 ns and the wire is 8% shorter. Hold, power and the IR drop are a little
worse: the cells are denser, so the grid carries more current per strap, and
the worst VSS node lies in the gap beside lane 1's upper variable SRAM. The
run record ``release_1_3`` gives the cause of each figure that got worse.

Of the 2.39 mW of extra peak-window power, 1.71 mW is in the scan-out pads
(run record ``pad_power``). In function each ``scan_out`` pin repeats the last
flop of its chain, and every toggle of an output pad costs about 62 pJ,
54 pJ of it in the 10 pF board load. The compact die's chains end on other
flops than revision 2's: chain 0 ends on a lane 0 operation bit that toggles
33.8 million times a second in the peak window, where revision 2's chain 0
ends on a flop that does not switch. The scan-out pads draw 9.98 mW on the compact die and
8.27 mW on revision 2. On a board that leaves ``scan_out`` unloaded in
function a toggle costs only the pad's own 7.4 pJ.

ECO 2 on the compact die
------------------------

Release 1.4 adds ECO 2 (``vcp_chip_compact_eco2``), the compact die with
every scan output held low while ``test_mode`` is low. It is a metal-only
change on the compact die, so every section of these notes that holds for
the compact die holds for ECO 2, apart from what follows. The ID still reads
0x56430203, and a board cannot tell the two dies apart over SPI.

On this die ``scan_out[7:0]`` are driven low in ``func`` and ``mbist``. In
``shift`` and ``capture`` each pin shows its chain's last flop through one
more gate, a spare MUX2 whose select is ``test_mode``, and keeps the 18 ns
budget against its group clock with at least 12.4 ns to spare at the slow
corner. The interface still leaves ``scan_out`` undefined in function,
because revision 2 and the compact die drive the chain ends there, so a
board test must not read it. The scan chains, their order, lengths and
groups and the scan chain description are the compact die's.

ECO 2 changes the masks of Metal1 to Metal5 and Via1 to Via4, with their
fill. Every front-end layer, TopVia1, TopMetal1, TopVia2 and TopMetal2 are
the compact die's, which ``make eco2-masks`` checks against the compact
die's rebuilt GDS and against the committed fingerprint of release 1.3's
compact layout.

``make eco2-views`` builds ECO 2's views into
``build/views_vcp_chip_compact_eco2/`` from its own files by path, as for
revision 2, and rebuilds nothing. Its constraints are written with the
``scan_out`` exception off (``scan_out_follows_chain`` set to 0), because on
this die the functional modes have no path to ``scan_out``.

ECO 2's figures beside the compact die's, both from whole sign-off runs with
extracted parasitics and 5% OCV (``compact_signoff`` and ``eco2``):

================================== =================== ===================
Figure                             ``compact_signoff`` ``eco2``
================================== =================== ===================
setup, func and mbist              +1.011 ns           +1.012 ns
setup, shift / capture             +4.003 / +6.787     +3.989 / +6.789
hold, func and mbist               +0.072 ns           +0.072 ns
hold, shift / capture              +0.113 / +0.113     +0.113 / +0.113
cells added, removed, moved        own layout          0, 0, 0
spare cells used                   none of 364         9 of 364
routed wirelength                  2,377,586 um        2,382,114 um
peak power (peak window)           103.44 mW           93.45 mW
pad power                          10.17 mW            0.18 mW
scan-out pads                      9.98 mW             0.00 mW
IR drop func at 1x, VSS / VDD      0.683 / 0.458%      0.683 / 0.458%
port skew, group 1 in shift        0.060 ns            0.072 ns
shift skew, worst group (slow)     0.115 ns            0.128 ns
DRC                                0                   0
LVS                                pass                pass
================================== =================== ===================

The peak-window power falls by 9.99 mW, the whole of the scan-out pads'
power. The IR drop does not move, because the pads draw from the I/O supply
and the core's power is unchanged. Group 1's port skew and shift skew rose
because the router rerouted the root net of lane 1's collar clock gate
beside a new route (run record ``eco2``).

512-step derivative
-------------------

The 512-step derivative (``vcp_chip_p512``) is a product of its own for
interlockings whose programs need more than 256 steps a cycle. It uses
release 1.1's die of 4266 x 1422 um, its pad ring, pins and pad order, so it
drops into the same package and board, and its pads, supplies, clocks,
resets, port budgets and test modes are those of the sections below. Host
software sees these differences:

================================= ======================== ===============================
Item                              Revision 2               512-step derivative
================================= ======================== ===============================
ID                                0x56430203               0x56430303
program memory, each lane         256 x 64                 512 x 64
reference memory                  256 x 32                 512 x 32
variable memory, each lane        256 rows                 256 rows, unchanged
CONTROL.LAST_STEP                 bits 23:16, 0 to 255     bits 24:16, 0 to 511
FAULT_CAUSE.FIRST_STEP            bits 23:16               bits 24:16
memory address, lane field        bits 11:8                bits 10:8
memory address, row               bits 7:0                 bit 11 and bits 7:0 (program
                                                           and reference)
variable request with bit 11 set  lane out of range,       rejected
                                  rejected
response ROW field                bits 71:64               bits 72:64
run of 512 steps                  not possible             526 cycles (3.92 us) from its
                                                           tick
self-test                         5,142 cycles             7,702 cycles, within 8,000
``scan_out`` in function          chain ends (undefined)   held low
================================= ======================== ===============================

Software that reads the ID can serve both parts with one driver. Rows 0 to
255 of a program memory keep their addresses, so a program of up to 256
steps loads the same way on both. The reference memory keeps its rows 0 to
255 at their addresses only with address bit 11 clear; revision 2 ignored
that bit together with the lane field, so a driver that wrote the reference
memory with a lane number of 8 or more must clear it. Programs of 257 to 512
steps take rows 256 to 511 with address bit 11 set. A posted request that
meets a 512-step run waits up to 526 cycles and completes within about
3.99 us of its frame, still before the next frame can be decoded (4.575 us),
so the host's polling rules do not change.

A tester waits for ``mbist_done`` as before, up to 8,000 cycles: the
self-test now takes 7,702 cycles (57.4 us at 134.2 MHz) because the port A
pass sweeps 512 rows.

Power. The larger SRAMs draw more on the core grid during runs: sign-off
measured 105.5 mW in the peak window of the workload, against revision 2's
101.0 mW, with a static IR drop of 0.863% at that power. The scan outputs
are held low in function, so the I/O supply no longer carries the 8 to
10 mW that toggling scan-out pads drew on release 1.1 and the compact die,
and the pads draw 0.146 mW in all (run record ``p512_signoff``).

``make p512-views`` writes the derivative's hand-off views into
``build/views_vcp_chip_p512/`` as for the other levels, with its
constraints read with the ``scan_out`` exception off, because its
functional modes have no path to ``scan_out``.

Pads
----

The pad cells are 80 um wide and 180 um deep and stand 140 um inside the die
edge. In front of each pad cell sits a 70 x 70 um bond pad, centred on the
cell, which reaches from 63 to 133 um in from the die edge (centre 98 um in).
A 7 um exit strip joins it to its pad cell. The seal ring lies outside the
bond pads, with its inner edge 36.4 um from the die edge.

The tables give every edge's pads in placement order, north and south from
west to east, west and east from south to north. *Centre* is the pad's centre
along its edge in um from the die's lower left corner (x on the north and
south edges, y on the west and east edges), taken from the final DEF of
release 1.2. Revision 2 keeps every pad where release 1.1 placed it.
*Timed with* is the board that the constraints assume in every mode. Each
output drives 10 pF, and each input is driven by a model of the kit's
``sg13g2_buf_4`` cell. Signal pads are the kit's 3.3 V input cell and its 16 mA
output cell.

North edge (top), 21 pads at a pitch of 168 um:

=== ====== ============ =================== ====== ===== ==========
No. Centre Pin          Pad cell            Dir    Drive Timed with
=== ====== ============ =================== ====== ===== ==========
1   448    IOVDD        sg13g2_IOPadIOVdd   power
2   616    IOVSS        sg13g2_IOPadIOVss   ground
3   784    VDD          sg13g2_IOPadVdd     power
4   952    VSS          sg13g2_IOPadVss     ground
5   1120   vital_out[0] sg13g2_IOPadOut16mA out    16 mA 10 pF
6   1288   vital_out[1] sg13g2_IOPadOut16mA out    16 mA 10 pF
7   1456   vital_out[2] sg13g2_IOPadOut16mA out    16 mA 10 pF
8   1624   vital_out[3] sg13g2_IOPadOut16mA out    16 mA 10 pF
9   1792   IOVDD        sg13g2_IOPadIOVdd   power
10  1960   VDD          sg13g2_IOPadVdd     power
11  2128   VSS          sg13g2_IOPadVss     ground
12  2296   IOVSS        sg13g2_IOPadIOVss   ground
13  2464   vital_out[4] sg13g2_IOPadOut16mA out    16 mA 10 pF
14  2632   vital_out[5] sg13g2_IOPadOut16mA out    16 mA 10 pF
15  2800   vital_out[6] sg13g2_IOPadOut16mA out    16 mA 10 pF
16  2968   vital_out[7] sg13g2_IOPadOut16mA out    16 mA 10 pF
17  3136   fault_n      sg13g2_IOPadOut16mA out    16 mA 10 pF
18  3304   VDD          sg13g2_IOPadVdd     power
19  3472   VSS          sg13g2_IOPadVss     ground
20  3640   IOVDD        sg13g2_IOPadIOVdd   power
21  3808   IOVSS        sg13g2_IOPadIOVss   ground
=== ====== ============ =================== ====== ===== ==========

South edge (bottom), 33 pads at a pitch of 109 um:

=== ====== =========== =================== ====== ===== ============
No. Centre Pin         Pad cell            Dir    Drive Timed with
=== ====== =========== =================== ====== ===== ============
1   389    IOVDD       sg13g2_IOPadIOVdd   power
2   498    IOVSS       sg13g2_IOPadIOVss   ground
3   607    VDD         sg13g2_IOPadVdd     power
4   716    VSS         sg13g2_IOPadVss     ground
5   825    scan_in[0]  sg13g2_IOPadIn      in           sg13g2_buf_4
6   934    scan_out[0] sg13g2_IOPadOut16mA out    16 mA 10 pF
7   1043   scan_in[1]  sg13g2_IOPadIn      in           sg13g2_buf_4
8   1152   scan_out[1] sg13g2_IOPadOut16mA out    16 mA 10 pF
9   1261   scan_en     sg13g2_IOPadIn      in           sg13g2_buf_4
10  1370   test_mode   sg13g2_IOPadIn      in           sg13g2_buf_4
11  1479   IOVDD       sg13g2_IOPadIOVdd   power
12  1588   scan_in[2]  sg13g2_IOPadIn      in           sg13g2_buf_4
13  1697   scan_out[2] sg13g2_IOPadOut16mA out    16 mA 10 pF
14  1806   scan_in[3]  sg13g2_IOPadIn      in           sg13g2_buf_4
15  1915   scan_out[3] sg13g2_IOPadOut16mA out    16 mA 10 pF
16  2024   VDD         sg13g2_IOPadVdd     power
17  2133   VSS         sg13g2_IOPadVss     ground
18  2242   scan_in[6]  sg13g2_IOPadIn      in           sg13g2_buf_4
19  2351   scan_out[6] sg13g2_IOPadOut16mA out    16 mA 10 pF
20  2460   scan_in[7]  sg13g2_IOPadIn      in           sg13g2_buf_4
21  2569   scan_out[7] sg13g2_IOPadOut16mA out    16 mA 10 pF
22  2678   IOVSS       sg13g2_IOPadIOVss   ground
23  2787   mbist_en    sg13g2_IOPadIn      in           sg13g2_buf_4
24  2896   mbist_done  sg13g2_IOPadOut16mA out    16 mA 10 pF
25  3005   mbist_fail  sg13g2_IOPadOut16mA out    16 mA 10 pF
26  3114   scan_in[4]  sg13g2_IOPadIn      in           sg13g2_buf_4
27  3223   scan_out[4] sg13g2_IOPadOut16mA out    16 mA 10 pF
28  3332   scan_in[5]  sg13g2_IOPadIn      in           sg13g2_buf_4
29  3441   scan_out[5] sg13g2_IOPadOut16mA out    16 mA 10 pF
30  3550   VDD         sg13g2_IOPadVdd     power
31  3659   VSS         sg13g2_IOPadVss     ground
32  3768   IOVDD       sg13g2_IOPadIOVdd   power
33  3877   IOVSS       sg13g2_IOPadIOVss   ground
=== ====== =========== =================== ====== ===== ============

Note that the scan pins do not follow chain order along the south edge, since
chains 6 and 7 lie between chains 3 and 4.

West edge (left), 8 pads at a pitch of 95 um:

=== ====== ======== =================== ====== ===== ============
No. Centre Pin      Pad cell            Dir    Drive Timed with
=== ====== ======== =================== ====== ===== ============
1   375    spi_miso sg13g2_IOPadOut16mA out    16 mA 10 pF
2   470    spi_mosi sg13g2_IOPadIn      in           sg13g2_buf_4
3   565    IOVDD    sg13g2_IOPadIOVdd   power
4   660    spi_cs_n sg13g2_IOPadIn      in           sg13g2_buf_4
5   755    spi_sck  sg13g2_IOPadIn      in           sg13g2_buf_4
6   850    IOVSS    sg13g2_IOPadIOVss   ground
7   945    clk      sg13g2_IOPadIn      in           sg13g2_buf_4
8   1040   rst_n    sg13g2_IOPadIn      in           sg13g2_buf_4
=== ====== ======== =================== ====== ===== ============

East edge (right), 3 pads at a pitch of 215 um:

=== ====== ===== ================= ====== ===== ============
No. Centre Pin   Pad cell          Dir    Drive Timed with
=== ====== ===== ================= ====== ===== ============
1   495    IOVDD sg13g2_IOPadIOVdd power
2   710    tck   sg13g2_IOPadIn    in           sg13g2_buf_4
3   925    IOVSS sg13g2_IOPadIOVss ground
=== ====== ===== ================= ====== ===== ============

On an application board ``test_mode``, ``scan_en`` and ``mbist_en`` must be held
low, and ``tck`` and ``scan_in`` tied to a fixed level. In the test modes the
vital output registers are scanned like any other (they belong to group 1), so
``vital_out`` and ``fault_n`` then carry shift data. A board that drives
safety loads must therefore never let a test mode be entered.

Port budgets
~~~~~~~~~~~~

Every port is timed at its pin, with 5% on-chip variation, 225 ps of setup and
50 ps of hold uncertainty. The functional and self-test modes time ``clk`` at
7.45 ns and ``spi_sck`` at 50 ns.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Ports
     - Reference
     - Budget
   * - ``spi_mosi``, ``spi_cs_n``
     - rising ``spi_sck``
     - change 0 to 22 ns after the edge
   * - ``spi_miso``
     - rising ``spi_sck``
     - valid 25 ns before the next rising edge
   * - ``vital_out``, ``fault_n``
     - ``clk``, two cycles
     - 2.9 ns output delay over 14.9 ns, which leaves the 12 ns clock-to-out
   * - ``mbist_done``, ``mbist_fail``
     - ``clk``, two cycles
     - 3.725 ns output delay over 14.9 ns
   * - ``rst_n``
     - none (asynchronous)
     - reaches every synchronizer within 7.45 ns
   * - ``test_mode``, ``scan_en``, ``mbist_en``
     - none
     - static and low, except ``mbist_en`` high through the self-test
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - unused, kept constrained with half a period

The scan modes time ``tck`` at 10 ns and each group clock at 40 ns. Chains 2N
and 2N+1 belong to group N.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Ports
     - Reference
     - Budget
   * - ``scan_in[2N]``, ``scan_in[2N+1]``
     - edge that clocks group N
     - change 0 to 18 ns after the edge
   * - ``scan_out[2N]``, ``scan_out[2N+1]``
     - edge that clocks group N
     - valid 18 ns before the group's next edge
   * - ``scan_en``
     - ``tck``, four cycles
     - change 0 to 18 ns after the last edge of a frame
   * - ``mbist_done``, ``mbist_fail``
     - group 0
     - valid 18 ns before the group's next edge
   * - ``vital_out``, ``fault_n``
     - group 1
     - valid 18 ns before the group's next edge
   * - ``spi_mosi``, ``spi_cs_n``
     - group 3
     - change 0 to 18 ns after the edge
   * - ``spi_miso``
     - group 3
     - valid 18 ns before the group's next edge
   * - ``rst_n``
     - none
     - moved up to 18 ns into a frame, with 22 ns left to every register reset
   * - ``test_mode``, ``mbist_en``
     - none
     - static, ``test_mode`` high and ``mbist_en`` low

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 15 8 25 52

   * - Net
     - Pads
     - Edges
     - Feeds
   * - VDD (1.2 V)
     - 6
     - north 3, south 3
     - core ring and grid, and the pad ring's core-voltage bus
   * - VSS
     - 6
     - north 3, south 3
     - core ring and grid, and the pad ring's core-voltage ground
   * - IOVDD (3.3 V)
     - 8
     - north 3, south 3, west 1, east 1
     - the pad ring's 3.3 V bus
   * - IOVSS
     - 8
     - north 3, south 3, west 1, east 1
     - the pad ring's 3.3 V ground

The core is fed from the long edges only. Each VDD pad has a 20 um link on
TopMetal2 onto the outer wire of the core ring. Each VSS pad has a link on
TopMetal1 that passes under the outer wire and steps up onto the inner one.
The ring, on TopMetal1 and TopMetal2, feeds straps on Metal5, TopMetal1 and
TopMetal2 over the whole core and the Metal1 rails along the rows. The
TopMetal1 straps meet the rails through stacks four cuts wide. The pad ring's
buses run around the whole die through the fillers and corners. This grid is
release 1.1's, because revision 2 routes signal nets only. Every IR figure
assumes that all six pads of each core net are bonded and held at the
supply, so the package must bond every supply pad.

The specification's limit is a static drop of 2% per rail at 1.25 times the
power of each workload, fed from the long-edge pads alone. Sign-off measures
at the workload's own power, where the same limit is 1.6%.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 14 14

   * - Workload
     - Power
     - Analysis
     - VDD drop
     - VSS drop
     - Run
   * - peak functional, a window of about 242 cycles inside a bench run with every lane issuing and random operands
     - 101.05 mW, of which 92.6 mW in the core, typical corner
     - at 1.25 times its power, 1.2 V, limit 2%
     - 0.602% (5.78 mV at 1x)
     - 0.800% (7.68 mV at 1x)
     - ``release_1_2``
   * - shift, from 128 frames of simulated shift on the final netlist
     - 11.51 mW in the core
     - at 1.25 times its power, slow corner, 1.08 V, limit 2%
     - 0.20% (2.2 mV)
     - 0.16% (1.7 mV)
     - ``release_1_2``

The peak window is the one that record ``ir_func_peak`` chose, from 9,765,047
to 9,766,850 ns of the bench's workload run. Sign-off measures the drop at 1x,
and since a static drop scales with the current, the table gives it times
1.25. At the peak both worst points lie about 19 um west of lane 2's SRAM
column. The one of VDD is at (2911, 976) um beside lane 2's program SRAM, and
the one of VSS at (2952, 722) um beside its upper variable SRAM.

No analysis includes the pads' own current, and the 3.3 V buses are not
analysed at all. The pads drew 8.45 mW in the functional peak and 12.30 mW
in the shift window. For the tester's supply, the core draws 115.1 pJ per
``tck`` edge on average in shift, of which each group's chain flops take 50.0
to 55.4 pJ on their own edge (run ``release_1_2``).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 8 20 24 18 20

   * - Clock
     - Pin
     - Source
     - Frequency
     - Timed at
     - Used in
   * - ``clk``
     - west
     - oscillator on the board
     - 134.2 MHz (2^27 Hz, 134.217728 MHz)
     - 7.45 ns
     - functional, self-test
   * - ``spi_sck``
     - west
     - the host's SPI master
     - up to 20 MHz, only inside frames, idle low
     - 50 ns
     - functional, self-test
   * - ``tck``
     - east
     - the tester
     - 100 MHz
     - 10 ns, groups at 40 ns (25 MHz)
     - shift, capture

There is no PLL. ``clk`` must be exactly 2^27 Hz for the date tick and the
vital outputs to run at the frequencies that *Interface of mahonia-VCP*,
section *Health and the vital outputs*, gives. Every clock is timed with
225 ps of setup uncertainty, which has to cover the jitter of the board's
clocks. ``spi_sck`` is asynchronous to ``clk``, and ``tck`` may stop outside
the test modes.

Reset
-----

``rst_n`` is the only reset pin and resets every clock domain. ``spi_cs_n``
high also resets the SPI frame logic alone. What each reset clears is in
*Interface of mahonia-VCP*, section *Reset*, and how each is built in
*Specification of mahonia-VCP*, section *Resets*.

.. list-table::
   :header-rows: 1
   :widths: 16 26 32 26

   * - Reset
     - Asserted
     - Least length
     - Released
   * - core (``clk``)
     - second ``clk`` edge after ``rst_n`` falls
     - 60 ns and eight ``clk`` periods, with ``clk`` running
     - second ``clk`` edge after ``rst_n`` rises
   * - vital outputs and ``fault_n``
     - at once, without a clock
     - as the core
     - second ``clk`` edge after ``rst_n`` rises
   * - ``tck`` phase counter
     - at once
     - four ``tck`` periods, in the test modes
     - second ``tck`` edge after ``rst_n`` rises
   * - SPI frame
     - at once, by ``rst_n`` low or ``spi_cs_n`` high
     - ``spi_cs_n`` high for 100 ns, with ``rst_n`` high, before a frame
     - at once

At power-up the board holds ``rst_n`` low, with ``spi_cs_n`` high and the three
mode pins low, until both supplies are up and ``clk`` has run for at least
eight periods. ``vital_out`` and ``fault_n`` are low while ``rst_n`` is low.
The host may start the first SPI frame 100 ns after ``rst_n`` rises.
``fault_n`` goes high at the first output strobe, and ``vital_out`` stays low
until a run has matched (see *Interface of mahonia-VCP*, section *Health and
the vital outputs*).

Test modes
----------

============ ========= ======= ======== ===========================
Mode         test_mode scan_en mbist_en Clock
============ ========= ======= ======== ===========================
functional   0         0       0        ``clk``
self-test    0         0       1        ``clk``
shift        1         1       0        ``tck``, groups staggered
capture      1         0       0        ``tck``, groups together
============ ========= ======= ======== ===========================

``test_mode`` and ``mbist_en`` must never be high together. Entering either
sets the test-entry flag, which forces the fault until a reset that ends in
functional mode. The memories are disabled in the scan modes and keep their
contents.

Leaving a scan mode needs a reset around the fall of ``test_mode``. ``rst_n``
goes low at least 60 ns before ``test_mode`` falls and stays low for at least
60 ns, and eight ``clk`` periods with ``clk`` running, after it has fallen.
Without that reset the registers start from whatever the chains held.

Scan
~~~~

We number the rising ``tck`` edges of a frame 0 to 3, so a frame takes 40 ns.
In shift, group N pulses on edge N, so each group shifts at 25 MHz and no two
groups pulse on the same edge. In capture every group pulses on edge 3.

The tester enters scan with ``test_mode`` high and ``tck`` running, and holds
``rst_n`` low for at least four ``tck`` periods. In these modes ``rst_n``
drives the register resets directly. The phase counter leaves reset on the
second ``tck`` edge after ``rst_n`` rises, and the third edge is edge 3 of a
frame in which no group pulses. From then on ``mbist_done`` serves as the frame marker. It starts low
and toggles on every edge that clocks group 0, which is edge 0 of a shift
frame and edge 3 of a capture frame, and it holds through a frame without
pulses. The scan shift simulation finds the frame phase this way.

``scan_en`` is sampled on edge 3 of every frame, and the tester changes it up
to 18 ns after an edge 3. The value sampled at the end of one frame decides
the next frame. If it equals the value sampled a frame earlier, the next frame
shifts (1) or captures (0). If it differs, the next frame carries no pulses,
and so does the frame after a reset if ``scan_en`` is high. One capture
between loads, with the longest chain of 470 flops, goes as follows:

==================== ======================= ===========
Frame                scan_en at its edge 3   Pulses
==================== ======================= ===========
shift 1 to 469       1                       shift
shift 470            0                       shift
empty                0                       none
capture              1                       capture
empty                1                       none
next shift 1         1                       shift
==================== ======================= ===========

A pattern thus takes 473 frames (18.92 us), and the response of one pattern is
shifted out while the next is shifted in.

The chains are release 1.1's. They hold groups of 940, 940, 939 and 939 of
the 3,758 scan flops (scan check in run ``release_1_1``). Revision 2 adds no
flop and renames none, so release 1.1's chain description also serves its
netlist. The scan shift simulation of run ``release_1_2`` shifted, captured
and checked every chain of revision 2's final netlist with these lengths,
using that description.

===== ===== =========== ============ ====== ===========
Chain Group scan_in     scan_out     Flops  Shift edge
===== ===== =========== ============ ====== ===========
0     0     scan_in[0]  scan_out[0]  470    0
1     0     scan_in[1]  scan_out[1]  470    0
2     1     scan_in[2]  scan_out[2]  470    1
3     1     scan_in[3]  scan_out[3]  470    1
4     2     scan_in[4]  scan_out[4]  470    2
5     2     scan_in[5]  scan_out[5]  469    2
6     3     scan_in[6]  scan_out[6]  470    3
7     3     scan_in[7]  scan_out[7]  469    3
===== ===== =========== ============ ====== ===========

The stitch stage writes the scan description to ``scan_chains.txt`` in the
build folder (``build/vcp_chip/scan_chains.txt`` after ``make stitch``). It
lists each chain in shift order, with the flop that takes ``scan_in`` first
and the flop that drives ``scan_out`` last. The first bit out after a capture
is therefore the last flop's, and it is on ``scan_out`` before the group's
first shift edge. Every shift edge then brings out the flop listed before it,
and a bit taken from ``scan_in`` reaches ``scan_out`` after as many shift edges
as the chain has flops. For example, the last flop of chain 0 in release 1.2
is ``u_core.gen_lane[0].u_lane.host_read_data[2]$_DFFE_PN0P_``, so its
captured value is the first bit out of ``scan_out[0]``, and the bit taken on
the first of 470 shift edges appears after the 470th. Flop names follow the
netlist, so the description must belong to the layout of the netlist and the
GDS. For revision 2 that is the release 1.1 build that it was cut on.

Self-test
~~~~~~~~~

The self-test runs March C- over all ten memories, through both ports of each
two-port memory, at the core clock.

1. Reset the chip in functional mode, with ``clk`` running.
2. Raise ``mbist_en`` and hold it. Register access over SPI still works, and
   memory requests are rejected, including one accepted just before that has
   not reached its memory yet.
3. Wait for ``mbist_done``. It rises 5,142 ``clk`` cycles (38.3 us) after the
   edge that first samples ``mbist_en`` high (testbench figure
   ``mbist_cycles``, run ``release_1_2``), and always within 8,000 cycles,
   so a tester can simply wait that long. ``mbist_fail`` rises at the first
   error and stays high.
4. Read ``mbist_done`` and ``mbist_fail`` at the pins, or as MBIST_DONE and
   MBIST_FAIL in the STATUS register.
5. Lower ``mbist_en``. Both pins fall on the third ``clk`` edge after the
   one that samples it low. A pin that rises as ``mbist_en`` falls still
   stays high for two cycles, which the two-cycle output budget needs
   (*Interface of mahonia-VCP*, section *Test modes*).
6. Reset the chip to clear the fault, and load the memories again. After a
   passing test every word reads 0.

On the final netlist the self-test simulation saw ``mbist_done`` after 5,143
cycles counted from its own start, with each of the 16 memory ports writing
and reading all 256 rows five times (run ``release_1_2``).

Hand-off views
--------------

Release 1.2 hands over the views of revision 2. ``make eco-views`` builds
them into ``build/views_vcp_chip_eco1/`` from revision 2's own files, each
named by its path: the GDS that sign-off judged, the final netlist and the
routed database of the change, and release 1.1's scan chain description,
which revision 2 keeps. The target rebuilds nothing. When one of those files
is missing it stops and names ``make eco eco-gds``, because an ordinary make
rule would rebuild the file from release 1.1's RTL. The GDS is copied
unchanged, and the SHA-256 file beside it holds the sums of the source and of
the copy, which the target requires to be equal. The LEF, the supply-pin
netlist, the timing models, the parasitics and the constraints come from
sessions on revision 2's routed database.

``make views`` builds the views of release 1.1 with the self-test edge fix
into ``build/views/``, from the final database, netlist and GDS of the fix's
metal-only stage on release 1.1 (``build/vcp_chip/bist_edges/``), and ``make
compact-views`` those of the compact die with the fix into
``build/views_vcp_chip_compact/`` in the same way. Release 1.1's ID reads
0x56430103, so its views do not describe the chip that tapes out. The
targets write the same set of files under the same names, and
the scripts behind them were checked in run ``handoff``, which wrote every
view of an earlier layout and read each one back.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - File
     - Contents
   * - layout
     - ``vcp_chip.gds`` and its SHA-256 sums
     - the sign-off GDS, copied unchanged, with bond pads, seal ring and fill
   * - netlist
     - ``vcp_chip.v``
     - the final netlist, with pads and SRAMs as instances, and in revision 2
       the 19 spare gates of the change connected
   * - netlist with supply pins
     - ``vcp_chip.pg.v``
     - the same with the supply pins of every cell connected, for LVS with the package
   * - abstract
     - ``vcp_chip.lef``
     - outline, obstructions on Metal1 to TopMetal2 inside the pad cells'
       outer edge, and a TopMetal2 pin on every bond pad (37 signal pins, and
       VDD, VSS, IOVDD and IOVSS on 6, 6, 8 and 8 pads)
   * - timing model
     - ``vcp_chip_<corner>.lib``
     - Liberty model of the chip under the functional constraints, one per corner
   * - parasitics
     - ``vcp_chip_<corner>.spef``
     - extracted routing, one per corner
   * - constraints
     - ``vcp_chip_<mode>.sdc``
     - one per mode (func, mbist, shift, capture), with propagated clocks and without the board driver
   * - scan description
     - ``scan_chains.txt``
     - every chain's flops in shift order, from the build of the netlist's
       layout (release 1.1's for revision 2)
   * - scan description note
     - ``scan_chains.note``
     - revision 2 only, the SHA-256 of release 1.1's description and where it
       comes from

The corners are those of sign-off:

==================== ========== ======== ===========
Corner               Core       Pad ring Temperature
==================== ========== ======== ===========
slow_1p08V_125C      1.08 V     3.0 V    125 C
typ_1p20V_25C        1.20 V     3.3 V    25 C
fast_1p32V_m40C      1.32 V     3.6 V    -40 C
==================== ========== ======== ===========

The kit characterizes the SRAMs' fast view at -55 C, so the fast corner pairs
that view with the cells at -40 C.

Open and unmeasured
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Reason
   * - peak functional IR drop
     - The SRAM power is an estimate from the kit's typical Liberty. Sign-off
       counts the write-back low (record ``ir_func_peak``), so its SRAM power
       of 47.6 mW lies about 4.4 mW under the Liberty access energy. No run
       was made with that power corrected. The window covers one run with the
       bench's operands, and a program with more write-back draws more (run
       ``release_1_2``).
   * - shift IR drop
     - The window is one seed of pure shift without capture frames, simulated
       without cell delays, and only its static drop at the slow corner was
       analysed (run ``release_1_2``).
   * - pad current and the 3.3 V buses
     - No IR analysis includes them, because sign-off analyses only nets that
       feed logic cells or macros.
   * - output slew into 10 pF
     - The board load lies beyond the 16 mA pad's Liberty limits but inside its
       delay tables. Sign-off times the pads there and does not judge their
       slew.
   * - Activ density
     - 37.96% against a window of 35 to 55%. It cannot reach the window's
       middle, since fill goes only where no cell stands and GatPoly, filled
       in the same places, would fall under its own minimum of 15% (run
       ``release_1_2``, record ``fill_density``). Revision 2 leaves both
       layers as release 1.1 has them.
   * - equivalence
     - Revision 2's final netlist is proved equal to the netlist synthesized
       from its RTL, in every register, output and macro input. That netlist
       is proved equal to the RTL with ``scan_en`` low and without
       ``scan_out``, and 51 of 14,187 compare points rest on 64 random runs
       of 20,000 cycles instead of a proof. The scan shift simulation covers
       the chains (run ``release_1_2``).
   * - hand-off views
     - The flow's extraction rules hold one RC model, so the three SPEF files
       carry the same extraction. The timing models leave out the exceptions
       given with ``-through`` or ``-to`` (the two-cycle outputs, the reset and
       crossing bounds), so they can be tighter than the chip, while the SDC
       views carry them. The models give IOVDD the core voltage of the corner.
       The LEF obstructions leave out the seal ring and the fill. The
       supply-pin netlist has not been through LVS with the package (run
       ``handoff``).
   * - SRAMs and pad cells in DRC and LVS
     - They are the kit's cells and are checked at their edges only.
   * - power
     - The activity comes from a simulation without cell delays, so glitch
       power is left out, and only the typical corner is measured.
   * - surviving mutants
     - Three mutants survive in run ``release_1_2``. Two are those of release
       1.1, which the testbench notes give: the self-test's fail flag stuck
       low, which needs a memory that returns a wrong word, and bit 14 of the
       output divider inverted, which changes no output. The third comes from
       the new draw on revision 2's RTL. It takes out the reset of lane 0's
       ``first_4``, which takes 0 from ``first_3`` on the first ``clk`` edge
       of every reset, so no pin-level test can tell it apart (record
       ``eco1``).
   * - silicon
     - Nothing here has been measured on silicon.
