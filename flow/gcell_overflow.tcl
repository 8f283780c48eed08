# Gcells over the reduced capacity after global routing, by layer, and the
# place of each one in a second report beside the first
proc write_gcell_overflow {file_name first_layer last_layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gcell_grid [$block getGCellGrid]
  set grid_x [$gcell_grid getGridX]
  set grid_y [$gcell_grid getGridY]
  set tech [ord::get_db_tech]
  set first_level [[$tech findLayer $first_layer] getRoutingLevel]
  set last_level [[$tech findLayer $last_layer] getRoutingLevel]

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
