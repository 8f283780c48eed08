# Layout settings of vcp_chip, by stage

set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]

# procedures for the tool's own commands
source [file join $repo_dir tools pnr_hooks.tcl]

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs and results
set results_dir [setting_from_env VCP_RESULTS [file join $repo_dir build vcp_chip]]
set netlist_file [setting_from_env VCP_NETLIST [file join $results_dir synth.v]]
set sdc_file [setting_from_env VCP_SDC [file join $repo_dir constraints vcp_func.sdc]]
set timing_mode [setting_from_env VCP_MODE func]
set top_module vcp_chip

# Libraries
set kit_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set tech_lef [file join $kit_dir sg13g2_stdcell lef sg13g2_tech.lef]
# The SRAMs' views are added to these lists at the end of this file, once an
# outline's own settings have named its SRAMs.
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set cell_lefs [list \
  [file join $kit_dir sg13g2_stdcell lef sg13g2_stdcell.lef] \
  [file join $kit_dir sg13g2_io lef sg13g2_io.lef]]
set slow_libs [list \
  [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib] \
  [file join $kit_dir sg13g2_io lib sg13g2_io_slow_1p08V_3p0V_125C.lib]]
set fast_libs [list \
  [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_fast_1p32V_m40C.lib] \
  [file join $kit_dir sg13g2_io lib sg13g2_io_fast_1p32V_3p6V_m40C.lib]]

# Extraction rules of the flow platform, as sign-off uses
set extraction_rules [file join $::env(FLOW_HOME) platforms ihp-sg13g2 IHP_rcx_patterns.rules]

# ---------------------------------------------------------------------------
# Floorplan
#
# Utilization counts standard cells and SRAMs over the core area, on the
# synthesized netlist with its flops already swapped to scan flops.
#
#   SRAMs: 3 x 784.48 x 118.78 + 6 x 702.83 x 136.97 + 416.64 x 118.78
#          = 279,542 + 577,600 + 49,489 = 906,630 um2
#   cells: 430,330 um2, the first synthesis of the full RTL (22,333 cells,
#          3,845 registers, 367,664 um2 without pads and SRAMs) after the
#          scan swap (3,833 flops grow by 14.5 um2 each, plus 959 tie cells)
#   core area Ac = (cells + SRAMs) / 0.52 = 2.571 mm2
#
# Each side of the die holds, from the edge inwards, 70 um for the seal ring
# and its spacing, the 70 um bond pad, the 180 um pad cell and 30 um for the
# core supply ring (m = 350 um). With a 3:1 die, W + 2m = 3 (H + 2m), so the
# core width is W = 3H + 4m and Ac = H (3H + 4m), which gives
#
#   H = (sqrt(16 m^2 + 12 Ac) - 4 m) / 6 = 721.4 um
#
# The die is then 1422 um high and 4266 um wide, and the core 190 rows
# (718.2 um) by 7428 sites (3565.4 um), 2.561 mm2 at 52.2%.
# ---------------------------------------------------------------------------
set std_cell_area_um2 430330.0
set sram_area_um2 906630.0
set target_utilization 0.52
set utilization_tolerance 0.04
set ring_margin_um 350.0
set die_aspect 3.0

set site_width 0.48
set row_height 3.78
set core_area_um2 [expr {($std_cell_area_um2 + $sram_area_um2) / $target_utilization}]
set core_height_estimate [expr {(sqrt(16.0 * $ring_margin_um ** 2 + 12.0 * $core_area_um2) - 4.0 * $ring_margin_um) / 6.0}]

# The die is rounded up to whole microns for the 1 um pad fillers. The core
# is derived from it at the end of this file, after an outline's own
# settings.
set die_height [expr {ceil($core_height_estimate + 2.0 * $ring_margin_um)}]
set die_width [expr {$die_aspect * $die_height}]
set core_site CoreSite

# Routing tracks: the cells' own grid, not the LEF pitch
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Signal routing layers
set signal_layer_min Metal2
set signal_layer_max Metal5

# ---------------------------------------------------------------------------
# Pad ring
# ---------------------------------------------------------------------------
# Pad cells start 140 um inside the die: seal ring zone and bond pad.
set pad_ring_offset 140.0
set pad_depth 180.0
set pad_corner_master sg13g2_Corner
set pad_filler_masters {
  sg13g2_Filler10000
  sg13g2_Filler4000
  sg13g2_Filler2000
  sg13g2_Filler1000
  sg13g2_Filler400
  sg13g2_Filler200
}

