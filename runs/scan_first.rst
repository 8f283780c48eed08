First scan stitch
=================

The first run of the stitch stage on the placed design, at commit d1548e9
(``make stitch scan-check scan-sim``, with ``6_place.odb`` from the first
placed design taken as it was). The stage reads ``6_place.odb``, stitches the
chains, legalizes and writes ``7_stitch.odb``, ``.def``, ``.v`` and the scan
description ``scan_chains.txt``. It takes under a second.

Chains
------

Each flop's group comes from tracing its clock pin back through buffers and
clock gates to ``u_group_mux_N`` (group N) or ``u_spi_mux`` (group 3). Each
group is cut at its median x, and each half is walked nearest-neighbour from
its ``scan_in`` pad.

===== ===== ======= ============================
Chain Group Flops   Distance from flop to flop
===== ===== ======= ============================
0     0     450     6.8 mm
1     0     449     7.1 mm
2     1     445     7.0 mm
3     1     445     7.9 mm
4     2     445     8.1 mm
5     2     445     7.3 mm
6     3     540     9.5 mm
7     3     539     7.7 mm
===== ===== ======= ============================

An earlier version of the stage walked 40 um stripes up and down, which gave
89 mm in all against 61 mm now. The order inside a chain still follows
location only. Once the clock trees exist it should follow decreasing clock
arrival, and hold in shift has to be checked on the tree.

Every ``SE`` pin takes the internal scan enable (``test_mode`` and the
sampled ``scan_en``, the net that the functional clock gates use) through a
tree of 538 buffers (470 ``sg13g2_buf_2`` at the leaves, 68 ``sg13g2_buf_4``
above), four levels deep, at most eight loads a buffer. The 940 tie cells of
the swap stage are gone. The constant that the RTL drives onto ``scan_out``
is removed together with the inverters that buffered it.

Quarter rule
------------

The four groups hold 3,758 scan flops, so the largest may hold 940. Group 3
holds 1,079, which is 139 over, and the scan check fails on it::

    FAIL largest group 1079 of 3758 scan flops, limit 940 (groups 899 890 890 1079)

Group 3 by unit and clock branch:

=========================================== =====
Registers in group 3                        Flops
=========================================== =====
checker, ungated                            276
checker, reference collar gate              14
host interface, ungated                     48
host interface, capture gate                72
host interface, request gate                88
host interface, response gate               72
SPI slave (``u_spi_mux``)                   184
signature unit                              170
sequencer                                   82
MBIST controller                            41
vital outputs                               30
reset synchronizers (second stages)         2
=========================================== =====

The lane groups have room for 41, 50 and 50 more flops, 141 in all, so at
least 139 must move and almost every free place must be used. The whole
units and branches small enough to fit (MBIST controller 41, host interface
ungated 48, vital outputs 30, checker collar 14, reset synchronizers 2) add up
to only 135. For example, the MBIST controller to group 0, the host
interface's ungated registers and the reset synchronizers to group 1, and the
vital outputs and the checker collar to group 2 leave group 3 at 944, still 4
over. One register bank of group 3 must therefore be split across two roots
as well, for example the signature unit's registers. This is an RTL change to
the group table of the specification and is not made here.

Flops left out
--------------

Two scan flops take ``tck`` itself and no group clock, so they stay out of the
chains with ``SCD`` and ``SCE`` tied low: ``u_clock_ctrl.skip_frame`` (the
``scan_en`` change detector) and ``u_reset_sync.u_tck_sync.data_out`` (the
second stage of the ``tck`` reset synchronizer). Both change the clocking if
shifted. The exclusion list does not name them, so the scan check reports
them::

    FAIL every flop outside the exclusion list in exactly one chain (2 missing, 0 excluded flops chained)

With both added to the exclusion list, that line passes (tried on a copy of
the settings).

Scan check
----------

``make scan-check`` on ``7_stitch.def``::

    PASS eight chains, each from scan_in[k] to scan_out[k]
    PASS every chain holds flops of its own group only
    PASS the two chains of each group differ by at most one flop (lengths 450 449 445 445 445 445 540 539)
    FAIL largest group 1079 of 3758 scan flops, limit 940 (groups 899 890 890 1079)
    FAIL every flop outside the exclusion list in exactly one chain (2 missing, 0 excluded flops chained)
    PASS every SE pin takes the internal scan enable (from _19130_)
    PASS scan description lists every chain in its traced order

On a copy of the DEF with one group 0 flop moved from chain 0 into chain 2,
the group and description lines fail as well (``chain 2 holds flops of groups
0 1``, ``chain 0: described length 450, traced 449``).

Scan shift simulation
---------------------

``make scan-sim`` runs ``tests/scan/scan_shift_tb.sv`` on ``7_stitch.v`` with
the kit's cell, pad and SRAM models, four-state, without specify blocks. The
testbench finds the frame phase from ``mbist_done``, shifts a random pattern
through all eight chains, pauses ``scan_en`` for one frame (two empty frames,
no capture), takes one capture frame and shifts again. It checks every bit
that leaves ``scan_out`` once the chain length has passed since the last
capture, and the frame marker on every edge.

===== ====== ============ =============
Chain Length Shift pulses Bits checked
===== ====== ============ =============
0     450    1178         280
1     449    1178         282
2     445    1178         290
3     445    1178         290
4     445    1178         290
5     445    1178         290
6     540    1178         100
7     539    1178         102
===== ====== ============ =============

The run passes in about two seconds. It fails, as it must, with chain 3's
length given as 444 in a copy of the description (146 errors), with one
``SCD`` of chain 5 tied low in a copy of the netlist, and with the
``skip_frame`` flop held so that no empty frame follows a change of
``scan_en`` (the marker toggles in frames that should carry no pulse).

Timing before and after
-----------------------

Slow corner, ideal clocks, placement parasitics, 5% derate:

====================================== =========== ===========
Figure                                 6_place     7_stitch
====================================== =========== ===========
func setup WNS                         +0.749 ns   +0.369 ns
func setup WNS, register to register   +0.749 ns   +0.56 ns
func hold WNS                          -0.746 ns   -0.713 ns
shift setup WNS                        -14.20 ns   -14.22 ns
shift hold WNS                         +0.245 ns   +0.245 ns
cells                                  25,329      24,925
standard cell area                     436,053 um2 434,469 um2
====================================== =========== ===========

The new worst func path is ``scan_out[4]``, which the chain end now drives
against the functional output budget. Register paths lose about 0.19 ns
because some chain hops are long (a few per chain over 200 um) and load the
functional ``Q`` nets, for example ``u_signature.total[32]/Q`` went from 0.34
to 0.63 ns. Repair after the clock tree is expected to buffer them. The func
hold misses are the SRAM inputs, which the early SRAM clocks address. The
shift setup miss is the ``mbist_done`` output against its 18 ns budget and
was there before stitching.

Not checked
-----------

Equivalence of the stitched netlist with the RTL was not proved. The pads are
black boxes in the equivalence check, so holding the ``test_mode`` port low
does not reach the internal scan enable, and the ``scan_out`` pads now carry
chain data. Hold in shift with real clock trees, the fast corner and shift IR
drop are left to the later stages.
