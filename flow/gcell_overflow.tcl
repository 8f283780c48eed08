# Gcell reports of the global routes

# The block's gcell grid and the routing levels from first_layer to
# last_layer, set in the caller
proc gcell_grid_context {first_layer last_layer} {
  upvar block block dbu dbu gcell_grid gcell_grid grid_x grid_x grid_y grid_y tech tech \
    first_level first_level last_level last_level
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gcell_grid [$block getGCellGrid]
  set grid_x [$gcell_grid getGridX]
  set grid_y [$gcell_grid getGridY]
  set tech [ord::get_db_tech]
  set first_level [[$tech findLayer $first_layer] getRoutingLevel]
  set last_level [[$tech findLayer $last_layer] getRoutingLevel]
}

# Gcells over the reduced capacity after global routing, by layer, and the
# place of each one in a second report beside the first
proc write_gcell_overflow {file_name first_layer last_layer} {
  gcell_grid_context $first_layer $last_layer

  set report [open $file_name w]
  set places [open [file rootname $file_name]_gcells.rpt w]
  set total 0
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $first_level || $level > $last_level} {
      continue
    }
    set overflow 0
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
      for {set row 0} {$row < [llength $grid_y]} {incr row} {
        set usage [$gcell_grid getUsage $layer $column $row]
        set capacity [$gcell_grid getCapacity $layer $column $row]
        if {$usage > $capacity} {
          incr overflow
          puts $places [format "%s %.1f %.1f usage %.0f capacity %.0f" [$layer getName] \
            [expr {[lindex $grid_x $column] / double($dbu)}] [expr {[lindex $grid_y $row] / double($dbu)}] $usage $capacity]
        }
      }
    }
    puts $report "[$layer getName] $overflow"
    incr total $overflow
  }
  puts $report "total $total"
  close $report
  close $places
  return $total
}

# Use of the horizontal and vertical tracks in each lane column's upper band
# and datapath band, summed over the gcells that lie wholly inside
proc write_band_usage {file_name first_layer last_layer} {
  gcell_grid_context $first_layer $last_layer

  # Bands between the tiers, and lane columns, from the variable SRAMs
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ni $::sram_masters} {
      continue
    }
    set box [$inst getBBox]
    if {[string match $::macro_pattern_var_high $name]} {
      set high_bottom [$box yMin]
      set high_top [$box yMax]
    } elseif {[string match $::macro_pattern_var_low $name]} {
      set low_top [$box yMax]
    } elseif {[string match $::macro_pattern_program $name]} {
      set tier_bottom [$box yMin]
    }
  }
  set core [$block getCoreArea]
  set lanes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters && [string match $::macro_pattern_var_high [$inst getName]]} {
      incr lanes
    }
  }
  set column_width [expr {[$core getDX] / $lanes}]
  set halo_pin [expr {round($::halo_pin_edge * $dbu)}]
  set halo_other [expr {round($::halo_other_edge * $dbu)}]
  set bands [list \
    upper [expr {$high_top + $halo_other}] [expr {$tier_bottom - $halo_pin}] \
    datapath [expr {$low_top + $halo_pin}] [expr {$high_bottom - $halo_pin}]]

  set report [open $file_name w]
  puts $report [format "%-9s %5s %12s %12s" band lane horizontal vertical]
  foreach {band y1 y2} $bands {
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set x1 [expr {[$core xMin] + $lane * $column_width}]
      set x2 [expr {$x1 + $column_width}]
      set used(HORIZONTAL) 0.0
      set used(VERTICAL) 0.0
      set capacity(HORIZONTAL) 0.0
      set capacity(VERTICAL) 0.0
      for {set column 0} {$column < [llength $grid_x] - 1} {incr column} {
        if {[lindex $grid_x $column] < $x1 || [lindex $grid_x [expr {$column + 1}]] > $x2} {
          continue
        }
        for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
          if {[lindex $grid_y $row] < $y1 || [lindex $grid_y [expr {$row + 1}]] > $y2} {
            continue
          }
          foreach layer [$tech getLayers] {
            set level [$layer getRoutingLevel]
            if {$level < $first_level || $level > $last_level} {
              continue
            }
            set direction [$layer getDirection]
            set used($direction) [expr {$used($direction) + [$gcell_grid getUsage $layer $column $row]}]
            set capacity($direction) [expr {$capacity($direction) + [$gcell_grid getCapacity $layer $column $row]}]
          }
        }
      }
      puts $report [format "%-9s %5d %11.1f%% %11.1f%%" $band $lane \
        [expr {$capacity(HORIZONTAL) > 0 ? 100.0 * $used(HORIZONTAL) / $capacity(HORIZONTAL) : 0}] \
        [expr {$capacity(VERTICAL) > 0 ? 100.0 * $used(VERTICAL) / $capacity(VERTICAL) : 0}]]
    }
  }
  close $report
}
