# Global route of the placement with its chains and spares, before any clock
# tree, to judge a floorplan. Nothing is written back to the database.
source [file join [file dirname [info script]] settings.tcl]

read_db [file join $results_dir 7_spares.odb]
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_file

set_timing_derate -late $place_derate_late
set_timing_derate -early $place_derate_early
use_extraction_rules $extraction_rules
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

set report_dir [file join $results_dir reports]
file mkdir $report_dir
set prefix [file join $report_dir 7_groute]

foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file ${prefix}_congestion.rpt -verbose

source [file join [file dirname [info script]] gcell_overflow.tcl]
set overflow [write_gcell_overflow ${prefix}_overflow.rpt $signal_layer_min $signal_layer_max]
write_band_usage ${prefix}_bands.rpt $signal_layer_min $signal_layer_max

# The worst setup path is read from the placed timing report, since reset and
# enable nets are buffered only in the clock tree stage and their global
# routes alone would set it here.
set report [open ${prefix}_summary.rpt w]
puts $report "global route: $overflow gcells over the reduced capacity"
close $report