# North and south run west to east, west and east run south to north.
# Core supply pairs sit near 1/6, 1/2 and 5/6 of each long edge. The vital
# outputs gather around the middle, above the output unit, and each scan
# pair sits below the lane whose group it belongs to.
set pads_north {
  u_pad_iovdd_n0 u_pad_iovss_n0 u_pad_vdd_n0 u_pad_vss_n0
  u_pad_vital_out_0 u_pad_vital_out_1 u_pad_vital_out_2 u_pad_vital_out_3
  u_pad_iovdd_n1 u_pad_vdd_n1 u_pad_vss_n1 u_pad_iovss_n1
  u_pad_vital_out_4 u_pad_vital_out_5 u_pad_vital_out_6 u_pad_vital_out_7
  u_pad_fault_n u_pad_vdd_n2 u_pad_vss_n2 u_pad_iovdd_n2 u_pad_iovss_n2
}
set pads_south {
  u_pad_iovdd_s0 u_pad_iovss_s0 u_pad_vdd_s0 u_pad_vss_s0
  u_pad_scan_in_0 u_pad_scan_out_0 u_pad_scan_in_1 u_pad_scan_out_1
  u_pad_scan_en u_pad_test_mode u_pad_iovdd_s1
  u_pad_scan_in_2 u_pad_scan_out_2 u_pad_scan_in_3 u_pad_scan_out_3
  u_pad_vdd_s1 u_pad_vss_s1
  u_pad_scan_in_6 u_pad_scan_out_6 u_pad_scan_in_7 u_pad_scan_out_7
  u_pad_iovss_s1 u_pad_mbist_en u_pad_mbist_done u_pad_mbist_fail
  u_pad_scan_in_4 u_pad_scan_out_4 u_pad_scan_in_5 u_pad_scan_out_5
  u_pad_vdd_s2 u_pad_vss_s2 u_pad_iovdd_s2 u_pad_iovss_s2
}
set pads_west {
  u_pad_spi_miso u_pad_spi_mosi u_pad_iovdd_w0 u_pad_spi_cs_n
  u_pad_spi_sck u_pad_iovss_w0 u_pad_clk u_pad_rst_n
}
set pads_east {
  u_pad_iovdd_e0 u_pad_tck u_pad_iovss_e0
}

# ---------------------------------------------------------------------------
# Macros
#
# Three tiers, one column per lane. The kit's SRAMs have every signal pin on
# the bottom edge in R0, so R0 faces the pins down and MX faces them up.
#
#   top:    program SRAMs, R0; the reference SRAM to the right of lane 1's
#   middle: upper variable SRAMs (u_var_high), R0, centred in the column
#   bottom: lower variable SRAMs (u_var_low), MX, centred in the column
#
# Tier heights 118.78 + 136.97 + 136.97 and halos 10 + 20 + 20 + 10 + 20 + 10
# take 482.7 um. The rest of the core height is shared between the datapath
# band (between the variable SRAMs) and the upper band (below the program
# SRAMs) in the ratio 140 : 130. Global routing over five placements used
# 83% of lane 1's upper band's horizontal tracks and 73% of its datapath
# band's at 150 : 120, and this ratio evens the two out at about 77%.
# ---------------------------------------------------------------------------
set macro_pattern_program {*u_program*}
set macro_pattern_var_high {*u_var_high*}
set macro_pattern_var_low {*u_var_low*}
set macro_pattern_reference {*u_reference*}
set macro_orient_program R0
set macro_orient_var_high R0
set macro_orient_var_low MX
set macro_orient_reference R0
set halo_pin_edge 20.0
set halo_other_edge 10.0
set datapath_band_share [expr {140.0 / 270.0}]

# Release 1.1's core is wide enough to centre lanes 0 and 2 in their columns
# and lane 1's SRAM with the reference SRAM on the core (centred). A narrower
# core packs the tier from edge to edge (packed). A split tier puts the
# lanes below the middle one at the west end and the reference SRAM with the
# other lanes at the east end, each SRAM top_tier_spacing from its neighbour,
# and leaves its free width in the middle (split).
set top_tier_layout centred
set top_tier_spacing 0

# Rows shorter than this are removed after the SRAMs cut them (0 keeps all),
# and whole rows kept above the top tier
set narrow_row_limit 0
set rows_above_top_tier 0

