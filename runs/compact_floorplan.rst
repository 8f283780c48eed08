Compact die floorplan, judged at global route
=============================================

The compact die puts revision 2 on a 3625 x 1422 um die (85.0% of release
1.1's) with a 2924 x 718 um core, so the synthesized cells and SRAMs start at
63.7% utilization instead of 52%. This record covers the floorplans that we
judged on the global route of the stitched placement with its spare cells,
before any clock tree. Each trial ran the flow's own stages (``make
compact-groute-trial``, and ``make compact-groute-seeds`` for placement seeds
2 to 5, seed 1 being the flow's) from revision 2's netlist. Placed timing is
the func mode at the slow corner with ideal clocks, scan flops, clock gates,
5% OCV and the 225 ps uncertainty. The settings that stayed are those of
commit 29504be, and the layout built from them is the one in the picture.
The lane regions were tried with the placement script of commit 18326f8
(setting ``lane_regions``) and taken out of the flow afterwards.

.. figure:: compact_floorplan.png
   :width: 100%
   :alt: Routed compact die with its packed top tier and three SRAM tiers

   The routed compact die from the settings that stayed.

First floorplan: the plan's figures
-----------------------------------

The plan's figures were a packed top tier, a band split of 150 : 120 toward
the datapath band, a target density of 0.70, corner caps reaching 40 um,
and lane regions that keep each lane's cells in its own datapath band. The
router gave 1,939 gcell edges over capacity. The density map showed the
datapath bands nearly empty and the upper band at 90 to 100%. The placer
closes a region that holds cells to every cell outside its group, and the
label pass had counted the placer's named buffers as another unit's, so only
1,000 to 1,500 cells a lane joined its region and everything else was pushed
into the upper band. The packed tier's gaps also left 24 um rows whose rails
no strap reached (PDN-0179), so those rows are removed.

Lane regions and the band split
-------------------------------

With the labels mended (the placer's buffers take their lane from their
nets) we compared regions and splits on the flow's seed, first as they
were and then with the SRAMs on the router's 7.2 um gcell grid.

============================================= ============= ============
Floorplan                                     gcells over   placed WNS
============================================= ============= ============
150 : 120, regions on the datapath bands      10            +0.854 ns
150 : 120, no regions                         4             -0.149 ns
150 : 120, regions, gcell grid                68            -0.050 ns
140 : 130, regions, gcell grid                38            -1.299 ns
140 : 130, no regions, gcell grid             9             +0.807 ns
140 : 130, column regions with shared strips  1             +0.338 ns
150 : 120, column regions with shared strips  10            +0.858 ns
============================================= ============= ============

The column regions held each lane's cells below the middle tier in its
column, with a 120 um strip between columns for the shared units. On five
seeds they gave 1, 7, 11, 53 and 22 gcells over and placed slack from
+0.34 down to -2.11 ns (seed 4, the reset tree to lane 2). Without regions the
five seeds gave 9, 1, 3, 1 and 12 gcells over and +0.59 to +0.94 ns. The
upper band, not the datapath band, was the full one at 150 : 120, so the
compact die keeps release 1.1's split of 140 : 130 and places without
regions. Without them lane 0 keeps every register below the middle tier in
its column, and lanes 1 and 2 keep 93% of theirs.

Corners of lane 1's upper variable SRAM
---------------------------------------

Every gcell still over lay at a corner of ``gen_lane[1].u_var_high``, most
often in the column just left of it (x = 1454.4 um). The nets there are lane
1's own (``host_read_data``, ``variable_word``, ``correction_5``, ``age_3``)
between cells in the gap beside lane 0 and the SRAM's pins. The changes
below were judged on the seeds that had failed, then on all five.

================================================== =================== ============================
Change                                             gcells over, seeds  route stage, flow's seed
================================================== =================== ============================
corner caps as release 1.1 (80, 40, 60 um)          0 (1), 26 (5)
TopMetal1 straps moved 60 um                        17 (1), 10 (5)      hot column moved to 1447 um
top tier one row lower                              0, 4, 0, 6, 1       3
lanes 0 and 2 at 70 um from the core's ends          0, 1, 0, 5, 1       1
 and gap mouths 40 um deep                                               2
 and corner cap density 15%                                              3
 and target density 0.75 / 0.80                                          4 / 1
 and the whole row above the top tier kept          1, 0, 0, 3, 0       0
 and corner caps reaching 50 um                      0, 2, 1, 8, 1       1
================================================== =================== ============================

The row one lower was meant to leave a whole row above the tier, so the rows
still span the core. The row cut left that row in pieces, the narrow pieces
were then removed, and the rows (and with them the core that the DEF gives)
ended below the tier: the floorplan check read 80% utilization. The macro
stage now makes that row whole again. With it the flow's seed ends the route
stage's global route, after the clock trees and repair, with no gcell over,
and that is the layout that stayed.

Result
------

Settings that stayed: packed top tier with 44 um gaps and no rows in them,
one whole row above it, lanes 0 and 2 at 70 um from the core's ends (gaps
between lanes 341 and 334 um), SRAMs on the gcell grid, split 140 : 130,
density 0.70, corner caps reaching 40 um along the band, 30 um into it and
40 um down the tier's side, no lane regions and no spare keep-out.

====== ============================ ==================
Seed   gcells over, before the tree placed setup WNS
====== ============================ ==================
1      1 (Metal3, 1454.4, 640.8)    +0.858 ns
2      0                            +0.835 ns
3      0                            +0.509 ns
4      3 (Metal3, x = 1454.4)       +0.857 ns
5      0                            +0.617 ns
====== ============================ ==================

On the flow's seed the route stage, which starts from the placement with its
clock trees and repairs, reported::

    global route         func_slow  setup WNS   0.577 TNS     0.000  hold WNS   0.138
    repaired             func_slow  setup WNS   0.910 TNS     0.000  hold WNS   0.198
    detailed route       func_slow  setup WNS   0.899 TNS     0.000  hold WNS   0.157
    total 0   (gcells over the reduced capacity on the repaired global routes)

Seeds 1 and 4 are over before the clock trees at the lower left and upper
left corners of lane 1's upper variable SRAM, by one track a gcell on
Metal3. The flow's seed is over by one track before the tree and clear after
it, so that corner has little margin. Seeds 2 to 5 were not taken through
the clock tree and route stages.

Not checked here: detailed routing and sign-off of the other seeds, and the
corner caps at other densities than 30%.
