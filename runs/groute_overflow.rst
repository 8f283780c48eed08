Global-route overflow at the upper variable SRAMs
==================================================

The signed-off layout (build at commit 1ac468e) ended global routing with
four Metal2 gcell edges over the reduced capacity. Detailed routing was clean,
but the flow's rule is that no edge stays over before detailed routing. This
record finds the cause and gives the fix of commit c4ce8b9, built from the
same synthesized netlist in ``build/gr/vcp_chip`` with ``make route
FLOW_THREADS=4 ROUTE_THREADS=4``. Before the change we rebuilt the signed-off
scripts in that folder, and the clock tree stage wrote a DEF equal to the
signed-off one, with the same global-route figures.

Before
------

The route log and congestion report of the signed-off layout::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2937.6, 820.8) (2966.4, 849.6) um: 111% of what detailed
                    routing can fill; 0.1% of the die is above 100%.

    bbox = (1771.2000, 662.4000) - (1778.4000, 669.6000)   capacity:21 usage:22
    bbox = (1296.0000, 799.2000) - (1303.2000, 806.4000)   capacity:19 usage:20
    bbox = (2966.4000, 799.2000) - (2973.6000, 806.4000)   capacity:11 usage:12
    bbox = (1756.8000, 806.4000) - (1764.0000, 813.6000)   capacity:3 usage:4

Every one of these gcells lies at a halo corner of an upper variable SRAM
(``u_var_high``): the top right corner of lane 0's, the top and bottom left
corners of lane 1's and the top left corner of lane 2's. Their nets are lane
signals such as ``host_read_data``, ``variable_word``, ``correction_4`` and
``scale_3``, and buffered control nets.

Cause
-----

The upper variable SRAM blocks Metal1 to Metal4, and Metal5 runs
horizontally, so no vertical wire crosses it. Every net between a lane's upper
band (program SRAM read data, the host read multiplexer, the pipeline
registers that sit there) and its datapath band must therefore pass the SRAM
on one side. In the signed-off placement about 117, 201 and 113 nets of
lanes 0, 1 and 2 do so, among them 38 to 41 bits of ``host_read_data`` in each lane,
which are registered in the datapath band and read in the upper band. The
router takes the shortest way round, so these wires run along the SRAM's
sides and turn at its corners.

We read the router's gcell grid (capacity and use of every gcell and layer)
after global routing. Along each inner side of the upper variable SRAMs a
strip of 35 to 70 um is nearly full on Metal2 and Metal4 over the whole tier
height, while the middle of each channel keeps 12 to 13 free tracks a gcell.
At the corners the turning wires meet cells placed at 55 to 90% density in the
channel and the upper band, whose own wires take the rest. Free tracks a gcell
on Metal2 and Metal4 together, at the rows of the corners (799 to 828 um):

=========================== ======== =========
Strip beside the SRAM       before   after
=========================== ======== =========
lane 0, right side          3.3      10.1
lane 1, left side           2.8      6.5
lane 1, right side          5.1      4.0
lane 2, left side           2.8      5.5
middle of channel 0/1       14.3     13.8
=========================== ======== =========

Two local losses decide which corner tips over. Lane 2's SRAM starts 3.84 um
into a gcell, so the corner gcell keeps only half its tracks (capacity 11
above). The TopMetal1 straps are joined to every Metal1 rail by a via stack
5 um wide, which leaves three vertical tracks in its gcell (capacity 3 above,
under the strap at 1758 um). The corner where the overflow appears also moves
with the placement. With five placement seeds the signed-off scripts ended
with 4, 4, 4, 7 and 4 edges.

Fix
---

Global placement now gets a partial blockage at each of the twelve halo
corners of the upper variable SRAMs, with a density cap of 30%. Each reaches
80 um along the band both ways from the corner, 40 um into the band and 60 um
down the side of the tier, and the settings hold these figures in the global
placement section. The placer leaves the blockages nearly empty: after the clock
tree stage, cells cover 2.3% of their area outside the halos, against 31%
before. The corner gcells
gain free tracks (table above), and the cells move to the channel middles and
the rest of the bands. Lane 1's right corner is the exception, and the one
edge left sits there, beside the TopMetal1 strap at 2478 um::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1857.6, 835.2) (1886.4, 864.0) um: 110% of what detailed
                    routing can fill; 0.3% of the die is above 100%.

    bbox = (2476.8000, 856.8000) - (2484.0000, 864.0000)   capacity:3 usage:4

