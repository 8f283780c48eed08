# Routing of a metal-only change
source [file join [file dirname [info script]] gcell_overflow.tcl]

proc route_metal_change {stage held} {
  global block results_dir stage_prefix signal_layer_min signal_layer_max

  global_route -end_incremental
  write_db [file join $results_dir ${stage}_groute.odb]

  # Gcells over capacity after the incremental route, by signal layer
  write_gcell_overflow ${stage_prefix}_overflow.rpt $signal_layer_min $signal_layer_max

  # Antennas are cured by jumpers only, since a diode would be a new cell on
  # the base layers.
  set route_options [list -output_drc $stage_prefix.drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -bridge_antennas -verbose 1]
  detailed_route {*}$route_options
  write_db [file join $results_dir ${stage}_route.odb]

  set antenna_violations [check_antennas -report_file $stage_prefix.antennas.rpt]
  if {$antenna_violations > 0} {
    puts "$stage: $antenna_violations antenna violations after routing, repaired by jumpers"
    repair_antennas -jumper_only
    detailed_route {*}$route_options
    set antenna_violations [check_antennas -report_file $stage_prefix.antennas.rpt]
    if {$antenna_violations > 0} {
      error "$stage: $antenna_violations antenna violations that jumpers can't cure, in $stage_prefix.antennas.rpt; a diode would add a cell"
    }
    write_db [file join $results_dir ${stage}_antennas.odb]
  }
  puts "$stage: no antenna violation"

  foreach object $held {
    $object setDoNotTouch 1
  }

  check_placement
  check_routes $stage_prefix.drc.rpt
}
