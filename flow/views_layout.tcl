# LEF abstract and supply-pin netlist of the finished chip
source [file join [file dirname [info script]] settings.tcl]

set views_dir [setting_from_env VCP_VIEWS [file join $repo_dir build views]]
file mkdir $views_dir

read_db [setting_from_env VCP_FINAL_DB [file join $results_dir 10_final.odb]]
set block [ord::get_db_block]

# Netlist with VDD and VSS on every cell, for LVS against the package
write_verilog -include_pwr_gnd [file join $views_dir $top_module.pg.v]

# Bond pads as pins
# The bond pads are added in the GDS merge and are not in the database, so
# each port's pins are redrawn here, in this session only, as the TopMetal2
# shape of the bond pads that serve it. Each pad is 70 um wide, centred on its
# pad cell, and reaches 77 um (the pad and its exit strip) outwards from the
# cell's outer edge, as the GDS merge places it.
set bond_pad_width 70000
set bond_pad_depth 77000
set pin_layer [[$block getTech] findLayer TopMetal2]
set supply_pins {
  sg13g2_IOPadVdd vdd
  sg13g2_IOPadVss vss
  sg13g2_IOPadIOVdd iovdd
  sg13g2_IOPadIOVss iovss
}

set die [$block getDieArea]
set bond_pads [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set pin_name [expr {[dict exists $supply_pins $master] ? [dict get $supply_pins $master] : "pad"}]
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    error "pad [$inst getName]: its $pin_name pin reaches no chip port"
  }
  set port [[lindex [$net getBTerms] 0] getName]

  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set half [expr {$bond_pad_width / 2}]
  set distances [dict create \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  switch $side {
    south {set rect [list [expr {$centre_x - $half}] [expr {[$box yMin] - $bond_pad_depth}] [expr {$centre_x + $half}] [$box yMin]]}
    north {set rect [list [expr {$centre_x - $half}] [$box yMax] [expr {$centre_x + $half}] [expr {[$box yMax] + $bond_pad_depth}]]}
    west {set rect [list [expr {[$box xMin] - $bond_pad_depth}] [expr {$centre_y - $half}] [$box xMin] [expr {$centre_y + $half}]]}
    east {set rect [list [$box xMax] [expr {$centre_y - $half}] [expr {[$box xMax] + $bond_pad_depth}] [expr {$centre_y + $half}]]}
  }
  dict lappend bond_pads $port $rect
}

foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![dict exists $bond_pads $port]} {
    error "port $port has no bond pad"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach rect [dict get $bond_pads $port] {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $pin_layer {*}$rect
    $bpin setPlacementStatus FIRM
  }
}
puts "bond pads: [llength [concat {*}[dict values $bond_pads]]] on [dict size $bond_pads] ports"

write_abstract_lef [file join $views_dir $top_module.lef]
