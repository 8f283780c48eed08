First clock trees and routing
=============================

The first run of the clock tree, routing and finishing stages, on the
stitched scan netlist, from ``make cts route final gds``. The tree stage took
35 s on four threads, routing 45 s on eight, and the GDS about three minutes.

Clock trees
-----------

The four group roots are built as one tree from ``clk`` with a skew limit of
0.3 ns, so the groups share one insertion delay in func. The SRAM clock pins
are given a latency of -0.8 ns before the tree is built, and the tree builds
that as skew and then removes the latency, so they are timed as propagated.
Arrivals at the slow corner in func (``8_cts_func_slow_clocks.rpt``)::

    root     registers   min_ns  mean_ns   max_ns  skew_ns  sram_ns
    group_0        899    2.770    2.792    2.814    0.044    1.965
    group_1        890    2.759    2.781    2.834    0.075    1.968
    group_2        890    2.770    2.794    2.847    0.077    2.001
    group_3        901    2.756    2.782    2.826    0.070    1.963
    spi            184    2.206    2.210    2.216    0.010        -

The SRAM pins arrive 0.79 to 0.83 ns before the registers of their group at
the slow corner, and 0.34 to 0.36 ns before them at the fast corner, since
the whole tree is faster there. The project's shift skew check on the final
layout reads 0.08 to 0.12 ns at the slow corner and 0.07 to 0.11 ns at the
fast one, against 0.6 ns.

A first version of the stage set the SRAM pins' latency back to zero after
the tree. A pin with a latency is timed as ideal, so hold repair saw the SRAM
clocks 2.8 ns early. With the pins left propagated the stage adds 1,019 hold
cells instead of 611.

Estimates first came from a Metal3 wire value, and detailed routing then lost
1.6 ns on the host read multiplexer (``u_host.read_data``), whose long wires
the estimate undercounted. With the flow platform's extraction rules behind
the estimates, the tree stage saw the miss (-1.91 ns) and repaired it before
routing, and routed timing came within 0.1 ns of the global route's.

Routing
-------

Global routing used capacity adjustments of 0.45, 0.25, 0.1 and 0.05 on
Metal2 to Metal5. With the 0.65, 0.5 and 0.15 that worked elsewhere, 386
gcell edges ended over the reduced capacity while the die used 12.5% of its
tracks. Four Metal2 edges stay over it, all with free tracks, at the west end
of lane 2's upper band (3010 to 3040 um, 820 to 850 um), where lane 2's
operation and host data run towards the checker. Lower adjustments and more
iterations did not move them, so it is a matter of placement::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (3009.6, 820.8) (3038.4, 849.6) um: 112% of what detailed
                    routing can fill; 0.3% of the die is above 100%.

Antenna repair on the global routes added 119 jumpers and 2 diodes. Detailed
routing ended with no violations and no antenna faults, and the plain fill
cells went in after the last timing repair.

Results
-------

============================== ============== ============== ==============
Figure                         tree           global route   routed
============================== ============== ============== ==============
func setup WNS, slow           -0.943 ns      -0.991 ns      -0.922 ns
func setup WNS, registers      n/a            n/a            +2.094 ns
func setup WNS, SRAM inputs    n/a            n/a            +1.900 ns
func hold WNS, fast            +0.100 ns      +0.004 ns      +0.121 ns
func hold WNS, slow            +0.193 ns      +0.136 ns      +0.270 ns
shift hold WNS, fast           +0.100 ns      +0.101 ns      +0.114 ns
gcell edges over capacity      n/a            4              n/a
router violations              n/a            n/a            0
============================== ============== ============== ==============

The hold cells of the tree stage take 9,665 um2, 2.0% of the cell area, and
the project's hold buffer check reads 4.06% on the final netlist. The final
design has 29,906 cells without fill and 488,240 um2 of cell area.

The worst func paths all end at ``scan_out``, which is constrained at 0 ns
against ``clk`` in func. The last flop of each chain drives the 16 mA pad into
10 pF, which alone takes about 4.5 ns after a clock latency of 3 ns::

    scan_out[4] (output)                    7.22    8.15   -0.92 (VIOLATED)

No layout change can close this. The constraints need a budget for these
ports in func that allows for the pad. In shift, ``mbist_done`` misses its
18 ns budget against group 0 by 13.5 ns, because ``u_mbist.status_done`` on
group 3 still reaches the pin.

GDS
---

The GDS holds the kit's cell, pad and SRAM layouts, a 70 um bond pad against
the bond edge of each of the 65 pads, the kit's seal ring (inner edge 36.4 um
from the die edge) and the kit's metal fill. With the metal fill alone the
kit's density deck failed Activ and GatPoly. The kit's Activ and GatPoly fill
is far too slow for this die, and no fill may lie over a cell, so the stream
script lays tiles of both in the 1.14 mm2 outside the cells (the band inside
the seal ring, the gaps between bond pads, the core ring and the SRAM halos).

========== =============== =============== =========
Layer      metal fill only with own fill   limit
========== =============== =============== =========
Activ      31.67%          35.63%          35 to 55%
GatPoly    9.99%           15.35%          15%
Metal1     42.79%          42.79%          35 to 60%
Metal2     39.70%          39.70%          35 to 60%
Metal5     49.56%          49.56%          35 to 60%
TopMetal2  44.52%          44.52%          25 to 70%
========== =============== =============== =========

The margins on Activ and GatPoly are small, so a larger core or fewer free
areas would need a denser tile.

Not checked
-----------

The full sign-off was not run. Its placement, antenna, clocks and routing
checks passed on ``final.def``, and the kit's density deck passed on the GDS.
LVS, IR drop, capture and MBIST timing, and the parasitics at the min and max
extraction corners were not run here. The pads' output inputs (``c2p``) have no antenna values in
their LEF and are not checked for antennas.
