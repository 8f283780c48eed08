# Spare cell clusters, placed by local density after scan stitching
source [file join [file dirname [info script]] settings.tcl]

read_db [file join $results_dir 7_stitch.odb]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Standard cells of the placement, centres in microns
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]]
}

# Density map
# Bins of whole rows. A bin is a candidate spot only if rows cover it, and
# no SRAM, blockage or keepout lies within the clearance.
set bin [expr {round($spare_bin_size * $dbu)}]
set origin_x [$core xMin]
set origin_y [$core yMin]
set columns [expr {int(ceil(double([$core getDX]) / $bin))}]
set rows [expr {int(ceil(double([$core getDY]) / $bin))}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set cell_area($i,$j) 0.0
    set row_area($i,$j) 0.0
    set blocked($i,$j) 0
  }
}

proc bin_range {low high origin count} {
  set first [expr {max(0, int(floor(double($low - $origin) / $::bin)))}]
  set last [expr {min($count - 1, int(ceil(double($high - $origin) / $::bin)) - 1)}]
  return [list $first $last]
}

foreach entry $cells {
  lassign $entry inst x y area
  set i [expr {int(($x * $dbu - $origin_x) / $bin)}]
  set j [expr {int(($y * $dbu - $origin_y) / $bin)}]
  if {[info exists cell_area($i,$j)]} {
    set cell_area($i,$j) [expr {$cell_area($i,$j) + $area}]
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [bin_range [$box xMin] [$box xMax] $origin_x $columns] first_i last_i
  lassign [bin_range [$box yMin] [$box yMax] $origin_y $rows] first_j last_j
  for {set i $first_i} {$i <= $last_i} {incr i} {
    set left [expr {max([$box xMin], $origin_x + $i * $bin)}]
    set right [expr {min([$box xMax], $origin_x + ($i + 1) * $bin)}]
    for {set j $first_j} {$j <= $last_j} {incr j} {
      set bottom [expr {max([$box yMin], $origin_y + $j * $bin)}]
      set top [expr {min([$box yMax], $origin_y + ($j + 1) * $bin)}]
      if {$right > $left && $top > $bottom} {
        set row_area($i,$j) [expr {$row_area($i,$j) + double($right - $left) * ($top - $bottom) / $dbu / $dbu}]
      }
    }
  }
}

set clearance [expr {round($spare_clearance * $dbu)}]
set keepout_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepout_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend keepout_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
foreach box $spare_keepouts {
  lappend keepout_boxes [lmap value $box {expr {round($value * $dbu)}}]
}
foreach box $keepout_boxes {
  lassign $box x1 y1 x2 y2
  lassign [bin_range $x1 $x2 $origin_x $columns] first_i last_i
  lassign [bin_range $y1 $y2 $origin_y $rows] first_j last_j
  for {set i $first_i} {$i <= $last_i} {incr i} {
    for {set j $first_j} {$j <= $last_j} {incr j} {
      set blocked($i,$j) 1
    }
  }
}

set full_bin [expr {$spare_bin_size ** 2}]
set half_window [expr {$spare_window_bins / 2}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    if {$blocked($i,$j) || $row_area($i,$j) < 0.99 * $full_bin} {
      continue
    }
    set used 0.0
    set available 0.0
    for {set di -$half_window} {$di <= $half_window} {incr di} {
      for {set dj -$half_window} {$dj <= $half_window} {incr dj} {
        if {[info exists row_area([expr {$i + $di}],[expr {$j + $dj}])]} {
          set used [expr {$used + $cell_area([expr {$i + $di}],[expr {$j + $dj}])}]
          set available [expr {$available + $row_area([expr {$i + $di}],[expr {$j + $dj}])}]
        }
      }
    }
    set density($i,$j) [expr {$used / $available}]
  }
}
puts "density map: [array size density] candidate spots of $columns x $rows bins"

# Lowest density plus a distance penalty within the reach of a point, away
# from the clusters taken so far. The reach grows if nothing qualifies.
set clusters {}

proc find_spot {x y} {
  set reach $::spare_search_reach
  while {$reach <= 2.0 * $::spare_search_reach} {
    set best ""
    foreach key [array names ::density] {
      lassign [split $key ,] i j
      set spot_x [expr {($::origin_x + ($i + 0.5) * $::bin) / double($::dbu)}]
      set spot_y [expr {($::origin_y + ($j + 0.5) * $::bin) / double($::dbu)}]
      set distance [expr {hypot($spot_x - $x, $spot_y - $y)}]
      if {$distance > $reach} {
        continue
      }
      set crowded 0
      foreach cluster $::clusters {
        if {hypot([lindex $cluster 0] - $spot_x, [lindex $cluster 1] - $spot_y) < $::spare_spacing} {
          set crowded 1
          break
        }
      }
      if {$crowded} {
        continue
      }
      set score [expr {$::density($key) + $::spare_distance_weight * $distance}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $i $j $spot_x $spot_y $::density($key)]
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 end]
    }
    set reach [expr {1.5 * $reach}]
  }
  return {}
}

