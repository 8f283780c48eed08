Functional power and IR drop at the peak window
===============================================

The specification's IR-drop limit is 2% per rail at 1.25 times the peak
functional power, with every lane issuing and random operands. Sign-off
judges it as 1.6% at the power that it measures. Until now that power came
from the bench's whole power workload, which spends most of its time in the
gaps between runs. The run ``power_peak`` takes the window inside the last
workload run where every stage from issue to compare is busy in every lane
(the ``[power]`` table of the sign-off configuration, commit 69cc8a2).

Both runs judge the same layout, built at commit 1ac468e
(``build/drc/vcp_chip``):

* ``signoff_final``: the whole sign-off run, window 12,937,562 to 12,998,592 ns
  of the workload, mostly idle time.
* ``power_peak``: a sign-off run of the power and IR checks alone, window
  9,765,047 to 9,766,850 ns (1.8 us, about 242 cycles).

The breakdowns below come from ``make power-breakdown BUILD=build/drc/vcp_chip
SIGNOFF_RUN=...`` on each run's folder. The script reads the sign-off run's
``power/instances.tsv``, its activity, the IR solver's node voltages and the
routed DEF, and fails when its groups do not add up to the run's own power,
SRAM and pad figures. It was seen to fail on a copy of ``signoff_final``
with the SRAM rows taken out of ``instances.tsv``::

    power-breakdown: FAIL macros add up to 0.000000 mW, report.json's macro_power_mw is 0.005456 mW

Power by group
--------------

Clock tree means the tree builder's buffers and inverters with the clock nets
they drive, the clock gates and the group and SPI clock multiplexers. Register
clock pins count with the registers. Logic includes the fill and tie cells,
which draw only leakage.

============ ===================== =====================
Group        ``signoff_final`` mW  ``power_peak`` mW
============ ===================== =====================
SRAMs        0.0055 (0.1%)         47.58 (46.9%)
clock tree   3.50 (45.2%)          10.05 (9.9%)
registers    4.04 (52.1%)          26.95 (26.6%)
logic        0.049 (0.6%)          8.91 (8.8%)
pads         0.156 (2.0%)          7.97 (7.9%)
total        7.75                  101.46
============ ===================== =====================

In the peak window each SRAM draws:

========================================= ========== ================
SRAM                                      power mW   reads per cycle
========================================= ========== ================
lane 0, 1, 2 program                      6.70 each  1.00
lane 0 upper and lower variable           4.01, 4.09 1.00 (port A)
lane 1 upper and lower variable           4.00, 4.08 1.00 (port A)
lane 2 upper and lower variable           3.85, 3.92 1.00 (port A)
reference                                 3.51       1.00
========================================= ========== ================

Write-back on port B ran at 0.31, 0.30 and 0.24 writes per cycle in lanes 0,
1 and 2, and the program SRAMs saw no write.

SRAMs against their Liberty
---------------------------

Sign-off computes power at the typical corner, so the kit's typical SRAM
Liberty gives the energy of one clocked access (``A_CLK`` or ``B_CLK``
rising with the memory enabled):

=============================== ============ =============
Macro                           read pJ      write pJ
=============================== ============ =============
RM_IHPSG13_1P_256x64_c2_bm_bist 49.63        63.44
RM_IHPSG13_2P_256x32_c2_bm_bist 26.01        33.45 per port
RM_IHPSG13_1P_256x32_c2_bm_bist 26.01        33.45
=============================== ============ =============

When every lane issues, each cycle has ten SRAM reads: each lane's program
SRAM and both variable halves on port A, and one reference row (*Specification
of mahonia-VCP*, Pipeline and latency). At 134.2 MHz the reads alone come to
(3 x 49.63 + 7 x 26.01) pJ x 134.2 MHz = 44.4 mW, and the write-back at the
window's rates adds 7.6 mW, so we expect 52.0 mW. Sign-off gives 47.6 mW.
The reads agree: each program SRAM, which only reads, is reported at 6.70 mW
against 6.66 mW from its clock energy alone, the rest being its address and
data pins. The 4.4 mW gap is the write-back. The timer weighs a ``when`` condition by the
product of its pins' duty cycles, as if they were independent, and the write
condition of port B needs both ``B_MEN`` and ``B_WEN``, which are high
together about 30% of the time. That counts a write at 0.3 x 0.3 instead of
0.3, so sign-off's SRAM figure is 8.5% low and its total power 4.4% low.

The same weighting explains the tiny SRAM share in ``signoff_final``. There
the enables were high in only 0.19% of the window, and the timer counted
each read at about 0.19% squared. The window's access rates give 0.11 mW
for the ten SRAMs against the 0.0055 mW reported. The earlier note in the
README, that four times the average power would still pass, rested on that
figure and is superseded by this run.

IR drop
-------

The solver feeds VDD at the six TopMetal2 pad links and VSS at the six
TopMetal1 pad stubs. It counts 93.5 mW of the 101.5 mW, leaving out the pads'
own current. From the ``power_peak`` logs::

    Net VDD  Total power 9.35e-02 W  Worstcase IR drop 4.68e-03 V  Percentage drop 0.39 %
    Net VSS  Total power 9.35e-02 W  Worstcase IR drop 7.30e-03 V  Percentage drop 0.61 %

