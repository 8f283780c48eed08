# Global placement
source [file join [file dirname [info script]] settings.tcl]

read_db [file join $results_dir 5_scan.odb]
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_file

# Slow corner with 5% derate; the SDC carries the 225 ps uncertainty
set_timing_derate -late $place_derate_late
set_timing_derate -early $place_derate_early
set_wire_rc -signal -layer $wire_rc_signal_layer
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use {sg13g2_IOPad*}

# Partial blockages at the halo corners of the upper variable SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters || ![string match $macro_pattern_var_high [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pins_down [expr {[$inst getOrient] eq "R0"}]
  set left [expr {[$box xMin] / double($dbu) - $halo_other_edge}]
  set right [expr {[$box xMax] / double($dbu) + $halo_other_edge}]
  set bottom [expr {[$box yMin] / double($dbu) - ($pins_down ? $halo_pin_edge : $halo_other_edge)}]
  set top [expr {[$box yMax] / double($dbu) + ($pins_down ? $halo_other_edge : $halo_pin_edge)}]
  set spans [list \
    [expr {$bottom - $corner_keepout_depth}] [expr {$bottom + $corner_keepout_side}] \
    [expr {$top - $corner_keepout_side}] [expr {$top + $corner_keepout_depth}]]
  foreach x [list $left $right] {
    foreach {y1 y2} $spans {
      set x1 [expr {max($core_llx, $x - $corner_keepout_reach)}]
      set x2 [expr {min($core_urx, $x + $corner_keepout_reach)}]
      set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
      $blockage setMaxDensity [expr {100.0 * $corner_keepout_density}]
      incr keepouts
    }
  }
}
puts "$keepouts partial blockages at the corners of the upper variable SRAMs"