Other changes to placement were tried on one to three of the seeds and
dropped. A
30 um side halo gave 40 edges in lane 2's upper band. Sparse strips along the
whole sides, a density cap over the whole channel, deeper gap mouths and a
placement density of 0.5 left 1 to 7 edges and cost up to 11% of wirelength.
Routability-driven placement changed nothing, and moving the SRAM columns so
that no TopMetal1 strap runs beside their sides left 2 to 5.

Results
-------

The flow's own placement, before (signed-off layout) and after (commit
c4ce8b9). Slacks are worst negative slacks of the route stage at the slow
(setup) and fast (hold) corners with estimates from the extraction rules. The
mbist figures were read in a second session on the same repaired global
routes, with the mbist constraints added, because the route stage times func
and shift only.

========================================= ================ ================
Figure                                    before           after
========================================= ================ ================
edges over capacity, first global route   4 (4 tracks)     1 (1 track)
edges over capacity, after route repair   4                1
tightest area                             111%             110%
die above 100%                            0.1%             0.3%
global-route wirelength                   2,999,347 um     3,179,505 um
Metal2 use                                9.53%            10.09%
func setup, global route                  +0.311 ns        +0.319 ns
func hold, global route                   +0.038 ns        +0.041 ns
func setup, after route repair            +0.311 ns        +0.640 ns
func hold, after route repair             +0.100 ns        +0.100 ns
mbist setup, after route repair           +0.311 ns        +0.640 ns
mbist hold, after route repair            +0.100 ns        +0.100 ns
func setup, detailed route, extracted     +0.269 ns        +0.615 ns
func hold, detailed route, extracted      +0.076 ns        +0.060 ns
standard cells after route repair         28,173           27,904
cell area after route repair              473,088 um2      471,764 um2
utilization, placed (floorplan check)     52.3%            52.3%
utilization after route repair            54.6%            54.6%
detailed-route violations                 0                0
========================================= ================ ================

