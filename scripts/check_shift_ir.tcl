# Static IR drop of the core grid in scan shift, fed from the core supply pads alone
#
# Bad inputs: VCP_IR_SCALE=20 makes the same layout miss the 2% limit, and a
# shift dump without value changes leaves the chain flops still (see
# scripts/checks.mk).
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file [setting_from_env VCP_CHECK_DEF [file join $results_dir 6_place.def]]
set spef_file [setting_from_env VCP_CHECK_SPEF ""]
set work_dir [setting_from_env VCP_CHECK_DIR [file join $repo_dir build checks]]
set power_scale [setting_from_env VCP_IR_SCALE 1.25]
set limit_pct 2.0
set vcd_file [setting_from_env VCP_SHIFT_VCD ""]
set vcd_scope [setting_from_env VCP_SHIFT_VCD_SCOPE scan_shift_tb/dut]
set chains_file [setting_from_env VCP_SCAN_CHAINS [file join $results_dir scan_chains.txt]]

foreach {what file} [list "shift dump" $vcd_file "chain description" $chains_file] {
  if {$file eq "" || ![file isfile $file] || [file size $file] == 0} {
    puts "check-shift-ir: FAIL no $what ($file)"
    exit 1
  }
}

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
# The activities come from the scan shift simulation of the same netlist, a
# window of pure shifting with random bits in all eight chains. Only the
# clock roots keep the rates of their constraints.
read_net_activity $vcd_file $vcd_scope
file mkdir $work_dir
report_activity_annotation > [file join $work_dir shift_annotation.rpt]
report_power > [file join $work_dir shift_power.rpt]

# Share of pins with activity from the dump
# A dump whose names miss the netlist leaves its pins with propagated
# estimates, which have nothing to do with the shift.
set min_annotated_pct 95.0
set pin_count 0
set dump_pins 0
foreach pin [get_pins -hierarchical *] {
  incr pin_count
  if {[lindex [get_property $pin activity] 2] eq "vcd"} {
    incr dump_pins
  }
}
set annotated_pct [expr {$pin_count == 0 ? 0.0 : 100.0 * $dump_pins / $pin_count}]

# Chain flops by group
set flop_group [dict create]
set channel [open $chains_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain \d+ group (\d) } $line -> group]} {
    continue
  }
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {![info exists group]} {
    close $channel
    puts "check-shift-ir: FAIL flop before the first chain in $chains_file: $line"
    exit 1
  }
  dict set flop_group $line $group
}
close $channel

# Every chain flop must toggle in the dump, or the window is not a shift of
# random bits through all chains.
foreach group {0 1 2 3} {
  set group_flops($group) 0
  set group_toggled($group) 0
  set group_power($group) 0.0
}
set scene [sta::cmd_scene]
set flops_found 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_sdf*"] {
  set name [get_full_name $cell]
  if {![dict exists $flop_group $name]} {
    continue
  }
  set group [dict get $flop_group $name]
  incr flops_found
  incr group_flops($group)
  set group_power($group) [expr {$group_power($group) + [lindex [sta::instance_power $cell $scene] 3]}]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "vcd" && $density > 0.0} {
      incr group_toggled($group)
      break
    }
  }
}
set flops_described [dict size $flop_group]
set flops_toggled [expr {$group_toggled(0) + $group_toggled(1) + $group_toggled(2) + $group_toggled(3)}]
puts [format "check-shift-ir: %d of %d pins (%.2f%%) have activity from %s, %d of %d chain flops toggle" \
  $dump_pins $pin_count $annotated_pct $vcd_file $flops_toggled $flops_described]
if {$annotated_pct < $min_annotated_pct} {
  puts [format "check-shift-ir: FAIL only %.2f%% of pins have activity from the dump, at least %.0f%% needed" \
    $annotated_pct $min_annotated_pct]
  exit 1
}
if {$flops_found != $flops_described || $flops_toggled != $flops_described} {
  puts "check-shift-ir: FAIL $flops_found of $flops_described chain flops found in the netlist, $flops_toggled toggle in the dump"
  exit 1
}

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
puts [format "check-shift-ir: shift power %.2f mW in the core (%d instances), %.2f mW in the pads left out, scaled by %.2f" \
  [expr {$core_power * 1e3}] $instance_count [expr {$pad_power * 1e3}] $power_scale]

# Energy per group edge
# One group pulses on every tck edge, so the core draws its energy per tck
# period (10 ns) on average. A group's chain flops draw theirs once a frame
# (40 ns), on their own edge.
set tck_period_ns 10.0
set flop_power 0.0
foreach group {0 1 2 3} {
  set flop_power [expr {$flop_power + $group_power($group)}]
  puts [format "tck_g%d: %d chain flops, %.2f mW, %.1f pJ on each of its edges" $group $group_flops($group) \
    [expr {$group_power($group) * 1e3}] [expr {$group_power($group) * 4.0 * $tck_period_ns * 1e3}]]
}
puts [format "check-shift-ir: %.1f pJ per group edge in the core, %.1f pJ of it outside the chain flops" \
  [expr {$core_power * $tck_period_ns * 1e3}] [expr {($core_power - $flop_power) * $tck_period_ns * 1e3}]]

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
