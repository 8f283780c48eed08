First clock trees and routing
=============================

The first run of the clock tree, routing and finishing stages, on the
stitched scan netlist, from ``make cts route final gds``. The tree stage took
40 s on four threads, routing 35 s on eight, and the GDS under three minutes.

Clock trees
-----------

The four group roots are built as one tree from ``clk`` with a skew limit of
0.3 ns, so the groups share one insertion delay in func. The SRAM clock pins
are given a latency of -0.8 ns before the tree is built. The tree builds that
as skew and then removes the latency, so the pins are timed as propagated.
Arrivals at the slow corner in func (``8_cts_func_slow_clocks.rpt``)::

    root     registers   min_ns  mean_ns   max_ns  skew_ns  sram_ns
    group_0        899    2.771    2.794    2.816    0.046    1.965
    group_1        890    2.759    2.782    2.829    0.070    1.968
    group_2        890    2.770    2.792    2.848    0.078    2.000
    group_3        901    2.752    2.779    2.826    0.074    1.963
    spi            184    2.200    2.203    2.210    0.010        -

The SRAM pins arrive 0.79 to 0.83 ns before the registers of their group at
the slow corner, and 0.34 to 0.36 ns before them at the fast corner, where the
whole tree is faster. Within each group the skew stays under 0.08 ns at both
corners. The project's shift skew check, which also counts the SPI registers
in group 3, reads 0.10 to 0.13 ns at the slow corner, against 0.6 ns.

Three faults of the first versions of the stage decided its present form:

* Estimates from a Metal3 wire value undercounted the long wires of the host
  read multiplexer (``u_host.read_data``), which lost 1.6 ns in detailed
  routing. With the flow platform's extraction rules behind the estimates the
  tree stage sees that miss and repairs it, and routed timing stays within
  0.1 ns of the global route's.
* Setting the SRAM pins' latency back to zero after the tree left them ideal,
  2.8 ns ahead of the registers in hold repair. They are now left alone.
* With func and shift loaded as two modes, ``set_propagated_clock`` reached
  the func clocks alone, so shift was repaired on ideal clocks. Sign-off then
  found one hold miss in shift and capture, where ``scan_in[7]`` enters the
  first flop of chain 7, an SPI register behind the SPI clock mux::

      fail hold/shift/slow_1p08V_125C: -1.0983 ns (at least 0), scan_in[7] to
           u_core.u_spi.req_data[1]$_DFFE_PN0P_/SCD; 1 of 7541 endpoints miss

  With the clocks propagated in each mode, sign-off reads +0.114 ns of hold
  over all four modes and three corners, and the tree stage adds 565 hold
  cells (6,403 um2, 1.35% of the cell area) where it had added 1,019.

Routing
-------

Global routing used capacity adjustments of 0.45, 0.25, 0.1 and 0.05 on
Metal2 to Metal5. With the 0.65, 0.5 and 0.15 that worked elsewhere, 386
gcell edges ended over the reduced capacity while the die used 12.5% of its
tracks. Five Metal2 edges stay over it, all with free tracks, at the west end
of lane 2's upper band (3010 to 3040 um, 820 to 850 um), where lane 2's
operation and host data run towards the checker. Lower adjustments and more
iterations did not move them, so the cure lies in placement::

    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (3009.6, 820.8) (3038.4, 849.6) um: 113% of what detailed
                    routing can fill; 0.2% of the die is above 100%.

Antenna repair on the global routes added 111 jumpers and 2 diodes. Detailed
routing ended with no violations and no antenna faults. The plain fill cells
go in after the last timing repair.

Results
-------

============================== ============== ============== ==============
Figure                         tree           global route   routed
============================== ============== ============== ==============
func setup WNS, slow           -0.886 ns      n/a            -0.906 ns
func setup WNS, registers      n/a            n/a            +2.164 ns
func setup WNS, SRAM inputs    n/a            n/a            +2.167 ns
func hold WNS, fast            +0.100 ns      n/a            +0.115 ns
func hold WNS, slow            +0.194 ns      n/a            +0.257 ns
shift hold WNS, fast           +0.100 ns      n/a            +0.121 ns
gcell edges over capacity      n/a            5              n/a
router violations              n/a            n/a            0
============================== ============== ============== ==============

The final design has 29,804 cells without fill and 488,700 um2 of standard
cells, and the project's hold buffer check reads 4.09% on the final netlist.
Sign-off's placement, antenna, clocks and routing checks pass on
``final.def``. Its slack and electrical checks fail on the following, none of
which a layout change can mend:

* ``scan_out`` in func and mbist, constrained at 0 ns against ``clk``. The
  last flop of each chain drives the 16 mA pad into 10 pF, which alone takes
  about 4.5 ns after a clock latency of 2.8 ns (-0.935 ns, 8 of 20 ends).
* ``mbist_done`` in shift against group 0's 18 ns budget. The path starts at
  ``u_mbist.status_done`` on group 3 (-15.457 ns at the slow corner).
* The output pads' ``pad`` pins against their own Liberty limits of slew and
  capacitance under the 10 pF board load (20 pins in func and mbist).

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
Metal1     42.79%          42.80%          35 to 60%
Metal2     39.70%          39.74%          35 to 60%
Metal5     49.56%          49.55%          35 to 60%
TopMetal2  44.52%          44.52%          25 to 70%
========== =============== =============== =========

The margins on Activ and GatPoly are small, so a larger core would need a
denser tile. The kit's DRC deck without its extra rules (23 minutes on four
processes) found three kinds of marker:

* 930 Pad.fR markers where the bond pads meet their pads, which sign-off
  notes and does not count;
* 1,536 ``metal1_pin_Offgrid`` markers inside the kit's own single-port SRAM
  layouts (``RM_IHPSG13_1P_256x64`` and ``_256x32``);
* eight fill markers (AFil.c, AFil.c1, GFil.d) at the seal ring's chamfered
  corners. The fill now keeps 80 um clear of each corner, and the deck's fill
  tables then pass.

Not checked
-----------

LVS, IR drop, the DRC deck's extra rules and sign-off's own drc were not run.
The pads' output inputs (``c2p``) have no antenna values in their LEF and are
not checked for antennas.