# SRAMs start on this grid in x
set macro_grid_x $site_width

# Gap from the core's ends to the outer variable SRAMs (0 centres each in its
# lane's column)
set var_tier_end_gap 0

# Shift in x of a lane's variable SRAMs from the place above, as pairs of
# lane and microns (none: no shift)
set var_tier_shift {}

# Soft blockages reach this far into the bands from each gap between SRAMs
# of a tier, so vertical routes have a clear mouth.
set gap_mouth_depth 20.0

# ---------------------------------------------------------------------------
# Power grid
#
# The core ring sits in the 30 um between core and pads: 4 + 7 + 5 + 7 =
# 23 um, which leaves 7 um to the pad cells. TopMetal2 wires as long as the
# core need 5 um of spacing.
# ---------------------------------------------------------------------------
set ring_layers {TopMetal2 TopMetal1}
set ring_width 7.0
set ring_spacing 5.0
set ring_core_offset 4.0
set pad_link_width 20.0
# Wide TopMetal2 wires need 5 um beside a long parallel run, so every link
# keeps that much from the other net's straps on its layer.
set pad_link_clearance 5.0
set rail_width 0.44

# Metal5 runs horizontally in this kit, like the Metal1 rails, so a Metal5
# strap meets a rail only where it lies right over it, and pdngen reports
# every rail under the straps' span as an unjoined channel (PDN-0179) unless
# the rails connect to Metal5. Each pair of straps therefore sits on a VSS
# rail and the VDD rail one row above, every eighth row. A generated via
# along such an overlap would be a single array as long as the strap, a wall
# for Metal2 to Metal4, so the rails are joined by stacks of the kit's
# two-cut vias every 15.36 um instead. Single cuts would break the Metal5
# rule for wires of 1.4 um and wider and the Metal2 to Metal4 minimum area.
set strap_metal5_width 1.8
set strap_metal5_pitch [expr {8 * $row_height}]
set strap_metal5_spacing [expr {$row_height - $strap_metal5_width}]
set rail_stack_step 15.36
set rail_stack_vias {Via1_DC1L Via2_DC1L Via3_DC1L Via4_DC1L}

# The TopMetal1 straps meet every rail of their net with a stack of four
# cuts a layer, about 1.8 um wide. A stack as wide as the 5 um strap took
# two thirds of the Metal2 and Metal4 tracks of its gcell column, and nearly
# every gcell that global routing left over its capacity lay in such a column.
set rail_stack_topmetal1_columns 4

# TopMetal straps over the whole core
set strap_topmetal1_width 5.0
set strap_topmetal1_pitch 120.0
set strap_topmetal1_offset 30.0
set strap_topmetal2_width 5.0
set strap_topmetal2_pitch 90.72
set strap_topmetal2_offset 30.24

# SRAM grid: Metal5 straps across the Metal4 supply pins, about three per
# supply pin length, and joined to TopMetal1 above.
set sram_strap_width 2.0
set sram_strap_pitch 12.0
set sram_strap_offset 4.0

# ---------------------------------------------------------------------------
# Scan flop swap
# ---------------------------------------------------------------------------
set scan_flop_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Flops that stay out of the chains, as glob patterns on instance names
set scan_exclude_patterns {
  *u_clock_ctrl*phase*
  *u_clock_ctrl*scan_en*
  *u_clock_ctrl*skip_frame*
  *u_reset_sync*u_tck_sync*
  *first_stage*
  *u_reset_sync*core_first*
  *u_spi*armed*
  *u_checker*test_entry*
}

# SCD and SCE are tied low until the chains are stitched. One tie cell feeds
# four flops, so it drives eight pins, the kit's fanout limit.
set scan_tie_master sg13g2_tielo
set scan_tie_pin L_LO
set scan_flops_per_tie 4

# Chains end on an ordinary flop of the core clock, never on an SPI flop or a
# synchronizer stage (1). Release 1.1's chains were stitched without the rule.
set scan_end_rule 0
# synchronizer wrappers (u_*_sync and u_reset_sync)
set scan_sync_patterns {*_sync.*}

# A gate at each chain end that passes the chain to scan_out while
# test_mode is high and drives the pad low while it is low (1). Release 1.1
# and the compact die drive the pads from the chain ends.
set scan_hold_gates 0
set scan_hold_gate_master sg13g2_mux2_1
set scan_hold_gate_prefix scan_hold_

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
set place_density 0.60
set place_derate_late 1.05
set place_derate_early 0.95
set wire_rc_signal_layer Metal3
set wire_rc_clock_layer Metal4
set timing_path_count 10

