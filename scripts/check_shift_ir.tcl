# Static IR drop of the core grid in scan shift, fed from the core supply pads alone
#
# Bad input: VCP_IR_SCALE=20 makes the same layout miss the 2% limit, and a
# DEF whose VDD and VSS pins are removed leaves the grid without a source
# (see scripts/checks.mk).
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file [setting_from_env VCP_CHECK_DEF [file join $results_dir 6_place.def]]
set spef_file [setting_from_env VCP_CHECK_SPEF ""]
set work_dir [setting_from_env VCP_CHECK_DIR [file join $repo_dir build checks]]
set power_scale [setting_from_env VCP_IR_SCALE 1.25]
set limit_pct 2.0

# Slow corner, 1.08 V: the hot corner's leakage makes it the worst for
# shift, where the SRAMs are idle.
set corner slow
set supply_volts 1.08

define_corners $corner
foreach lib $slow_libs {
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

# Shift workload
# Every net toggles on half of its group's pulses, which is what a random
# chain pattern gives each flop. The four group clocks share one 40 ns period,
# and the clocks themselves toggle at their own rates.
set_power_activity -global -activity 0.5 -clock tck_g0
file mkdir $work_dir
report_power > [file join $work_dir shift_power.rpt]

# Instance powers scaled for the analysis
# The pads draw their own current from their pins, not from the core grid,
# so they get none here.
set block [ord::get_db_block]
set core_power 0.0
set pad_power 0.0
set instance_count 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  if {[string match sg13g2_IOPad* [get_property $cell ref_name]]} {
    set pad_power [expr {$pad_power + $power}]
    set_pdnsim_inst_power -inst $name -power 0.0
    continue
  }
  set core_power [expr {$core_power + $power}]
  set_pdnsim_inst_power -inst $name -power [expr {$power * $power_scale}]
  incr instance_count
}
if {$instance_count == 0} {
  puts "check-shift-ir: FAIL no instance power was reported"
  exit 1
}
puts [format "shift power %.2f mW in the core (%d instances), %.2f mW in the pads left out, scaled by %.2f" \
  [expr {$core_power * 1e3}] $instance_count [expr {$pad_power * 1e3}] $power_scale]

# Sources on the pad links
# The power grid stage gives each core supply pad's link a pin of its net,
# and nothing else feeds the grid.
set dbu [$block getDbUnitsPerMicron]
set failures 0
set results {}
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set source_file [file join $work_dir shift_ir_$net.vsrc]
  set channel [open $source_file w]
  set sources 0
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        incr sources
      }
    }
  }
  close $channel
  if {$sources == 0} {
    puts "check-shift-ir: FAIL $net has no pad pin to feed the grid"
    exit 1
  }

  analyze_power_grid -net $net -corner $corner -vsrc $source_file \
    -voltage_file [file join $work_dir shift_ir_$net.csv]

  # Worst drop over the instance pins of the net
  set channel [open [file join $work_dir shift_ir_$net.csv]]
  gets $channel
  set worst 0.0
  set worst_place ""
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply_volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_place [format "%s (%s, %s)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $channel
  set percent [expr {100.0 * $worst / $supply_volts}]
  lappend results [format "%s %.2f%% (%.1f mV at %s, %d pad pins)" $net $percent [expr {$worst * 1e3}] $worst_place $sources]
  if {$percent > $limit_pct} {
    incr failures
  }
}

set summary [format "worst drop at %.2f times shift power, slow corner %.2f V: %s, limit %.1f%%" \
  $power_scale $supply_volts [join $results {, }] $limit_pct]
if {$failures > 0} {
  puts "check-shift-ir: FAIL $summary"
  exit 1
}
puts "check-shift-ir: PASS $summary"