==== ========================== ========================== ========== ==========
Rail ``signoff_final`` at 1x    ``power_peak`` at 1x       peak 1.25x limit
==== ========================== ========================== ========== ==========
VDD  1.27 mV, 0.106%            4.69 mV, 0.390%            0.488%     2%
VSS  1.31 mV, 0.109%            7.30 mV, 0.608%            0.760%     2%
==== ========================== ========================== ========== ==========

Both rails pass with the limit about three times away. At the peak both worst
points lie in the 486 um gap between the upper variable SRAMs of lanes 0 and
1 (x 1296 to 1782 um), where lane logic fills the middle tier:

* VDD at (1308.5, 771.1) um, 12 um east of lane 0's upper variable SRAM. The
  nearest straps are a Metal5 pair strap at y 778.68 that spans only the gap,
  the TopMetal1 strap at x 1280.4 (28 um away) and the TopMetal2 strap at
  y 790.02 (19 um away). The nearest feeds are the north VDD pad links at
  x 784 um (630 um away) and x 1960 um (740 um away).
* VSS at (1758.7, 676.6) um, 23 um west of lane 1's upper variable SRAM,
  near its pin edge. The Metal5 strap at y 684.18 again ends at the gap's
  edge, the point sits midway between the TopMetal1 straps at x 1700.4 and
  1820.4 (58 um from the nearer), and the TopMetal2 strap at y 653.94 is
  23 um away. The nearest feeds are the south VSS pad stub at x 2158 um
  (542 um away) and the north one at x 2153 um (587 um away).

In ``signoff_final`` the VSS worst point was in the same gap, at (1726.6,
676.6) um, and the VDD one in the top tier's gap between the reference SRAM
and lane 2's program SRAM, at (2754.7, 967.7) um. VSS drops more than VDD in
both runs. It enters on TopMetal1 stubs and VDD on TopMetal2 links (0.021
against 0.0145 ohm per square in the solver), which we take to be the main
reason.

The drop grew 5.6 times for 12.3 times the core power. Most of the new
current is the SRAMs', which the SRAM grid's Metal5 straps (12 um pitch)
join straight to TopMetal1, so it adds little to the drop in the cell
areas. The grid needs no change for this
limit. If the lane logic grows, the gap between the middle-row SRAMs is the
place to watch first, and a TopMetal1 strap between x 1700 and 1820 um, or a
Metal5 pitch of four rows there, would be the first remedy.

Release layout
--------------

The released layout (commit f35d942, the same as e1bca28's build, run
``release_1_0``) moved its cells with the corner blockages and the limit
repair, so the figures were taken again with ``make power-breakdown`` on its
sign-off run, over the same peak window (9,765,047 to 9,766,850 ns):

============ ==================== ==================
Group        ``power_peak`` mW    release mW
============ ==================== ==================
SRAMs        47.58                47.63
clock tree   10.05                10.26
registers    26.95                27.19
logic        8.91                 9.01
pads         7.97                 11.19
total        101.46               105.28
============ ==================== ==================

The ten SRAMs expect 52.03 mW from the Liberty energies at the window's
access rates, against 47.63 mW in sign-off, the same write-back gap as above.
The pads drew 3.2 mW more over the same window, with the same bench and RTL
behind them. That change was not traced further, and the pads draw their
current from the pad ring's supplies, not from the core grid.

========= ============================== ============================== =========
Rail      drop at 1x, release             at 1.25x                       limit
========= ============================== ============================== =========
VDD       5.81 mV, 0.484%                0.606%                         2%
VSS       6.70 mV, 0.558%                0.698%                         2%
========= ============================== ============================== =========

Both worst points now lie in the gap between lane 0's and lane 1's upper
variable SRAMs, on Metal1:

* VDD at (1308.5, 756.0) um, 7.6 um from the Metal5 strap at y 748.44, 28 um
  from the TopMetal1 strap at x 1280.4, fed from the north VDD pad links at
  x 784 and 1960 um (639 and 747 um away).
* VSS at (1391.1, 752.1) um, 7.4 um from the Metal5 and TopMetal2 straps at
  y 744.66, 51 um from the TopMetal1 strap at x 1340.4, fed from the VSS pad
  stubs at x 952 um (north, 568 um away) and 716 um (south, 807 um away).

What was not checked
--------------------

* The SRAM energies are the kit's typical Liberty values, and the SRAM power
  is therefore an estimate from the macro's abstract model.
* Sign-off's SRAM figure is 4.4 mW low (above). Scaled with the core power
  the drop would rise by about 5%, to about 0.64% at VSS, still far inside
  the limit. No run with the corrected SRAM power was made.
* The activity comes from a run without cell delays, so glitch power is left
  out, as the power check notes.
* The window covers about 242 cycles of one run with the bench's random
  operands. A program with more write-back would raise the SRAM power by
  33.45 pJ per extra write. If every step wrote back in every lane, the
  write-back would take 26.9 mW instead of 7.6 mW.
