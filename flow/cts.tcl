# Clock trees and timing repair at the slow and fast corners
source [file join [file dirname [info script]] settings.tcl]

# Timing scenes
# Hold is repaired in shift too, where every chain hop between stagger groups
# is a hold risk at the fast corner. Setup is judged in func.
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $cts_input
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

# Estimates from the extraction rules, so that repairs see the routed wires
use_extraction_rules $extraction_rules
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use {sg13g2_IOPad*}
estimate_parasitics -placement

# Slew, load and fanout limits, which also buffer the scan enable and the
# reset nets, before the tree takes its cells' places
repair_design
detailed_placement

set block [ord::get_db_block]
set report_dir [file join $results_dir reports]
file mkdir $report_dir

# SRAM clock pins ahead of the registers
# The tree builds a pin's clock latency as skew and then removes it, so the
# SRAM clocks arrive earlier by that much and are timed as propagated after.
# A master named in sram_clock_advance_by_master takes its own advance.
set sram_pins {}
set advance_pins [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_masters} {
    set advance $sram_clock_advance
    if {[dict exists $sram_clock_advance_by_master $master]} {
      set advance [dict get $sram_clock_advance_by_master $master]
    }
    foreach pin $sram_clock_pins {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend sram_pins [get_pins [$inst getName]/$pin]
        dict lappend advance_pins $advance [get_pins [$inst getName]/$pin]
      }
    }
  }
}
dict for {advance pins} $advance_pins {
  set_clock_latency [expr {-$advance}] $pins
  puts "[llength $pins] SRAM clock pins set $advance ns ahead"
}

build_clock_tree $cts_max_skew

# Constraints again, now that the clocks are propagated
# Each mode keeps its own clocks, so each is propagated in its own mode.
set ::clock_tree_built 1
foreach mode $cts_modes {
  read_sdc -mode $mode [file join $repo_dir constraints vcp_$mode.sdc]
  set_mode $mode
  set_propagated_clock [all_clocks]
}
if {$shift_scene_sdc ne ""} {
  read_sdc -mode shift $shift_scene_sdc
}
estimate_parasitics -placement
set sram_pin [lindex $sram_pins 0]
puts "SRAM clock arrival [get_full_name $sram_pin]: [get_property $sram_pin arrival_max_rise] ns"

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

proc core_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc report_slack {file_name title} {
  set report [open $file_name a]
  foreach scene [lsort [lmap scene [get_scenes] {get_property $scene name}]] {
    puts $report [format "%-20s %-10s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $title $scene \
      [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
      [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]]
  }
  close $report
}

set stage_prefix [file join $report_dir 8_cts]
file delete ${stage_prefix}_slack.rpt
report_slack ${stage_prefix}_slack.rpt "after the tree"

# Setup first, then hold with its margin
repair_timing -setup -setup_margin $repair_setup_margin
report_slack ${stage_prefix}_slack.rpt "after setup repair"

set before_hold [core_cells]
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent [expr {int($hold_buffer_limit_pct)}]
set hold_cells {}
foreach inst [core_cells] {
  if {$inst ni $before_hold} {
    lappend hold_cells $inst
  }
}
report_slack ${stage_prefix}_slack.rpt "after hold repair"

# Limits once more, since setup repair sizes down and removes buffers off the
# critical paths
repair_design

# Nets behind the mode pins
source [file join [file dirname [info script]] case_nets.tcl]
set case_repair [repair_case_held_nets $cts_modes $case_net_slew_margin]
puts "case analysis: $case_repair"

detailed_placement
check_placement
estimate_parasitics -placement
report_slack ${stage_prefix}_slack.rpt "legalized"

set hold_area [cell_area $hold_cells]
set total_area [cell_area [core_cells]]
set report [open ${stage_prefix}_slack.rpt a]
puts $report "case analysis: $case_repair"
puts $report [format "hold cells %d, %.0f um2 of %.0f um2 cell area (%.2f%%)" [llength $hold_cells] \
  $hold_area $total_area [expr {100.0 * $hold_area / $total_area}]]
close $report

report_checks -path_delay max -scene func_slow -group_path_count 5 -fields {slew cap fanout} > ${stage_prefix}_setup_paths.rpt
report_checks -path_delay min -scene func_fast -group_path_count 5 -fields {slew cap fanout} > ${stage_prefix}_hold_paths.rpt

write_db [file join $results_dir 8_cts.odb]
write_def [file join $results_dir 8_cts.def]
write_verilog [file join $results_dir 8_cts.v]
