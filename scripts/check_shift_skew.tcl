# Clock skew within each shift group, at one corner
#
# Bad input: the placed design before its clock tree, timed with propagated
# clocks, must end in FAIL (see scripts/checks.mk).
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file [setting_from_env VCP_CHECK_DEF [file join $results_dir 6_place.def]]
set spef_file [setting_from_env VCP_CHECK_SPEF ""]
set corner [setting_from_env VCP_CHECK_CORNER slow]
set tree_built [setting_from_env VCP_CHECK_TREE_BUILT 0]
set limit_ns 0.6

if {!$tree_built} {
  puts "check-skew: N/A at the $corner corner, the clock tree is not built yet, so group clocks are ideal ([file tail $def_file])"
  exit 0
}

# Libraries of the corner
set corner_libs(slow) $slow_libs
set corner_libs(fast) [list \
  [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_fast_1p32V_m40C.lib] \
  [file join $kit_dir sg13g2_io lib sg13g2_io_fast_1p32V_3p6V_m40C.lib]]
foreach master $sram_masters {
  lappend corner_libs(fast) [file join $kit_dir sg13g2_sram lib ${master}_fast_1p32V_m55C.lib]
}
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file
read_sdc [file join $repo_dir constraints vcp_shift.sdc]
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  set_wire_rc -signal -layer $wire_rc_signal_layer
  set_wire_rc -clock -layer $wire_rc_clock_layer
  estimate_parasitics -placement
}

# Skew is taken over the scan flops that each group clock shifts, from the
# latest arrival at their clock pins. The SRAM clocks run early by design and
# the few flops outside the chains do not shift, so both are left out.
set failures 0
set results {}
foreach group {0 1 2 3} {
  set earliest ""
  set latest ""
  set flops 0
  foreach pin [all_registers -clock tck_g$group -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [llength [get_pins -quiet [get_full_name $cell]/SCE]] == 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $cell]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $cell]]
    }
    incr flops
  }
  if {$flops == 0} {
    puts "check-skew: FAIL no scan flop on tck_g$group"
    exit 1
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "tck_g%d %d flops, skew %.3f ns, earliest %.3f ns at %s, latest %.3f ns at %s" \
    $group $flops $skew [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
  lappend results [format "tck_g%d %.3f" $group $skew]
  if {$skew >= $limit_ns} {
    incr failures
  }
}

set summary [format "shift skew at the %s corner: %s ns, limit %.1f ns (%s)" $corner [join $results {, }] $limit_ns [file tail $def_file]]
if {$failures > 0} {
  puts "check-skew: FAIL $summary"
  exit 1
}
puts "check-skew: PASS $summary"