Setup and hold move with the placement by more than the fix does. Over five
placement seeds (``global_placement -random_seed``, in a test copy of the
scripts, seed 1 being the flow's), before and after:

====== ============= ============= ================ ================ ============ ============
seed   edges before  edges after   wire before (um) wire after (um)  setup before setup after
====== ============= ============= ================ ================ ============ ============
1      4             1             2,999,347        3,179,505        +0.311       +0.640
2      4             1             3,022,588        3,198,945        +0.690       +0.541
3      4             3             2,989,922        3,170,556        +0.472       +0.331
4      7             0             2,990,340        3,145,140        +0.280       +0.120
5      4             0             3,023,330        3,150,410        +0.238       +0.661
====== ============= ============= ================ ================ ============ ============

Edges are counted after route repair, setup is func at the slow corner after
route repair. The edges fall from 4.6 to 1.0 on average, for 5.6% more
wirelength. Setup stays between +0.12 and +0.69 ns before and after.

Two more attempts
-----------------

Both were built from the same synthesized netlist with the corner blockages
in place, and judged at global route on the flow's placement.

Narrower rail stacks. The stacks from TopMetal1 to the Metal1 rails were cut
to four cuts a layer (``add_pdn_connect -max_columns 4``), about 1.8 um wide
instead of 5 um. Joining TopMetal1 through Metal5 alone is not possible here,
because Metal5 runs horizontally and reaches only every eighth rail. The
vertical edge under the strap went away, but a Metal3 (horizontal) gcell at
(2476.8, 842.4) um ended two tracks over, so the count rose to 2.

Half the Metal5 straps. The core's Metal5 straps take about seven of the 17
horizontal tracks in every fourth gcell row, so a pitch of 16 rows instead of
8 returns about 4% of the horizontal capacity. Alone it ended with 5 edges;
with the narrower stacks, with 1.

The gcell map explains why none of these holds. Along lane 1's upper band,
from x = 1750 to 2500 um, Metal3 carries 15 to 17 of its 17 tracks in every
gcell and Metal5 13 to 15, so the band runs at about 95% of its horizontal
capacity over its whole length. Of the nets that cross x = 2100 to 2300 um
with a pin in that band, 227 in all, most are the host interface's buffered
read multiplexer and write data to the SRAMs, which fan out from the host
logic near the checker to every lane. Whichever gcell tips over first moves
with the placement, and each change above moves the placement more than it
moves the capacity. A lasting fix needs less horizontal traffic in that band
(the host logic placed between lanes 0 and 1, or its buses spread over the
datapath band) or a taller band, and the outline is frozen.

======================================== ====== ===============
Attempt                                  edges  worst layer
======================================== ====== ===============
signed-off scripts                       4      Metal2
corner blockages (c4ce8b9)               1      Metal2
corner blockages, narrower rail stacks   2      Metal3
corner blockages, Metal5 pitch 16 rows   5      Metal2, Metal3
both of the above                        1      Metal3
======================================== ====== ===============

The corner blockages stay, since they lowered the count on every seed. The
other two changes were not kept. The route stage now writes the count of
gcells over the reduced capacity on the repaired global routes
(``reports/9_route_overflow.rpt``), and the project check ``check-groute``
fails on any, so the miss stands in ``signoff/pending`` with its figure.

Open and not checked
--------------------

* One Metal2 edge stays over the reduced capacity on the flow's placement, at
  lane 1's upper right corner beside a TopMetal1 strap. The strap stacks,
  5 um wide at every rail, take most of a gcell column of Metal2 and Metal4
  every 60 um. Narrower stacks were tried afterwards (above).
* The tightest-area figure did not improve (106 to 117% over the seeds).
* Detailed routing ran once, on the flow's placement, and ended with no
  violations and no antenna faults. The finishing stage, the GDS, the
  project checks and sign-off were not run on this layout.
* In the released layout the count is 7, not 1 (``runs/signoff_clean.rst``).
  The limit repair that mended the slew of the net behind ``mbist_en`` uses a
  wire length limit of 1 mm on every net, and buffered about 350 of them, many
  in the crowded upper bands. That fix is wider than its cause, which is the
  handful of nets that case analysis holds constant in every mode. Buffering
  only those nets would likely give back most of the difference. It was not
  tried, because it changes the layout and a release run takes about an hour.

Release 1.1: the fix at the cause
---------------------------------

Every run below starts from the same stitched placement or the same
synthesized netlist and stops after the route stage's global routing and
repairs, as ``flow/route.tcl`` does, in a test copy of the scripts under
``build/exp``. Seed 1 is the flow's own placement (the placer's default).
Counts are gcells over the reduced capacity after route repair, the figure
that ``check-groute`` reads.

Narrower limit repair. The clock tree and route stages now repair only the
nets that case analysis holds (about 700, found by query), with the case
values taken off. On release 1.0's placement the clock tree stage's limit
repair added 9 buffers instead of 374, and the route stage 127 plus 155
instead of 198. The count went from 7 to 6. With the case values off, the
scan enable trunk showed 3.3 ns of slew on the global routes, which the
1 mm limit had been hiding by chance, and it is now repaired.

The map with the narrower repair in. Free tracks at the top right corner of
lane 1's upper variable SRAM (Metal2 and Metal4 vertical, Metal3 and Metal5
horizontal; the SRAM ends at x = 2484.6 um and y = 806 um). The column at
2476.8 um lies under a TopMetal1 strap, whose rail stacks take its vertical
tracks, and the band's horizontal tracks run out from x = 2470 um on::

       y \ x   2440.8  2448.0  2455.2  2462.4  2469.6  2476.8  2484.0  2491.2  2498.4  2505.6
       864.0   11/5    15/2    10/6    16/3    12/0    19/0     6/2    11/2     7/3     7/6
       849.6   15/6    14/6    15/6    14/7    10/1     1/-1    4/5     6/6     9/6     8/10
       842.4   18/6    13/4    15/4    16/3    10/1     0/0     6/4     6/7     8/6     6/8
       828.0   13/1    14/2    13/3    16/5    13/1     1/-1    0/5     2/5     2/5     7/7
       813.6   17/4    17/3    17/1    21/2    18/0     2/0     3/4     4/3     5/4     6/5
       806.4   19/2    20/3    20/4    20/3    19/1     3/1     3/2     5/4     4/4     4/7

