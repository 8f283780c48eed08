# SRAM placement, halos and blockages
source [file join [file dirname [info script]] settings.tcl]

read_db [file join $results_dir 2_pads.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {int(round($microns * $::dbu))}]
}

# Every signal pin of the kit's SRAMs must lie on the bottom edge, since
# the orientations in the settings assume it.
proc check_pins_on_bottom {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] != 0} {
          error "[$master getName] pin [$mterm getName] is not on the bottom edge"
        }
      }
    }
  }
}

# Find the SRAMs by master, and tell them apart by instance path
set program {}
set var_high {}
set var_low {}
set reference {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $sram_masters} {
    continue
  }
  set name [$inst getName]
  set lane -1
  regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane
  if {[string match $macro_pattern_program $name]} {
    dict set program $lane $inst
  } elseif {[string match $macro_pattern_var_high $name]} {
    dict set var_high $lane $inst
  } elseif {[string match $macro_pattern_var_low $name]} {
    dict set var_low $lane $inst
  } elseif {[string match $macro_pattern_reference $name]} {
    lappend reference $inst
  } else {
    error "SRAM $name has no place in the floorplan"
  }
  check_pins_on_bottom $master
}
set lanes [dict size $program]
if {$lanes < 2 || [dict size $var_high] != $lanes || [dict size $var_low] != $lanes || [llength $reference] != 1} {
  error "expected one program and two variable SRAMs per lane and one reference SRAM"
}
puts "found $lanes lanes of SRAMs and the reference SRAM"

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}
proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}
proc snap_x {x} {
  return [expr {round($x / $::macro_grid_x) * $::macro_grid_x}]
}
proc snap_y {y} {
  return [expr {$::core_lly + round(($y - $::core_lly) / $::row_height) * $::row_height}]
}

# Tier heights and bands
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set column_width [expr {$core_width / $lanes}]
set program_height [height_of [dict get $program 0]]
set var_height [height_of [dict get $var_high 0]]
set tiers_height [expr {$program_height + 2 * $var_height + 3 * $halo_other_edge + 3 * $halo_pin_edge}]
set band_total [expr {$core_height - $tiers_height}]
if {$band_total < 150.0} {
  error "core height $core_height leaves only $band_total um for the logic bands"
}
set datapath_band [expr {$band_total * $datapath_band_share}]
set low_y [snap_y [expr {$core_lly + $halo_other_edge}]]
set high_y [snap_y [expr {$low_y + $var_height + 2 * $halo_pin_edge + $datapath_band}]]
set program_y [expr {$core_ury - $halo_other_edge - $program_height}]
set program_y [expr {$core_lly + (floor(($program_y - $core_lly) / $row_height) - $rows_above_top_tier) * $row_height}]
puts [format "datapath band %.1f um, upper band %.1f um" $datapath_band [expr {$band_total - $datapath_band}]]

# Variable SRAMs centred in their lane's column, or with the given gap to
# the core's ends and the room left shared by the gaps between lanes
set placements {}
set var_width [width_of [dict get $var_high 0]]
set between_gap [expr {($core_width - 2 * $var_tier_end_gap - $lanes * $var_width) / ($lanes - 1)}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [expr {$core_llx + ($lane + 0.5) * $column_width - $var_width / 2.0}]
  if {$var_tier_end_gap > 0} {
    set x [expr {$core_llx + $var_tier_end_gap + $lane * ($var_width + $between_gap)}]
  }
  if {[dict exists $var_tier_shift $lane]} {
    set x [expr {$x + [dict get $var_tier_shift $lane]}]
  }
  lappend placements [dict get $var_low $lane] [snap_x $x] $low_y $macro_orient_var_low
  lappend placements [dict get $var_high $lane] [snap_x $x] $high_y $macro_orient_var_high
}

# Program SRAMs along the top, with the reference SRAM to the right of the
# middle lane's
set middle_lane [expr {$lanes / 2}]
set ref_inst [lindex $reference 0]
set top_tier {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend top_tier [dict get $program $lane] $macro_orient_program
  if {$lane == $middle_lane} {
    lappend top_tier $ref_inst $macro_orient_reference
  }
}

