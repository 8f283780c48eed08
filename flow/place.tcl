# Global placement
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

# Partial blockages at the halo corners of the upper variable SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters || ![string match $macro_pattern_var_high [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pins_down [expr {[$inst getOrient] eq "R0"}]
  set left [expr {[$box xMin] / double($dbu) - $halo_other_edge}]
  set right [expr {[$box xMax] / double($dbu) + $halo_other_edge}]
  set bottom [expr {[$box yMin] / double($dbu) - ($pins_down ? $halo_pin_edge : $halo_other_edge)}]
  set top [expr {[$box yMax] / double($dbu) + ($pins_down ? $halo_other_edge : $halo_pin_edge)}]
  set spans [list \
    [expr {$bottom - $corner_keepout_depth}] [expr {$bottom + $corner_keepout_side}] \
    [expr {$top - $corner_keepout_side}] [expr {$top + $corner_keepout_depth}]]
  foreach x [list $left $right] {
    foreach {y1 y2} $spans {
      set x1 [expr {max($core_llx, $x - $corner_keepout_reach)}]
      set x2 [expr {min($core_urx, $x + $corner_keepout_reach)}]
      set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
      $blockage setMaxDensity [expr {100.0 * $corner_keepout_density}]
      incr keepouts
    }
  }
}
puts "$keepouts partial blockages at the corners of the upper variable SRAMs"

# The flow's placement takes the placer's own seed; another seed is given
# only to judge the floorplan on several placements.
set place_seed [setting_from_env VCP_PLACE_SEED ""]
if {$place_seed ne ""} {
  global_placement -timing_driven -density $place_density -random_seed $place_seed
} else {
  global_placement -timing_driven -density $place_density
}

# Legal sites, so every cell sits on its rails and clear of the SRAMs
detailed_placement
check_placement

write_verilog [file join $results_dir 6_place.v]
write_db [file join $results_dir 6_place.odb]
write_def [file join $results_dir 6_place.def]