Tracing each net through that corner back and forward to its registers
showed what fills it: of 412 nets that cross x = 2450 um in the band, about
110 carry lane words to the host interface's read multiplexer, 63 the host
write data to the program SRAMs, and 45 the checker's own logic. Across
x = 2200 um, 76 nets carried the words of lanes 0 and 1 side by side. Nearly
every gcell over capacity, in this run and the seeds below, lay in a gcell
column under a TopMetal1 strap: 2476.8 um (lane 1), 1216.8 um (lane 0),
2959.2 um and 3180 um (lane 2).

Fixes kept, each judged on five seeds:

* Read chain (RTL, design review row L1): the lanes pass the read word
  along a chain, so one 64-bit bus runs along the die. The netlist of
  release 1.0 is equivalent to the new RTL, every bench run passes
  unchanged, and synthesis gives 514 fewer cells. Lane 1's datapath band
  fell from 78.5% to 73.2% of its horizontal tracks on average, its upper
  band from 84.0% to 82.6%.
* Narrow rail stacks: the TopMetal1 straps meet the rails through stacks
  of four cuts a layer (about 1.8 um) instead of 5 um.
* Band split 140 : 130 instead of 150 : 120: the upper band grows from 105
  to 113 um and the datapath band shrinks from 131 to 122 um, which evens
  the average horizontal use of the two at about 77%.
* The spare clusters keep out of the east end of lane 1's upper band.

Tried and dropped:

* No rail stacks within 12 um of an upper variable SRAM's side: the freed
  column drew more nets and its horizontal tracks overflowed (11 on seed 1).
* A density cap of 42% over the whole upper band: cells moved into the
  channels, and global routing left 92 to 1,166 gcells over, with setup
  missed by up to 1.8 ns.

=================================== ===== ===== ===== ===== ===== ======
Scripts                             s1    s2    s3    s4    s5    mean
=================================== ===== ===== ===== ===== ===== ======
narrower repair (release RTL)       6     8     2     1     9     5.2
  + read chain                      6     1     3     1     0     2.2
  + band split                      3     0     0     42    0     9.0
  + narrow stacks                   1     0     1     0     0     0.4
  + band split and narrow stacks    0     0     0     23    0     4.6
  + both and the spare cells        0     0     0     16    0     3.2
=================================== ===== ===== ===== ===== ===== ======

The last row is the flow of release 1.1. Its own placement ends with no
gcell over the reduced capacity (``check-groute`` passes). Seed 4 is the
outlier in every row with the band split: there the placer puts lane 0's
date-term multiplier, whose registers sit in the datapath band, into lane 0's
upper band, and 499 nets cross x = 1212 um in that band. Without the band
split the same seed ends with 0 or 1. Setup after route repair stays
between +0.33 and +0.64 ns over the seeds of the last row, and the
global-route wirelength between 3.12 and 3.21 m.

The map of release 1.1's flow at the same place (the SRAM now ends at
y = 798.5 um)::

       y \ x   2440.8  2448.0  2455.2  2462.4  2469.6  2476.8  2484.0  2491.2  2498.4  2505.6
       864.0   14/5    17/3    11/6    16/5    16/6    18/7    11/7    15/8    10/7    13/8
       849.6   14/6    16/6    16/7    15/7    16/4     7/3    11/8    11/8    11/7    14/9
       842.4   17/6    17/6    18/6    17/6    16/3    11/3    13/5    12/6    12/7    12/7
       828.0   16/5    18/5    15/5    20/5    16/2    11/1    11/6    13/7     7/7    12/7
       813.6   18/6    19/4    18/4    20/4    19/0    13/0    10/3    11/6    12/8    12/8
       806.4   18/4    21/4    18/3    20/2    20/3    13/2    10/5     8/7     9/8    12/11

Open: the seed-4 outlier shows that lane logic can still drift into an
upper band. Keeping each lane's datapath registers in its datapath band by
a region would close that, and was not tried.