# Partial blockages at each halo corner of the upper variable SRAMs, where
# every net between a lane's upper band and its datapath band turns round
# the SRAM. With cells at the usual density there, a few Metal2 gcell edges
# ended global routing over the reduced capacity. Each blockage reaches
# along the band both ways from the corner, into the band, and down the
# side of the tier, and caps the cell density in it.
set corner_keepout_density 0.3
set corner_keepout_reach 80.0
set corner_keepout_depth 40.0
set corner_keepout_side 60.0

# Units placed in the free width of a split top tier, as instance patterns
# of their registers (none: no region). Their unnamed cells join them by
# their nets, round by round, as long as the nets reach no other unit, and
# nets with more pins than the limit are not followed.
set tier_gap_units {}
set tier_gap_label_rounds 8
set tier_gap_label_max_pins 12
# Reach along the band of the partial blockages at the gap's lower corners,
# which take the depth, side and density of the corner blockages above (0:
# none)
set tier_gap_corner_reach 0
# Depth of the region's strip below the pin edge of a top-tier SRAM that
# belongs to a gap unit (0: none)
set tier_gap_pin_strip_depth 0

# ---------------------------------------------------------------------------
# Spare cells
#
# Clusters of unused gates for metal-only changes, added once the chains are
# stitched, so that no spare sits in a chain. Every input is tied low or high
# by a tie cell of its own cluster, and each tie cell drives at most eight
# pins, the kit's fanout limit. The flop is held in reset with its clock low.
# One cluster holds
#
#   2 sg13g2_nand2_2    2 x 10.89 = 21.77 um2    4 pins high
#   2 sg13g2_nor2_2     2 x 10.89 = 21.77 um2    4 pins low
#   2 sg13g2_inv_2      2 x  7.26 = 14.52 um2    2 pins low
#   1 sg13g2_mux2_1             18.14 um2        3 pins low
#   1 sg13g2_a21oi_1             9.07 um2        3 pins high
#   1 sg13g2_buf_4              14.52 um2        1 pin low
#   1 sg13g2_dfrbpq_1           48.99 um2        3 pins low
#   2 sg13g2_tielo, 1 sg13g2_tiehi  3 x 7.26 = 21.77 um2 (13 pins low, 7 high)
#
# which is 13 cells and 170.55 um2. About 1% of the routed cell area
# (about 477,000 um2) is 4,770 um2, so 28 clusters: 364 cells and
# 4,775 um2.
#
# The first clusters go to the units and lane bands below, each at the spot
# of lowest local density within the search reach of the unit's median cell.
# The rest go, one by one, near the logic cell farthest from any cluster.
# Spots keep clear of SRAMs and blockages, so clusters sit in the middle of
# the channels. They also keep out of the east end of lane 1's upper band, x = 2100
# to 2500 um over its whole height, which carries the host buses and is
# where global routing overflows.
# ---------------------------------------------------------------------------
set spare_prefix spare_
set spare_cluster_count 28
set spare_cluster_cells {
  sg13g2_nand2_2  2 high
  sg13g2_nor2_2   2 low
  sg13g2_inv_2    2 low
  sg13g2_mux2_1   1 low
  sg13g2_a21oi_1  1 high
  sg13g2_buf_4    1 low
  sg13g2_dfrbpq_1 1 low
}
set spare_tie_masters {low sg13g2_tielo high sg13g2_tiehi}
set spare_pins_per_tie 8

# A spare flop with dont_touch stops the clock tree builder, so the flops
# are left without it. check-spares confirms on the final layout that they
# are still there, unconnected and tied.
set spare_untouched_masters {sg13g2_dfrbpq_1}

# Targets by instance name. A lane's cells below its upper variable SRAM
# make up its datapath band, and those above it its upper band.
set spare_lane_pattern {u_core.gen_lane\[%d\].u_lane.*}
set spare_unit_patterns {
  sequencer u_core.u_sequencer.*
  signature u_core.u_signature.*
  checker   u_core.u_checker.*
  host      u_core.u_host.*
}

