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

global_placement -timing_driven -density $place_density

# Legal sites, so every cell sits on its rails and clear of the SRAMs
detailed_placement
check_placement

write_verilog [file join $results_dir 6_place.v]
write_db [file join $results_dir 6_place.odb]
write_def [file join $results_dir 6_place.def]
