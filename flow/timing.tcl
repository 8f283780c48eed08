# Placed setup timing of one mode at the slow corner
source [file join [file dirname [info script]] settings.tcl]

read_db [file join $results_dir 6_place.odb]
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_file

# Ideal clocks and 5% derate; the SDC carries the 225 ps uncertainty
set_timing_derate -late $place_derate_late
set_timing_derate -early $place_derate_early
set_wire_rc -signal -layer $wire_rc_signal_layer
set_wire_rc -clock -layer $wire_rc_clock_layer
estimate_parasitics -placement

set report_dir [file join $results_dir reports]
file mkdir $report_dir
set prefix [file join $report_dir 6_place_$timing_mode]

# Worst endpoints, one path each, with the cells between the two registers
set report [open ${prefix}_timing.rpt w]
puts $report "mode $timing_mode, slow corner, placed, ideal clocks"
puts $report "setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts $report "setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts $report [format "%8s %5s  %s" slack cells "startpoint -> endpoint"]
set paths [find_timing_paths -path_delay max -group_path_count $timing_path_count \
  -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 [expr {$timing_path_count - 1}]] {
  set cells 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  puts $report [format "%8.3f %5d  %s -> %s" [get_property $path slack] $cells \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > ${prefix}_paths.rpt
check_setup -verbose > ${prefix}_check_setup.rpt
