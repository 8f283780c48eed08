512-step derivative floorplan, judged at global route
======================================================

The derivative keeps release 1.1's die (4266 x 1422 um), core (3565 x
718 um, 190 rows) and pad ring, but its program and reference SRAMs are
191.34 um tall, so the two cell bands shrink from 235.5 um to 162.9 um. This
record covers the floorplans that we judged on the global route of the
stitched placement with its spare cells, before any clock tree, and the
layout built from the one that stayed. Every run used the derivative's
netlist of commit 72a369b (``make p512-synth``, 21,633 cells, 3,825
registers). The trials ran in folders of their own with the flow's stages
(``groute-trial``, and ``groute-seeds`` for placement seeds 2 to 5, seed 1
being the flow's). Placed timing is the func mode at the slow corner with
ideal clocks, scan flops, clock gates, 5% OCV and the 225 ps uncertainty.

.. figure:: p512_floorplan.png
   :width: 100%
   :alt: Routed derivative with the split top tier and the SPI, host and checker cells in its middle

   The routed derivative from the settings that stayed, drawn by ``make
   p512-layout-picture`` and scaled to 900 pixels wide (``convert layout.png
   -resize 900x -colors 64 -strip``).

Floorplan that stayed
---------------------

=============================== ========================== ====================
SRAM                            x (um), orientation        tier
=============================== ========================== ====================
lane 0 program                  367.2, R0                  top, y = 865.6 um
lane 1 program                  1202.4, R0                 top
reference                       2656.8, R0                 top
lane 2 program                  3117.6, R0                 top
lane 0, 1, 2 upper variable     417.6, 1382.4, 3146.4, R0  middle, y = 619.9 um
lane 0, 1, 2 lower variable     417.6, 1382.4, 3146.4, MX  bottom, y = 362.9 um
=============================== ========================== ====================

The top tier is split. Lanes 0 and 1 are packed from the west end and the
reference SRAM and lane 2 from the east end, 50.7 and 44.2 um apart on the
7.2 um gcell grid. The free width between lane 1's program SRAM and the
reference SRAM runs from x = 1986.9 to 2656.8 um (669.9 um, 649.9 um inside
the halos) and from y = 845.6 um to the core's top (224 um with the pin
halo). The datapath band is 78.4 um and the upper band 84.5 um (130 : 140).

The SPI slave, the host interface and the checker are placed in that gap by
a placement region. Only their registers carry their unit in the instance
path, so the placement stage labels every unnamed cell by the cells that its
nets reach, and leaves free a cell that reaches another unit too. The group
holds 2,293 cells and 62,880 um2, 43% of the gap. Every register of the SPI
slave and the host interface lies in the gap, and so do 243 of the
checker's 308. The other 65 are the reference registers and the reference
SRAM's collar, which sit in a strip of six rows right below the reference
SRAM (below).

Trials
------

The first floorplan placed the middle and bottom tiers as in release 1.1
(each lane centred in its column) and kept release 1.1's split. Global
routing left 983 gcells over the reduced capacity, nearly all Metal3 and
Metal5 in lane 1's upper band between x = 1700 and 2000 um. Every
horizontal track there was taken. Counting the nets across x = 1850 um in
that band by the units of their cells showed the cause. Lane 1's program
SRAM now sits 536 um west of its centred variable SRAMs, so its operation
word (about 150 nets) runs east along the band to its datapath. The host's
read multiplexer also takes each lane's 64-bit word separately, since
synthesis made the read chain of the RTL into one AND-OR per bit at the
host, and lane 0's 64 nets and the host's write buses to lanes 0 and 1 run
the other way through the same band.

Moving lanes 0 and 2 to 70 um from the core's ends alone changed nothing
(1,019). Moving lane 1's variable SRAMs 400 um west as well, so that its
datapath lies 139 um from its program SRAM's centre (about 200 um in release
1.1), took the count to between 1 and 36 over five seeds.