# Targets
# Lane cells by the upper variable SRAM of their lane: below it is the
# datapath band, above it the upper band
set targets {}
set lane_sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters && [string match $macro_pattern_var_high [$inst getName]]} {
    regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    dict set lane_sram $lane $inst
  }
}
foreach lane [lsort -integer [dict keys $lane_sram]] {
  set box [[dict get $lane_sram $lane] getBBox]
  set sram_bottom [expr {[$box yMin] / double($dbu)}]
  set sram_top [expr {[$box yMax] / double($dbu)}]
  set pattern [format $spare_lane_pattern $lane]
  set bands {datapath {} upper {}}
  foreach entry $cells {
    lassign $entry inst x y
    if {![string match $pattern [plain_name $inst]]} {
      continue
    }
    if {$y < $sram_bottom} {
      dict lappend bands datapath [list $x $y]
    } elseif {$y > $sram_top} {
      dict lappend bands upper [list $x $y]
    }
  }
  dict for {band points} $bands {
    if {[llength $points] == 0} {
      error "lane $lane has no named cell in its $band band"
    }
    lappend targets "lane $lane $band band" [llength $points] \
      [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]
  }
}
foreach {unit pattern} $spare_unit_patterns {
  set xs {}
  set ys {}
  foreach entry $cells {
    lassign $entry inst x y
    if {[string match $pattern [plain_name $inst]]} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "no cell of the $unit matches $pattern"
  }
  lappend targets $unit [llength $xs] [median $xs] [median $ys]
}
if {[llength $targets] / 4 > $spare_cluster_count} {
  error "[expr {[llength $targets] / 4}] targets for $spare_cluster_count spare clusters"
}

foreach {name count x y} $targets {
  set spot [find_spot $x $y]
  if {$spot eq ""} {
    error "no spot for a spare cluster near the $name at ($x, $y) um"
  }
  lassign $spot i j spot_x spot_y spot_density
  lappend clusters [list $spot_x $spot_y $i $j]
  puts [format "target %-22s %4d named cells, median (%7.1f, %6.1f) um, cluster at (%7.1f, %6.1f) um, density %.2f" \
    $name $count $x $y $spot_x $spot_y $spot_density]
}

# The remaining clusters, each near the logic cell farthest from any cluster.
# Cells in a keepout, or with no spot in reach, are not chased further.
proc nearest_cluster {x y} {
  set nearest ""
  foreach cluster $::clusters {
    set distance [expr {hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc ignored {inst x y} {
  foreach pattern $::spare_fill_ignore {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  foreach box $::spare_keepouts {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

set logic_cells {}
set reach_of {}
foreach entry $cells {
  if {![ignored {*}[lrange $entry 0 2]]} {
    lappend logic_cells $entry
    lappend reach_of [nearest_cluster [lindex $entry 1] [lindex $entry 2]]
  }
}
while {[llength $clusters] < $spare_cluster_count} {
  set farthest 0
  for {set index 1} {$index < [llength $reach_of]} {incr index} {
    if {[lindex $reach_of $index] > [lindex $reach_of $farthest]} {
      set farthest $index
    }
  }
  if {[lindex $reach_of $farthest] == 0.0} {
    error "no spot left for [expr {$spare_cluster_count - [llength $clusters]}] spare clusters"
  }
  lassign [lindex $logic_cells $farthest] inst x y
  set spot [find_spot $x $y]
  if {$spot eq ""} {
    puts [format "no spot in reach of %s at (%.1f, %.1f) um" [plain_name $inst] $x $y]
    lset reach_of $farthest 0.0
    continue
  }
  lassign $spot i j spot_x spot_y spot_density
  lappend clusters [list $spot_x $spot_y $i $j]
  puts [format "fill   %-22s %.0f um from a cluster at (%7.1f, %6.1f) um, cluster at (%7.1f, %6.1f) um, density %.2f" \
    [plain_name $inst] [lindex $reach_of $farthest] $x $y $spot_x $spot_y $spot_density]
  set index 0
  foreach entry $logic_cells {
    set distance [expr {hypot([lindex $entry 1] - $spot_x, [lindex $entry 2] - $spot_y)}]
    if {$distance < [lindex $reach_of $index]} {
      lset reach_of $index $distance
    }
    incr index
  }
}

# Cluster contents
# Each cell goes into the shortest of the bin's rows, widest cells first,
# and every input pin joins the list of its tie level.
set members {}
foreach {master_name count level} $spare_cluster_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend members [list $master [string map {sg13g2_ {}} $master_name]_$k $level]
  }
}
set tie_pins [dict create low 0 high 0]
foreach member $members {
  lassign $member master name level
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      dict incr tie_pins $level
    }
  }
}
dict for {level pins} $tie_pins {
  set master [$db findMaster [dict get $spare_tie_masters $level]]
  for {set k 0} {$k < ($pins + $spare_pins_per_tie - 1) / $spare_pins_per_tie} {incr k} {
    lappend members [list $master tie_${level}_$k $level]
  }
}
set members [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}
}}} $members]