# Units in the free width of a split top tier
# Only registers carry their unit in the instance path. An unnamed cell
# takes the label of the cells that its nets reach, and a cell that reaches
# both a gap unit and another unit stays free. The region is closed to every
# cell outside its group while global placement runs.
set gap_group NULL
if {[llength $tier_gap_units]} {
  proc gap_unit {name} {
    foreach pattern $::tier_gap_units {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }

  set label [dict create]
  set unlabelled {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type]} {
      continue
    }
    set name [$inst getName]
    if {[gap_unit $name]} {
      dict set label $name gap
    } elseif {[string match u_core.* $name]} {
      dict set label $name other
    } else {
      lappend unlabelled $inst
    }
  }
  for {set round 0} {$round < $tier_gap_label_rounds && [llength $unlabelled]} {incr round} {
    set found {}
    set still {}
    foreach inst $unlabelled {
      set reached {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $tier_gap_label_max_pins} {
          continue
        }
        foreach pin [$net getITerms] {
          set other [[$pin getInst] getName]
          if {[dict exists $label $other] && [dict get $label $other] ni $reached} {
            lappend reached [dict get $label $other]
          }
        }
      }
      switch [llength $reached] {
        0 {lappend still $inst}
        1 {lappend found [$inst getName] [lindex $reached 0]}
        default {lappend found [$inst getName] other}
      }
    }
    foreach {name value} $found {
      dict set label $name $value
    }
    set unlabelled $still
  }

  # The widest gap between the SRAMs of the top tier, inside their halos,
  # from the bottom of their pin-edge halo to the top of the core
  set tier {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $sram_masters && ([string match $macro_pattern_program $name] \
        || [string match $macro_pattern_reference $name])} {
      set box [$inst getBBox]
      lappend tier [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  set tier [lsort -integer -index 0 $tier]
  set widest 0
  for {set index 1} {$index < [llength $tier]} {incr index} {
    set left [lindex $tier [expr {$index - 1}] 1]
    set right [lindex $tier $index 0]
    if {$right - $left > $widest} {
      set widest [expr {$right - $left}]
      set gap_x1 [expr {$left + round($halo_other_edge * $dbu)}]
      set gap_x2 [expr {$right - round($halo_other_edge * $dbu)}]
    }
  }
  set tier_bottom [tcl::mathfunc::min {*}[lmap entry $tier {lindex $entry 2}]]
  set gap_y1 [expr {$tier_bottom - round($halo_pin_edge * $dbu)}]
  set gap_y2 [[$block getCoreArea] yMax]

  set region [odb::dbRegion_create $block tier_gap]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $gap_x1 $gap_y1 $gap_x2 $gap_y2

  # A strip below the pin edge of each top-tier SRAM that belongs to a gap
  # unit, so the registers at its pins sit under them and its pin nets do
  # not all run along the pin row into the gap
  if {$tier_gap_pin_strip_depth > 0} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] getName] ni $sram_masters || ![gap_unit $name] || [$inst getOrient] ne "R0"} {
        continue
      }
      set box [$inst getBBox]
      set strip_y2 [expr {[$box yMin] - round($halo_pin_edge * $dbu)}]
      odb::dbBox_create $region [expr {[$box xMin] - round($halo_other_edge * $dbu)}] \
        [expr {$strip_y2 - round($tier_gap_pin_strip_depth * $dbu)}] \
        [expr {[$box xMax] + round($halo_other_edge * $dbu)}] $strip_y2
      puts [format "gap region strip below %s, %.1f um deep" [string map {\\ {}} $name] $tier_gap_pin_strip_depth]
    }
  }
  set gap_group [odb::dbGroup_create $region tier_gap]
  set members 0
  set member_area 0.0
  dict for {name value} $label {
    if {$value ne "gap"} {
      continue
    }
    set inst [$block findInst $name]
    $gap_group addInst $inst
    incr members
    set master [$inst getMaster]
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set gap_area [expr {double($gap_x2 - $gap_x1) * ($gap_y2 - $gap_y1) / $dbu / $dbu}]

  # Partial blockages at the gap's lower corners, where every net between
  # the gap and the bands beside it turns round the SRAMs of the tier
  if {$tier_gap_corner_reach > 0} {
    foreach x [list $gap_x1 $gap_x2] {
      set blockage [odb::dbBlockage_create $block \
        [expr {$x - round($tier_gap_corner_reach * $dbu)}] [expr {$gap_y1 - round($corner_keepout_depth * $dbu)}] \
        [expr {$x + round($tier_gap_corner_reach * $dbu)}] [expr {$gap_y1 + round($corner_keepout_side * $dbu)}]]
      $blockage setMaxDensity [expr {100.0 * $corner_keepout_density}]
    }
    puts "2 partial blockages at the lower corners of the top tier gap"
  }
  puts [format "top tier gap x %.1f to %.1f, y %.1f to %.1f um: %d cells, %.0f um2 (%.0f%% of the gap)" \
    [expr {$gap_x1 / double($dbu)}] [expr {$gap_x2 / double($dbu)}] [expr {$gap_y1 / double($dbu)}] \
    [expr {$gap_y2 / double($dbu)}] $members $member_area [expr {100.0 * $member_area / $gap_area}]]
  puts "[llength $unlabelled] unnamed cells reach no labelled cell"
}

# The flow's placement takes the placer's own seed; another seed is given
# only to judge the floorplan on several placements.
set place_seed [setting_from_env VCP_PLACE_SEED ""]
if {$place_seed ne ""} {
  global_placement -timing_driven -density $place_density -random_seed $place_seed
} else {
  global_placement -timing_driven -density $place_density
}

# The region serves global placement only, so that later repairs may put
# their buffers in the gap
if {$gap_group ne "NULL"} {
  set region [$gap_group getRegion]
  foreach inst [$gap_group getInsts] {
    $gap_group removeInst $inst
  }
  odb::dbGroup_destroy $gap_group
  odb::dbRegion_destroy $region
}

# Legal sites, so every cell sits on its rails and clear of the SRAMs
detailed_placement
check_placement

write_verilog [file join $results_dir 6_place.v]
write_db [file join $results_dir 6_place.odb]
write_def [file join $results_dir 6_place.def]