The gcells that stayed over lay at the gap's lower east corner, at
x = 2649.6 um beside the reference SRAM's pin row. There the band carries
the traffic between the gap and lane 2, the signature unit and the
sequencer, and the reference SRAM's own pin nets, which ran along its pin
row to registers inside the gap. Three changes, each judged on five seeds,
cleared it: partial blockages at the gap's two lower corners (30% density,
first 80 um and then 120 um along the band, as far as the crowded tracks
reached), the strip below the reference SRAM that takes the registers at
its pins, and one row pair moved from the datapath band to the upper band.
With release 1.1's split lane 1's upper band used 85.0% of its horizontal
tracks and its datapath band 70.8%.

====================================================== ========================= ====================
Floorplan                                              gcells over, seeds 1 to 5 placed WNS (ns)
====================================================== ========================= ====================
tiers as release 1.1, 140 : 130, gap region            983                       -0.494
the same without the gap region                        25                        +0.137
lanes 0 and 2 at 70 um from the ends, gap region       1,019                     -0.038
and lane 1's variable SRAMs 400 um west                4, 36, 1, 3, 1            -0.019 to -0.003
and gap corner blockages reaching 80 um                1, 2, 1, 1, 1             -0.006 to +0.007
and the strip below the reference SRAM                 0, 1, 1, 0, 0             +0.075 to +0.125
and gap corner blockages reaching 120 um               0, 1, 0, 1, 0             +0.122 to +0.124
and the split 130 : 140 (settings that stayed)         1, 0, 0, 0, 1             +0.047 to +0.125
settings that stayed without the gap region            11, 10, 0, 14, 13         +0.137
====================================================== ========================= ====================

The region is what places the three units in the gap. Without it the
placer fills the gap with the signature unit, the vital outputs and lane 1's
cells, leaves most of the host interface and the SPI slave outside, and
every seed but one ends over capacity. The rows of the first floorplan
without a region are not a floorplan of the plan, since the SPI-to-host
link then spans the die.

The settings that stayed, seed by seed:

====== ========================================== ================= =========
Seed   gcells over before the tree                placed WNS (ns)   TNS (ns)
====== ========================================== ================= =========
1      1 (Metal3, 2052.0, 597.6)                  +0.122            0
2      0                                          +0.125            0
3      0                                          +0.047            0
4      0                                          +0.125            0
5      1 (Metal3, 2052.0, 604.8)                  +0.122            0
====== ========================================== ================= =========

Both gcells lie in the pin row of lane 1's upper variable SRAM near its east
end, one track over.

Nets across lane 1's column
---------------------------

``make p512-net-cuts`` counts the nets whose pins, taken at their cells'
centres, lie on both sides of a vertical cut of the stitched placement with
its spares. A net counts in a band when all its pins lie above (upper) or
below (datapath) the middle tier. Release 1.1's figures come from the same
script on its placement of the release 1.5 build. Lane 1's column runs from
x = 1538.9 to 2727.4 um.

=================== ============= =============== ============================
Cut                 release 1.1   derivative      upper band (1.1, derivative)
=================== ============= =============== ============================
x = 1200 um         560           626             240, 217
lane 1, west edge   650           624             202, 287
lane 1, centre      869           724             272, 286
lane 1, east edge   586           576             222, 293
=================== ============= =============== ============================

The design review gave 297 nets at x = 1200 um for release 1.1 by a count
that it does not state. Ours also counts clock, reset, scan enable and pad
nets, so the figures are higher but compare between the two layouts. Across
the whole column the derivative has fewer crossings than release 1.1 at the
centre and about as many at the edges, while more of them run in the upper
band, which the gap now feeds.

Clock advance and the read paths
--------------------------------

``make p512-read-paths`` reports each SRAM's worst read path. With the
RTL patch the operation and reference registers take ``A_DOUT`` directly, so
no cell stands between the macro and the register:

============================ ============= ===================== ==============
SRAM (func, slow)            placed, ideal placed, 1.2 ns ahead  clock trees
============================ ============= ===================== ==============
lane 0 program               +0.138        +1.338                +1.168
lane 1 program               +0.122        +1.322                +1.211
lane 2 program               +0.137        +1.337                +1.226
reference                    +0.159        +1.359                +1.261
============================ ============= ===================== ==============

The clock tree stage builds each master's advance. At the slow corner in
func the four 512-row SRAMs' clock pins arrive 1.237 to 1.282 ns ahead of the
mean of the registers at their pins, and the six variable SRAMs' 0.826 to
0.868 ns ahead (``reports/8_cts_func_slow_sram_advance.rpt``). Skew within
each shift group is 0.071 to 0.088 ns at the slow corner and 0.047 to
0.110 ns at the fast corner.

Scan
----

The stitch builds eight chains of 476 or 477 flops in four groups of 952,
952, 952 and 953. It places a ``sg13g2_mux2_1`` at each chain end
(``scan_hold_gate_N``), whose A1 takes the chain, A0 a low tie of its own and
S ``test_mode`` from its pad, at the chain's last flop. The scan check passes
on the stitched DEF through every gate.

Layout
------

The flow's seed, taken through the clock trees and routing::

    after the tree       func_slow  setup WNS  -3.044   (before repair)
    legalized            func_slow  setup WNS   0.130  hold WNS   0.159
    global route         func_slow  setup WNS   0.097 TNS     0.000  hold WNS   0.227
    repaired             func_slow  setup WNS   0.421 TNS     0.000  hold WNS   0.245
    detailed route       func_slow  setup WNS   0.386 TNS     0.000  hold WNS   0.231
    detailed route       func_fast  setup WNS   2.311 TNS     0.000  hold WNS   0.069
    total 0   (gcells over the reduced capacity on the repaired global routes)

Detailed routing ended with 0 violations, and 0 net and 0 pin antenna
violations. Hold repair added 348 cells, 0.82% of the cell area. The routed
design holds 28,665 standard cells without fillers. With the floorplan
before the 130 : 140 split, the same stages left 2 gcells over at the gap's
lower east corner, which led to that change.

The GDS with seal ring and fill, the layout picture and the hand-off views
(``make p512-gds-all``) were written from this layout. Built again from
commit ba50040, the level gave the same final DEF byte for byte.

Checks: the floorplan check passes at 60.2% utilization, equivalence of the
placed netlist with the RTL is proved, and the early sign-off passes sdc,
constrained and exceptions. The scan check passes on the stitched DEF and
on the final DEF (``make p512-final-scan-check``). On the final DEF it first
found the gates of chains 1 to 4 behind pairs of inverters that timing
repair had put between gate and pad, and the select of chain 0 behind such a
pair on ``test_mode``. The check now follows inverter pairs there on a
layout whose stitch places the gates, and still fails a gate selected by
``scan_en``.

The fill density check of the project fails on the GDS::

    Metal3     M3Fil.h/k     25.00  75.00   50.00   27.48   53.03    2.48
    Metal4     M4Fil.h/k     25.00  75.00   50.00   26.01   54.41    1.01
    check-fill-density: FAIL Metal4 M4Fil.h/k margin 1.01 under 2.00

The sparsest window on Metal4 keeps 26.01% against the kit's 25%, so the
kit's own rule holds, but the project keeps 2 points of margin. Where that
window lies was not traced.

Not checked here
----------------

* The early sign-off's lock check fails because ``tests/cases/README.rst``
  differs from its locked copy since commit 96bb0fa. It is not a fault of
  the layout, and the check's other items pass.
* Sign-off, the other project checks on the final layout, IR drop, DRC
  and LVS were not run.
* Detailed routing ran on the flow's seed only.
* The gap region is kept for global placement only, so later repairs may
  place buffers in the gap, and a few lane cells may land there.
