# Power grid
source [file join [file dirname [info script]] settings.tcl]

read_db [file join $results_dir 3_macros.odb]

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}
add_global_connection -net IOVSS -pin_pattern {^iovss$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid and ring
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -starts_with GROUND
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_metal5_width -pitch $strap_metal5_pitch \
  -spacing $strap_metal5_spacing -offset 0 -starts_with GROUND -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_topmetal1_width \
  -pitch $strap_topmetal1_pitch -offset $strap_topmetal1_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_topmetal2_width \
  -pitch $strap_topmetal2_pitch -offset $strap_topmetal2_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 Metal5} -fixed_vias $rail_stack_vias \
  -split_cuts [list Metal2 $rail_stack_step Metal3 $rail_stack_step Metal4 $rail_stack_step] \
  -ongrid {Metal2 Metal4}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_stack_topmetal1_columns
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the Metal4 supply pins
define_pdn_grid -name sram_grid -macro -cells [join $sram_masters |] -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set core_box [$block getCoreArea]

# Pad links. The kit's supply pads have no pin on their core edge, so
# -connect_to_pads finds nothing. Each VSS pad gets a TopMetal1 stub down to
# its innermost bus (2 to 20 um into the pad) and a via onto the VSS ring
# wire. Each VDD pad gets a TopMetal2 stub from its VDD bus (24 to 38 um in)
# onto the outer ring wire, which is VDD, so it crosses no other net.
set stub_width [expr {int($pad_link_width * $dbu)}]
set clearance [expr {int($pad_link_clearance * $dbu)}]
set ring_via ""
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
    set box [$via getBBox]
    if {[$box getDX] == int($ring_width * $dbu) && [$box getDY] == int($ring_width * $dbu)} {
      set ring_via $via
    }
  }
}
if {$ring_via eq ""} {
  error "no ring corner via to reuse for the pad links"
}

proc ring_wire {net side} {
  set best ""
  foreach swire [[$::block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$wire getDX] < [[$::block getCoreArea] getDX] || [$wire getDY] != int($::ring_width * $::dbu)} {
        continue
      }
      if {$best eq "" || ($side eq "north" && [$wire yMin] > [$best yMin]) || ($side eq "south" && [$wire yMin] < [$best yMin])} {
        set best $wire
      }
    }
  }
  return $best
}

proc overlaps_net {net layer x1 y1 x2 y2} {
  foreach swire [[$::block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$wire xMin] < $x2 && [$wire xMax] > $x1 && [$wire yMin] < $y2 && [$wire yMax] > $y1} {
        return 1
      }
    }
  }
  return 0
}

# VDD must be the outer ring wire, or its TopMetal2 stubs would cross VSS
set north_vdd [ring_wire VDD north]
set north_vss [ring_wire VSS north]
if {[$north_vdd yMin] < [$north_vss yMin]} {
  error "the VDD ring wire is inside the VSS one"
}

set linked 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set pad_box [$inst getBBox]
  if {[$pad_box yMin] >= [$core_box yMax]} {
    set side north
    set inner [$pad_box yMin]
    set direction 1
  } elseif {[$pad_box yMax] <= [$core_box yMin]} {
    set side south
    set inner [$pad_box yMax]
    set direction -1
  } else {
    error "core supply pad [$inst getName] is not on a long edge"
  }
  if {$master eq "sg13g2_IOPadVdd"} {
    set net VDD
    set layer TopMetal2
    set depth [expr {int(38 * $dbu)}]
  } else {
    set net VSS
    set layer TopMetal1
    set depth [expr {int(20 * $dbu)}]
  }
  set wire [ring_wire $net $side]
  if {$side eq "north"} {
    set y1 [$wire yMin]
    set y2 [expr {$inner + $depth}]
  } else {
    set y1 [expr {$inner - $depth}]
    set y2 [$wire yMax]
  }
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]

  # Slide the stub along the pad until it clears the other net's straps
  set centre ""
  set reach [expr {$stub_width / 2 + $clearance}]
  foreach shift {0 -25 25 -20 20 -15 15 -10 10 -5 5} {
    set trial [expr {([$pad_box xMin] + [$pad_box xMax]) / 2 + int($shift * $dbu)}]
    if {![overlaps_net $other $layer [expr {$trial - $reach}] $y1 [expr {$trial + $reach}] $y2]} {
      set centre $trial
      break
    }
  }
  if {$centre eq ""} {
    error "no room for the link of [$inst getName]"
  }
  set x1 [expr {$centre - $stub_width / 2}]
  set x2 [expr {$x1 + $stub_width}]
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
  if {$layer eq "TopMetal1"} {
    set via_y [expr {([$wire yMin] + [$wire yMax]) / 2}]
    foreach offset {-1 1} {
      odb::dbSBox_create $swire $ring_via [expr {$centre + $offset * $stub_width / 4}] $via_y STRIPE
    }
  }

  # The part of the stub on the pad's bus is the net's pin, so the grid
  # is fed from the pads alone.
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
  }
  set pin [odb::dbBPin_create $bterm]
  if {$side eq "north"} {
    odb::dbBox_create $pin [$tech findLayer $layer] $x1 $inner $x2 $y2
  } else {
    odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $inner
  }
  $pin setPlacementStatus FIRM
  incr linked
}
if {$linked != 12} {
  error "linked $linked core supply pads to the ring, expected 12"
}
puts "linked $linked core supply pads to the ring"

# Pad ring supplies: a pin on the bond edge of every IOVDD and IOVSS pad,
# where the pad's own supply port lies (5 um in from each side, 3 um deep)
set die_box [$block getDieArea]
set bond_inset [expr {int(5 * $dbu)}]
set bond_depth [expr {int(3 * $dbu)}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
    continue
  }
  set net [expr {$master eq "sg13g2_IOPadIOVdd" ? "IOVDD" : "IOVSS"}]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setSigType [expr {$net eq "IOVDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set edges [list \
    north [expr {[$die_box yMax] - $y2}] south [expr {$y1 - [$die_box yMin]}] \
    west [expr {$x1 - [$die_box xMin]}] east [expr {[$die_box xMax] - $x2}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
  switch $edge {
    north {set pin_box [list [expr {$x1 + $bond_inset}] [expr {$y2 - $bond_depth}] [expr {$x2 - $bond_inset}] $y2]}
    south {set pin_box [list [expr {$x1 + $bond_inset}] $y1 [expr {$x2 - $bond_inset}] [expr {$y1 + $bond_depth}]]}
    west {set pin_box [list $x1 [expr {$y1 + $bond_inset}] [expr {$x1 + $bond_depth}] [expr {$y2 - $bond_inset}]]}
    east {set pin_box [list [expr {$x2 - $bond_depth}] [expr {$y1 + $bond_inset}] $x2 [expr {$y2 - $bond_inset}]]}
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer TopMetal2] {*}$pin_box
  $pin setPlacementStatus FIRM
}

foreach net {VDD VSS IOVDD IOVSS} {
  check_power_grid -net $net
}

write_db [file join $results_dir 4_pdn.odb]
write_def [file join $results_dir 4_pdn.def]
