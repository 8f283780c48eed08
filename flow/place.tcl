# Global placement and placed timing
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

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
set report_dir [file join $results_dir reports]
file mkdir $report_dir
set report [open [file join $report_dir 6_place_timing.rpt] w]
puts $report "setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts $report "setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
close $report
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > [file join $report_dir 6_place_paths.rpt]
check_setup -verbose > [file join $report_dir 6_place_check_setup.rpt]

write_verilog [file join $results_dir 6_place.v]
write_db [file join $results_dir 6_place.odb]
write_def [file join $results_dir 6_place.def]