switch $top_tier_layout {
  centred {
    # Lanes 0 and 2 centred in their columns, and the pair of lane 1's and
    # the reference SRAM centred on the core, so the gaps on either side
    # stay equal
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set inst [dict get $program $lane]
      if {$lane == $middle_lane} {
        set pair_width [expr {[width_of $inst] + 2 * $halo_other_edge + [width_of $ref_inst]}]
        set x [snap_x [expr {$core_llx + ($core_width - $pair_width) / 2.0}]]
        lappend placements $inst $x $program_y $macro_orient_program
        set ref_x [snap_x [expr {$x + [width_of $inst] + 2 * $halo_other_edge}]]
        set ref_y [expr {$program_y + $program_height - [height_of $ref_inst]}]
        lappend placements $ref_inst $ref_x $ref_y $macro_orient_reference
      } else {
        set centre [expr {$core_llx + ($lane + 0.5) * $column_width}]
        lappend placements $inst [snap_x [expr {$centre - [width_of $inst] / 2.0}]] $program_y $macro_orient_program
      }
    }
  }
  packed {
    # The tier from one core edge to the other, the first and last SRAM at
    # their halos from the edges and the room left shared by the gaps between
    set tier_width 0.0
    foreach {inst orient} $top_tier {
      set tier_width [expr {$tier_width + [width_of $inst]}]
    }
    set gaps [expr {[llength $top_tier] / 2 - 1}]
    set gap [expr {($core_width - 2 * $halo_other_edge - $tier_width) / $gaps}]
    if {$gap < 2 * $halo_other_edge} {
      error [format "the top tier needs %.1f um, the core is %.1f um wide" \
        [expr {$tier_width + 2 * $halo_other_edge * ($gaps + 1)}] $core_width]
    }
    set x [expr {$core_llx + $halo_other_edge}]
    foreach {inst orient} $top_tier {
      set y [expr {$program_y + $program_height - [height_of $inst]}]
      lappend placements $inst [snap_x $x] $y $orient
      set x [expr {$x + [width_of $inst] + $gap}]
    }
    puts [format "top tier packed with gaps of %.1f um" $gap]
  }
  split {
    # The SRAMs before the reference SRAM from the west end, the rest from
    # the east end, so the free width lies between the two groups. Each is
    # snapped away from the core's end it counts from, so the spacing and
    # the end halos never shrink.
    set reference_index [lsearch -exact $top_tier $ref_inst]
    set west [lrange $top_tier 0 [expr {$reference_index - 1}]]
    set east [lrange $top_tier $reference_index end]
    set x [expr {$core_llx + $halo_other_edge}]
    foreach {inst orient} $west {
      set snapped [expr {ceil($x / $macro_grid_x - 1e-6) * $macro_grid_x}]
      set y [expr {$program_y + $program_height - [height_of $inst]}]
      lappend placements $inst $snapped $y $orient
      set west_end [expr {$snapped + [width_of $inst]}]
      set x [expr {$west_end + $top_tier_spacing}]
    }
    set x [expr {$core_urx - $halo_other_edge}]
    foreach {orient inst} [lreverse $east] {
      set snapped [expr {floor(($x - [width_of $inst]) / $macro_grid_x + 1e-6) * $macro_grid_x}]
      set y [expr {$program_y + $program_height - [height_of $inst]}]
      lappend placements $inst $snapped $y $orient
      set east_start $snapped
      set x [expr {$snapped - $top_tier_spacing}]
    }
    if {$east_start - $west_end < 2 * $halo_other_edge} {
      error [format "the split top tier overlaps itself by %.1f um" [expr {2 * $halo_other_edge - $east_start + $west_end}]]
    }
    puts [format "top tier split, free width %.1f um from x = %.1f to %.1f um" \
      [expr {$east_start - $west_end}] $west_end $east_start]
  }
  default {
    error "unknown top tier layout $top_tier_layout"
  }
}

foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%-48s %s at %.2f %.2f" [$inst getName] $orient $x $y]
}

# No rows under the SRAMs, so no rails run through them
cut_rows -halo_width_x $halo_other_edge -halo_width_y $halo_other_edge

# Rows left in a narrow gap between two SRAMs would hold few cells, and no
# strap of the grid reaches their rails there, so they are removed.
if {$narrow_row_limit > 0} {
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box getDX] < [to_dbu $narrow_row_limit]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "removed $removed rows shorter than $narrow_row_limit um"
}

# Whole rows above the top tier, which the cut leaves in pieces, so the rows
# still span the core and give its outline
set site [[lindex [$block getRows] 0] getSite]
for {set index [expr {$core_rows - $rows_above_top_tier}]} {$index < $core_rows} {incr index} {
  set y [to_dbu [expr {$core_lly + $index * $row_height}]]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      odb::dbRow_destroy $row
    }
  }
  odb::dbRow_create $block ROW_$index $site [to_dbu $core_llx] $y [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL \
    $core_sites [to_dbu $site_width]
  puts "row $index spans the core again"
}

# Halos as hard blockages: 20 um on the pin edge, 10 um elsewhere
set halo_boxes {}
foreach {inst x y orient} $placements {
  set bottom $halo_other_edge
  set top $halo_other_edge
  if {$orient eq "R0"} {
    set bottom $halo_pin_edge
  } else {
    set top $halo_pin_edge
  }
  set x1 [expr {max($core_llx, $x - $halo_other_edge)}]
  set y1 [expr {max($core_lly, $y - $bottom)}]
  set x2 [expr {min($core_urx, $x + [width_of $inst] + $halo_other_edge)}]
  set y2 [expr {min($core_ury, $y + [height_of $inst] + $top)}]
  odb::dbBlockage_create $block [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2] $inst
  lappend halo_boxes [list $x1 $y1 $x2 $y2]
}

# Soft blockages at both ends of every gap in a tier
set tiers [list \
  [list $low_y [expr {$low_y + $var_height}]] \
  [list $high_y [expr {$high_y + $var_height}]] \
  [list $program_y [expr {$program_y + $program_height}]]]
set mouths 0
foreach tier $tiers {
  lassign $tier tier_bottom tier_top
  set row_boxes {}
  foreach box $halo_boxes {
    lassign $box x1 y1 x2 y2
    if {$y1 < $tier_top && $y2 > $tier_bottom} {
      lappend row_boxes $box
    }
  }
  set row_boxes [lsort -real -index 0 $row_boxes]
  set gap_y1 [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 1}]]
  set gap_y2 [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 3}]]
  set edges [list $core_llx]
  foreach box $row_boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  lappend edges $core_urx
  foreach {left right} $edges {
    if {$right - $left < 2 * $halo_pin_edge} {
      continue
    }
    foreach {y1 y2} [list $gap_y1 [expr {$gap_y1 + $gap_mouth_depth}] [expr {$gap_y2 - $gap_mouth_depth}] $gap_y2] {
      set blockage [odb::dbBlockage_create $block [to_dbu $left] [to_dbu $y1] [to_dbu $right] [to_dbu $y2]]
      $blockage setSoft
      incr mouths
    }
  }
}
puts "placed [expr {[llength $placements] / 4}] SRAMs with their halos and $mouths soft blockages"

write_db [file join $results_dir 3_macros.odb]
write_def [file join $results_dir 3_macros.def]
