# Read paths of the SRAMs at the slow corner, with and without their clock advance
source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env VCP_STAGE 6_place]
foreach lib $slow_libs {
  read_liberty $lib
}
read_db [file join $results_dir $stage.odb]

set tree_built [expr {$stage ne "6_place"}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
set_timing_derate -late $place_derate_late
set_timing_derate -early $place_derate_early
if {$tree_built} {
  set_propagated_clock [all_clocks]
  use_extraction_rules $extraction_rules
} else {
  set_wire_rc -signal -layer $wire_rc_signal_layer
  set_wire_rc -clock -layer $wire_rc_clock_layer
}
estimate_parasitics -placement

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_masters} {
    lappend srams [$inst getName] $master
  }
}

# Worst path out of each SRAM's read data, with the cells between
proc report_reads {report title} {
  puts $report $title
  foreach {name master} $::srams {
    set paths [find_timing_paths -through [get_pins $name/A_DOUT*] -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      puts $report [format "  %-46s no path" [string map {\\ {}} $name]]
      continue
    }
    set path [lindex $paths 0]
    set cells 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output" \
          && ![string match */A_DOUT* [get_full_name $pin]]} {
        incr cells
      }
    }
    puts $report [format "  %-46s %8.3f %2d  %s" [string map {\\ {}} $name] [get_property $path slack] \
      $cells [string map {\\ {}} [get_full_name [get_property $path endpoint]]]]
  }
}

set report_dir [file join $results_dir reports]
file mkdir $report_dir
set report [open [file join $report_dir ${stage}_sram_read_paths.rpt] w]
puts $report "func, slow corner, $stage: slack (ns), cells between, endpoint"
if {$tree_built} {
  report_reads $report "built clock trees"
} else {
  report_reads $report "ideal clocks"

  # The planned advance as ideal latency on the SRAM clock pins
  foreach {name master} $srams {
    set advance $sram_clock_advance
    if {[dict exists $sram_clock_advance_by_master $master]} {
      set advance [dict get $sram_clock_advance_by_master $master]
    }
    foreach pin $sram_clock_pins {
      set found [get_pins -quiet $name/$pin]
      if {[llength $found]} {
        set_clock_latency [expr {-$advance}] $found
      }
    }
  }
  report_reads $report "ideal clocks, SRAM clock pins ahead by their planned advance"
}
close $report
