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

# The flow's placement takes the placer's own seed; another seed is given
# only to judge the floorplan on several placements.
set place_seed [setting_from_env VCP_PLACE_SEED ""]
proc place_cells {args} {
  if {$::place_seed ne ""} {
    lappend args -random_seed $::place_seed
  }
  global_placement -timing_driven -density $::place_density {*}$args
}

place_cells

# Lane regions keep each lane's datapath cells in its own datapath band,
# where a second, incremental placement packs them. The placer closes a
# region that holds cells to every other cell, so only the lane cells that
# the first placement put there join it, and the rest of the lane stays free
# in the gaps and the upper band.
#
# Registers and SRAMs carry their lane in the instance path. Synthesis names
# no combinational cell, and the placer's buffers have names of their own,
# so such a cell takes the lane of the named cells and labelled neighbours
# that its nets reach, round by round, and a cell that reaches two lanes or
# another unit is left out. A lane cell that the first placement put in
# another lane's band joins its own lane's region too. Clock, reset and
# enable nets are too wide to tell anything and are skipped.
if {$lane_regions} {
  set label [dict create]
  set unlabelled {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] && $type ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    if {[regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane]} {
      dict set label $name $lane
    } elseif {[string match u_core.* $name]} {
      dict set label $name other
    } else {
      lappend unlabelled $inst
    }
  }
  for {set round 0} {$round < $lane_region_rounds && [llength $unlabelled] > 0} {incr round} {
    set found {}
    set still {}
    foreach inst $unlabelled {
      set reached {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $lane_region_max_pins} {
          continue
        }
        foreach pin $pins {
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
    foreach {name lane} $found {
      dict set label $name $lane
    }
    set unlabelled $still
  }

  # Each lane's column below the top of the middle tier, ending short of the
  # middle of the gaps between lanes, so shared units keep a strip there
  set var_boxes {}
  set lower_top 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $sram_masters && [string match $macro_pattern_var_high $name]} {
      regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane
      set box [$inst getBBox]
      dict set var_boxes $lane [list [$box xMin] [$box xMax]]
      set lower_top [expr {max($lower_top, [$box yMax] + round($halo_other_edge * $dbu))}]
    }
  }
  set strip [expr {round($lane_region_strip / 2.0 * $dbu)}]
  set core [$block getCoreArea]
  set lanes [dict size $var_boxes]
  set lane_groups {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set x1 [$core xMin]
    set x2 [$core xMax]
    if {$lane > 0} {
      set x1 [expr {([lindex [dict get $var_boxes [expr {$lane - 1}]] 1] + [lindex [dict get $var_boxes $lane] 0]) / 2 + $strip}]
    }
    if {$lane < $lanes - 1} {
      set x2 [expr {([lindex [dict get $var_boxes $lane] 1] + [lindex [dict get $var_boxes [expr {$lane + 1}]] 0]) / 2 - $strip}]
    }
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 [$core yMin] $x2 $lower_top
    set group [odb::dbGroup_create $region lane_$lane]
    set members 0
    dict for {name value} $label {
      set inst [$block findInst $name]
      if {$value ne $lane || [$inst isFixed]} {
        continue
      }
      set box [$inst getBBox]
      if {([$box yMin] + [$box yMax]) / 2 < $lower_top} {
        $group addInst $inst
        incr members
      }
    }
    lappend lane_groups $group $region
    puts [format "lane %d region: %d cells in x %.1f to %.1f, y up to %.1f um" $lane $members \
      [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$lower_top / double($dbu)}]]
  }
  puts "[llength $unlabelled] combinational cells reach no named cell"

  place_cells -incremental

  # The regions serve global placement only. Buffers that its repair added
  # belong to no group, and later repairs may move a lane cell a little
  # past its column.
  foreach {group region} $lane_groups {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# Legal sites, so every cell sits on its rails and clear of the SRAMs
detailed_placement
check_placement

write_verilog [file join $results_dir 6_place.v]
write_db [file join $results_dir 6_place.odb]
write_def [file join $results_dir 6_place.def]
