# 512-step derivative: the settings of release 1.1 that differ

# ---------------------------------------------------------------------------
# Floorplan
#
# The derivative keeps release 1.1's die and core, so it drops into the same
# package, and its pad ring. The 512-row program and reference SRAMs are
# 191.34 um tall instead of 118.78 um.
#
#   SRAMs: 3 x 784.48 x 191.34 + 416.64 x 191.34 + 6 x 702.83 x 136.97
#          = 450,307 + 79,720 + 577,600 = 1,107,627 um2
#   cells: 430,330 um2, as release 1.1 counts them
#   core = 3565.44 x 718.2 um = 2,560,699 um2
#   starting utilization = (430,330 + 1,107,627) / 2,560,699 = 60.1%
# ---------------------------------------------------------------------------
set die_width 4266.0
set die_height 1422.0
set sram_area_um2 1107627.0
set target_utilization [expr {($std_cell_area_um2 + $sram_area_um2) / (3565.44 * 718.2)}]

set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

# ---------------------------------------------------------------------------
# Macros
#
# The tiers with their halos take 191.34 + 2 x 136.97 + 90 = 555.3 um of the
# core's 718.2 um, which leaves 162.9 um for the two cell bands (235.5 um in
# release 1.1).
#
# The top tier is split: lanes 0 and 1 from the west end, the reference SRAM
# and lane 2 from the east end, at least 44 um apart as on the compact die.
# With every SRAM on the 7.2 um gcell grid the free width in the middle is
# 669.9 um between the SRAMs (x = 1986.9 to 2656.8 um), over lane 1's column
# and below the north pads. The 44 um gaps are too narrow for cells, and no
# strap of the grid reaches rails there, so their rows are removed.
# ---------------------------------------------------------------------------
set top_tier_layout split
set top_tier_spacing 44.0
set narrow_row_limit 50.0
set macro_grid_x 7.2

# The split leaves lane 1's program SRAM 536 um west of its centred
# variable SRAMs. Its operation word on the way down to its datapath and
# lane 0's read word on the way to the host then filled every horizontal
# track of the upper band from x = 1700 to 2000 um (about 1,000 gcells
# over). Lanes 0 and 2 go 70 um from the core's ends, under their program
# SRAMs, and lane 1's variable SRAMs move 400 um west (396 um on the gcell
# grid), 139 um from its program SRAM's centre. That leaves 262 um between
# the middle tier's SRAMs of lanes 0 and 1 and 1061 um between lanes 1 and
# 2, below the gap (run record p512_floorplan).
set var_tier_end_gap 70.0
set var_tier_shift {1 -400.0}

# The upper band carries the traffic between the gap and the lanes, so it
# takes one row pair more than the datapath band: 84.5 against 78.4 um.
# With release 1.1's 140 : 130 the upper band of lane 1 used 85% of its
# horizontal tracks against 71% in its datapath band.
set datapath_band_share [expr {130.0 / 270.0}]

# ---------------------------------------------------------------------------
# Global placement
#
# The SPI slave, the host interface and the checker are placed in the free
# width of the top tier. Their link, register and request nets are then
# local, and only the four SPI pad nets cross the die. The checker's
# registers at the reference SRAM's pins take a strip of six rows below it,
# because its pin nets otherwise all ran along the pin row into the gap and
# overflowed at the gap's lower east corner. The gap's lower corners get
# partial blockages that reach 120 um, as far as the crowded horizontal
# tracks reached east of the gap.
# ---------------------------------------------------------------------------
set tier_gap_units {u_core.u_spi.* u_core.u_host.* u_core.u_checker.*}
set tier_gap_pin_strip_depth [expr {6 * $row_height}]
set tier_gap_corner_reach 120.0

# ---------------------------------------------------------------------------
# Spare cells
#
# Release 1.1's keep-out box lies in its own upper band, which this
# floorplan moves.
# ---------------------------------------------------------------------------
set spare_keepouts {}

# ---------------------------------------------------------------------------
# Scan
#
# Scan insertion puts the hold gate on test_mode at each chain end, so the
# constraints of the functional modes carry no scan_out exception.
# ---------------------------------------------------------------------------
set scan_end_rule 1
set scan_hold_gates 1
set scan_out_follows_chain 0

# ---------------------------------------------------------------------------
# Clock trees
#
# The 512-row SRAMs' clock-to-output is 1.27 ns longer than the 256-row
# ones' at the slow corner, so their clock pins are built 1.2 ns ahead of
# the registers around them. The variable SRAMs keep 0.8 ns.
# ---------------------------------------------------------------------------
set sram_clock_advance_by_master {
  RM_IHPSG13_1P_512x64_c2_bm_bist 1.2
  RM_IHPSG13_1P_512x32_c2_bm_bist 1.2
}
