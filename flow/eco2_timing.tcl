# Timing of the paths on the nets that ECO 2 changes, on one routed database
source [file join [file dirname [info script]] settings.tcl]

set database [setting_from_env VCP_TIMING_DB [file join $results_dir eco2_final.odb]]
set parasitics [setting_from_env VCP_TIMING_SPEF [file join $results_dir eco2.spef]]
set points_file [setting_from_env VCP_TIMING_POINTS [file join $results_dir reports eco2.points.txt]]
set report_file [setting_from_env VCP_TIMING_REPORT [file join $results_dir reports eco2.timing.txt]]
set ::scan_out_follows_chain [setting_from_env VCP_SCAN_OUT_FOLLOWS_CHAIN 0]

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $database

set ::clock_tree_built 1
set modes {func mbist shift capture}
foreach mode $modes {
  read_sdc -mode $mode [file join $repo_dir constraints vcp_$mode.sdc]
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_spef $parasitics

# Points: load pins and outputs of the changed functional nets in the
# functional modes, scan outputs in the test modes
set points {}
set channel [open $points_file r]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    lappend points {*}$line
  }
}
close $channel
if {[llength $points] == 0} {
  error "eco2 timing: no point in $points_file"
}

set report [open $report_file w]
foreach {kind name} $points {
  if {$kind eq "load"} {
    set object [get_pins $name]
    set option -through
    set point_modes {func mbist}
  } elseif {$kind eq "output"} {
    set object [get_ports $name]
    set option -to
    set point_modes {func mbist}
  } elseif {$kind eq "scan"} {
    set object [get_ports $name]
    set option -to
    set point_modes {shift capture}
  } else {
    error "eco2 timing: unknown point kind $kind in $points_file"
  }
  foreach mode $point_modes {
    foreach {corner direction check} {slow max setup fast min hold} {
      set paths [find_timing_paths $option $object -path_delay $direction -scene ${mode}_$corner -group_path_count 1]
      set slack [expr {[llength $paths] == 0 ? "none" : [format %.3f [get_property [lindex $paths 0] slack]]}]
      puts $report [format "%-6s %-46s %-7s %-4s %-5s %8s" $kind $name $mode $corner $check $slack]
    }
  }
}
foreach mode $modes {
  foreach corner {slow fast} {
    puts $report [format "%-6s %-46s %-7s %-4s %-5s %8.3f" design all $mode $corner setup [worst_slack -scene ${mode}_$corner -max]]
    puts $report [format "%-6s %-46s %-7s %-4s %-5s %8.3f" design all $mode $corner hold [worst_slack -scene ${mode}_$corner -min]]
  }
}
close $report