# Local density is taken over a 45 um square around each candidate spot.
# The reach grows to 150 um where no spot qualifies. A spot 50 um further
# away must be 10 points less dense to win.
set spare_bin_size 15.12
set spare_window_bins 3
set spare_search_reach 100.0
set spare_distance_weight 0.002
set spare_clearance 15.0
set spare_spacing 60.0
set spare_keepouts {
  {2100.0 795.0 2500.0 940.0}
}

# Buffers that placement repair and scan stitching added are left out of
# the spread, since a metal-only change seldom starts at one
set spare_fill_ignore {rebuffer* scan_*}

# Spare flops stay out of the chains
lappend scan_exclude_patterns ${spare_prefix}*

# ---------------------------------------------------------------------------
# Clock trees
#
# The four group roots and the SPI clock mux get trees. Every group comes
# from clk in func, so the trees are built together and balanced to one
# insertion delay. The skew limit covers all four groups, and leaves half
# of the 0.6 ns shift budget to routing and the fast corner.
#
# SRAM inputs need 0.85 to 1.1 ns of hold at the slow corner, more than a
# flop's clock-to-output, so the SRAM clock pins are built 0.8 ns ahead of
# the registers around them.
# ---------------------------------------------------------------------------
set cts_input [setting_from_env VCP_CTS_INPUT [file join $results_dir 7_spares.odb]]
set cts_modes {func shift}
# Constraints that the flow adds to its shift scene (empty for none)
set shift_scene_sdc [file join $repo_dir flow shift_scene.sdc]
set cts_max_skew 0.3
set sram_clock_advance 0.8
# Advance of the SRAMs of the masters named here, where it differs
set sram_clock_advance_by_master {}
set sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set group_root_pattern {u_core.u_clock_ctrl.u_group_mux_%d.u_cell}
set spi_root u_core.u_clock_ctrl.u_spi_mux.u_cell

# Timing repair after the tree, at the slow and fast corners. The hold
# margin covers the SRAM input windows, which the kit's fast views place
# at -55 C, 15 degrees below the cells'.
set repair_setup_margin 0.0
set repair_hold_margin 0.1
set hold_buffer_limit_pct 8.0

# Nets that case analysis holds constant get no slew in the timer. They are
# repaired with their case values taken off, and a margin for the detours
# that routing adds to long nets: one such net from mbist_en was estimated at
# 1.5 mm and routed 3.3 mm long.
set case_net_slew_margin 30

# ---------------------------------------------------------------------------
# Routing
#
# The cells' grid (0.48 by 0.42 um) gives the tracks, so the global router
# needs only a modest reduction of its capacity. Metal2 carries most pin
# access and is reduced the most. With 0.65, 0.5 and 0.15 a few hundred
# gcell edges at the SRAM pin rows ended over the reduced capacity, while
# the die as a whole used 13% of its tracks.
# ---------------------------------------------------------------------------
set global_route_adjustments {
  Metal2 0.45
  Metal3 0.25
  Metal4 0.1
  Metal5 0.05
}
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set route_setup_margin 0.0
set route_hold_margin 0.1

# Plain fillers only: the kit's decap cells break rule M1.b
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------------------
# Outline's own settings
#
# Another outline of the same design (the compact die) names a file that
# overrides the values above. Without one these settings are release 1.1's.
# ---------------------------------------------------------------------------
set outline_settings [setting_from_env VCP_OUTLINE_SETTINGS ""]
if {$outline_settings ne ""} {
  source [file join $repo_dir $outline_settings]
}

# SRAM views
foreach master $sram_masters {
  lappend cell_lefs [file join $kit_dir sg13g2_sram lef $master.lef]
  lappend slow_libs [file join $kit_dir sg13g2_sram lib ${master}_slow_1p08V_125C.lib]
  # The kit's fast SRAM views are characterized at -55 C
  lappend fast_libs [file join $kit_dir sg13g2_sram lib ${master}_fast_1p32V_m55C.lib]
}

# Core on whole sites and rows: it starts on the first site and row past the
# margin and ends on the last whole site and row that keeps the margin.
set core_llx [expr {ceil($ring_margin_um / $site_width) * $site_width}]
set core_lly [expr {ceil($ring_margin_um / $row_height) * $row_height}]
set core_sites [expr {int(floor(($die_width - $ring_margin_um - $core_llx) / $site_width))}]
set core_rows [expr {int(floor(($die_height - $ring_margin_um - $core_lly) / $row_height))}]
set core_urx [expr {$core_llx + $core_sites * $site_width}]
set core_ury [expr {$core_lly + $core_rows * $row_height}]
