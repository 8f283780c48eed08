# Compact die: revision 2 on a smaller outline, overriding the settings of
# release 1.1 that differ

# ---------------------------------------------------------------------------
# Floorplan
#
# The die keeps release 1.1's height, since the three SRAM tiers with their
# halos (482.7 um) and the two logic bands (235.5 um) fill the same 190 rows,
# and its 350 um ring margin on every side. The area limit of 5,156,000 um2
# at 1422 um allows a die 3625 um long, which leaves a core of 6092 sites
# (2924.2 um). The packed top tier needs 2770.1 um of SRAMs and 80 um of
# halos, so 74 um are left for its three gaps.
#
#   cells + SRAMs = 430,330 + 906,630 um2 = 1,336,960 um2
#   core = 2924.16 x 718.2 um = 2,100,132 um2
#   starting utilization = 63.7%
# ---------------------------------------------------------------------------
set die_width 3625.0
set die_height 1422.0
set target_utilization [expr {($std_cell_area_um2 + $sram_area_um2) / (2924.16 * 718.2)}]

# ---------------------------------------------------------------------------
# Macros
#
# The top tier is packed: lane 0, lane 1, the reference SRAM and lane 2.
# The bands keep release 1.1's split of 140 : 130. A split of 150 : 120
# toward the datapath band, as first planned, left the upper band over 90%
# full and ended global routing with 10 gcells over (run record
# compact_floorplan).
# ---------------------------------------------------------------------------
set top_tier_layout packed

# The gaps of the packed tier are too narrow for cells, and no strap of the
# grid reaches rails there, so their rows are removed. One whole row stays
# above the tier, so the rows still span the core and give its outline.
set narrow_row_limit 50.0
set rows_above_top_tier 1

# Lanes 0 and 2 move out to 70 um from the core's ends, so the two gaps
# between lanes in the middle tier, which carry every net between the upper
# band and the lanes' bands, are about 338 um wide instead of 272 um.
set var_tier_end_gap 70.0

# Each SRAM starts on a gcell edge of the global router (7.2 um), so no
# gcell beside its left edge keeps only part of its tracks
set macro_grid_x 7.2

# ---------------------------------------------------------------------------
# Global placement
#
# The lanes' cells need about 77% density in their bands and gaps, so the
# target density rises. The corner caps shrink with the gaps between the
# middle tier's SRAMs (about 244 um clear instead of 466 um). Lane regions
# stay off: the placer closes a region to every cell outside its group, and
# each form of them that we tried left more gcells over and worse placed
# timing than none (run record compact_floorplan). Without them only lane
# 1's cells cross a column boundary, into the gap beside lane 0.
# ---------------------------------------------------------------------------
set place_density 0.70
set corner_keepout_reach 40.0
set corner_keepout_depth 30.0
set corner_keepout_side 40.0

# ---------------------------------------------------------------------------
# Spare cells
#
# No keep-out box: the host buses' crowding of release 1.1 is judged on the
# compact die's own global route.
# ---------------------------------------------------------------------------
set spare_keepouts {}

# ---------------------------------------------------------------------------
# Scan
#
# No chain ends on an SPI flop or a synchronizer stage.
# ---------------------------------------------------------------------------
set scan_end_rule 1
