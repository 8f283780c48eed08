# Final database, DEF and netlist of the routed chip
source [file join [file dirname [info script]] settings.tcl]

read_db [file join $results_dir 9_route.odb]

# Signal ports on Metal5
# Each chip port lies on its pad's bond pin, which carries the same rectangle
# on every layer from Metal2 to TopMetal2. The port shape is moved from
# TopMetal2 to Metal5 so that no signal net reaches above the routing layers.
set block [ord::get_db_block]
set port_layer [[$block getTech] findLayer $signal_layer_max]
set port_top_level [$port_layer getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $port_top_level} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $boxes]} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $port_layer {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

check_placement
check_routes [file join $results_dir reports 10_final_drc.rpt]
check_antennas -report_file [file join $results_dir reports 10_final_antennas.rpt]

write_db [file join $results_dir 10_final.odb]
write_def [file join $results_dir final.def]
write_verilog [file join $results_dir final.v]
