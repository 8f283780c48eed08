# Global route, antenna repair, fill and detailed route
source [file join [file dirname [info script]] settings.tcl]

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db [file join $results_dir 8_cts.odb]
set ::clock_tree_built 1
foreach mode $cts_modes {
  read_sdc -mode $mode [file join $repo_dir constraints vcp_$mode.sdc]
}
if {$shift_scene_sdc ne ""} {
  read_sdc -mode shift $shift_scene_sdc
}
foreach mode $cts_modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}

# Each mode keeps its own clocks, so each is propagated in its own mode.
foreach mode $cts_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Estimates from the extraction rules, so that repairs see the routed wires
use_extraction_rules $extraction_rules
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
set_dont_use {sg13g2_IOPad*}

set report_dir [file join $results_dir reports]
file mkdir $report_dir
set stage_prefix [file join $report_dir 9_route]
file delete ${stage_prefix}_slack.rpt

proc report_slack {file_name title} {
  set report [open $file_name a]
  foreach scene [lsort [lmap scene [get_scenes] {get_property $scene name}]] {
    puts $report [format "%-20s %-10s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $title $scene \
      [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
      [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]]
  }
  close $report
}

# Global route
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file ${stage_prefix}_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack ${stage_prefix}_slack.rpt "global route"

# Repairs on the global routes, rerouting only the nets that they touch
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
repair_design
source [file join [file dirname [info script]] case_nets.tcl]
set case_repair [repair_case_held_nets $cts_modes $case_net_slew_margin]
puts "case analysis: $case_repair"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack ${stage_prefix}_slack.rpt "repaired"

# Gcells over the reduced capacity on the routes that detailed routing starts from
source [file join [file dirname [info script]] gcell_overflow.tcl]
write_gcell_overflow ${stage_prefix}_overflow.rpt $signal_layer_min $signal_layer_max

# Antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement

write_db [file join $results_dir 9_groute.odb]

detailed_route \
  -output_drc ${stage_prefix}_drc.rpt \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max \
  -verbose 1

# Extracted timing, repaired where the routed wires differ from the estimate.
# The chip ports sit on their pads' bond pins and carry no wire of their own,
# which the extractor counts as opens on the 37 signal pad nets.
extract_routed $extraction_rules
write_spef [file join $results_dir 9_route.spef]
read_spef [file join $results_dir 9_route.spef]
report_slack ${stage_prefix}_slack.rpt "detailed route"

# Routed repair only where the routed wires leave a miss. It is skipped on a
# clean design, where it has nothing to mend and the repair's buffer search
# was seen to stop on an internal error.
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  repair_routed $route_setup_margin $route_hold_margin $extraction_rules
  extract_routed $extraction_rules
  write_spef [file join $results_dir 9_route.spef]
  read_spef [file join $results_dir 9_route.spef]
  report_slack ${stage_prefix}_slack.rpt "routed repair"
} else {
  puts "routed repair skipped: no setup or hold miss after detailed routing"
}

# Plain fillers after the last repair; they touch only the rails
filler_placement $filler_masters
global_connect
check_placement
check_routes ${stage_prefix}_drc.rpt
check_antennas -report_file ${stage_prefix}_antennas.rpt

write_db [file join $results_dir 9_route.odb]
write_def [file join $results_dir 9_route.def]

report_checks -path_delay max -scene func_slow -group_path_count 5 -fields {slew cap fanout} > ${stage_prefix}_setup_paths.rpt
report_checks -path_delay min -scene func_fast -group_path_count 5 -fields {slew cap fanout} > ${stage_prefix}_hold_paths.rpt