set row_height_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set rows_per_cluster [expr {$bin / $row_height_dbu}]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

set spare_cells {}
set dont_touch_names {}
set cluster_index 0
foreach cluster $clusters {
  lassign $cluster spot_x spot_y i j
  set placed [lrepeat $rows_per_cluster {}]
  set widths [lrepeat $rows_per_cluster 0]
  foreach member $members {
    set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset placed $shortest [concat [lindex $placed $shortest] [list $member]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [[lindex $member 0] getWidth]}]
  }

  set pins [dict create low {} high {}]
  set ties [dict create low {} high {}]
  set bin_bottom [expr {$origin_y + $j * $bin}]
  for {set k 0} {$k < $rows_per_cluster} {incr k} {
    set y [expr {$bin_bottom + $k * $row_height_dbu}]
    set x [expr {$origin_x + round((($i + 0.5) * $bin - [lindex $widths $k] / 2.0) / $site_dbu) * $site_dbu}]
    foreach member [lindex $placed $k] {
      lassign $member master name level
      set inst [odb::dbInst_create $block $master ${spare_prefix}${cluster_index}_$name]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      lappend spare_cells $inst
      if {[string match tie_* $name]} {
        dict lappend ties $level $inst
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            dict lappend pins $level $iterm
          }
        }
      }
      if {[$master getName] ni $spare_untouched_masters} {
        lappend dont_touch_names [$inst getName]
      }
    }
  }

  # Tie nets, eight pins at most on each
  dict for {level level_pins} $pins {
    set tie_index 0
    foreach tie [dict get $ties $level] {
      set net [odb::dbNet_create $block ${spare_prefix}${cluster_index}_tie_${level}_net_$tie_index]
      $net setSigType SIGNAL
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      set first [expr {$tie_index * $spare_pins_per_tie}]
      foreach iterm [lrange $level_pins $first [expr {$first + $spare_pins_per_tie - 1}]] {
        $iterm connect $net
      }
      lappend dont_touch_names [$net getName]
      incr tie_index
    }
  }
  incr cluster_index
}

set_dont_touch $dont_touch_names

# Legal sites for the spares and any cell that gives way
detailed_placement
check_placement

# Summary
set spare_area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set placed_area 0.0
foreach entry $cells {
  set placed_area [expr {$placed_area + [lindex $entry 3]}]
}

# Cluster centres after legalization
set cluster_centres {}
for {set index 0} {$index < [llength $clusters]} {incr index} {
  set xs {}
  set ys {}
  foreach inst $spare_cells {
    if {[string match ${spare_prefix}${index}_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  lappend cluster_centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
}
set clusters $cluster_centres

set report_dir [file join $results_dir reports]
file mkdir $report_dir
set report [open [file join $report_dir 7_spares.rpt] w]
set lines {}
lappend lines [format "spare cells: %d in %d clusters, %.1f um2 (%.2f%% of the %.0f um2 of placed cells)" \
  [llength $spare_cells] [llength $clusters] $spare_area [expr {100.0 * $spare_area / $placed_area}] $placed_area]
set index 0
foreach cluster $clusters {
  lassign $cluster x y spread
  lappend lines [format "cluster %2d at (%7.1f, %6.1f) um, cells within %.1f um" $index $x $y $spread]
  incr index
}
foreach {name count x y} $targets {
  lappend lines [format "target %-22s at (%7.1f, %6.1f) um: nearest cluster %.0f um" $name $x $y [nearest_cluster $x $y]]
}
set farthest 0.0
foreach entry $logic_cells {
  set farthest [expr {max($farthest, [nearest_cluster [lindex $entry 1] [lindex $entry 2]])}]
}
lappend lines [format "every logic cell outside the keepouts within %.0f um of a cluster" $farthest]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

write_verilog [file join $results_dir 7_spares.v]
write_db [file join $results_dir 7_spares.odb]
write_def [file join $results_dir 7_spares.def]
