# Placed design against the floorplan and scan targets
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file [setting_from_env VCP_DEF [file join $results_dir 6_place.def]]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Utilization: standard cells and SRAMs over the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core getDX]] * [microns [$core getDY]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {$cell_area / $core_area}]
puts [format "utilization %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is more than %.0f points from the target" \
    [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
}

# SRAM orientation and halos
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages [$blockage getBBox]
  }
}
set soft_count 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft_count
  }
}
if {$soft_count == 0} {
  fail "no soft blockages in the gap mouths"
}
set macro_kinds [list \
  $macro_pattern_program $macro_orient_program \
  $macro_pattern_var_high $macro_orient_var_high \
  $macro_pattern_var_low $macro_orient_var_low \
  $macro_pattern_reference $macro_orient_reference]
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  incr sram_count
  set name [$inst getName]
  set expected ""
  foreach {pattern orient} $macro_kinds {
    if {[string match $pattern $name]} {
      set expected $orient
    }
  }
  if {[$inst getOrient] ne $expected} {
    fail "$name is [$inst getOrient], the floorplan gives $expected"
  }

  # R0 faces the pins down, MX up; the pin edge needs the wider halo
  set box [$inst getBBox]
  set bottom [expr {[$inst getOrient] eq "R0" ? $halo_pin_edge : $halo_other_edge}]
  set top [expr {[$inst getOrient] eq "R0" ? $halo_other_edge : $halo_pin_edge}]
  set need_x1 [expr {max([$core xMin], [$box xMin] - int($halo_other_edge * $dbu))}]
  set need_y1 [expr {max([$core yMin], [$box yMin] - int($bottom * $dbu))}]
  set need_x2 [expr {min([$core xMax], [$box xMax] + int($halo_other_edge * $dbu))}]
  set need_y2 [expr {min([$core yMax], [$box yMax] + int($top * $dbu))}]
  set covered 0
  foreach halo $hard_blockages {
    if {[$halo xMin] <= $need_x1 && [$halo yMin] <= $need_y1 && [$halo xMax] >= $need_x2 && [$halo yMax] >= $need_y2} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$name has no keep-out of $halo_pin_edge um on its pin edge and $halo_other_edge um elsewhere"
  }
}
if {$sram_count != 10} {
  fail "found $sram_count SRAMs, the floorplan has 10"
}

# Pads on their edges
set die [$block getDieArea]
set ring_in [expr {int($pad_ring_offset * $dbu)}]
foreach {edge pads} [list north $pads_north south $pads_south west $pads_west east $pads_east] {
  foreach name $pads {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "pad $name is missing"
      continue
    }
    set box [$inst getBBox]
    switch $edge {
      north {set on_edge [expr {[$box yMax] == [$die yMax] - $ring_in}]}
      south {set on_edge [expr {[$box yMin] == [$die yMin] + $ring_in}]}
      west {set on_edge [expr {[$box xMin] == [$die xMin] + $ring_in}]}
      east {set on_edge [expr {[$box xMax] == [$die xMax] - $ring_in}]}
    }
    if {!$on_edge} {
      fail "pad $name is not on the $edge edge"
    }
  }
}

# Signal routing layers within Metal1 to Metal5
set lowest [[$tech findLayer Metal1] getRoutingLevel]
set highest [[$tech findLayer Metal5] getRoutingLevel]
foreach layer [list $signal_layer_min $signal_layer_max] {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < $lowest || $level > $highest} {
    fail "signal layer $layer is outside Metal1 to Metal5"
  }
}

# Core grid on Metal5, TopMetal1 and TopMetal2, with Metal5 straps over the
# standard cells as well as over the SRAMs
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend sram_boxes [$inst getBBox]
  }
}
foreach net {VDD VSS} {
  set net_object [$block findNet $net]
  if {$net_object eq "NULL"} {
    fail "supply net $net is missing"
    continue
  }
  set cell_straps 0
  set sram_straps 0
  set top_layers {}
  foreach swire [$net_object getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in {TopMetal1 TopMetal2} && $layer ni $top_layers} {
        lappend top_layers $layer
      }
      if {$layer ne "Metal5"} {
        continue
      }
      set over_sram 0
      foreach box $sram_boxes {
        if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
          set over_sram 1
        }
      }
      if {$over_sram} {
        incr sram_straps
      } else {
        incr cell_straps
      }
    }
  }
  if {$cell_straps == 0} {
    fail "$net has no Metal5 straps over the standard cells"
  }
  if {$sram_straps == 0} {
    fail "$net has no Metal5 straps over the SRAMs"
  }
  foreach layer {TopMetal1 TopMetal2} {
    if {$layer ni $top_layers} {
      fail "$net has no straps on $layer"
    }
  }

  # The grid is fed only through pins on the long-edge core supply pads
  set pad_master [expr {$net eq "VDD" ? "sg13g2_IOPadVdd" : "sg13g2_IOPadVss"}]
  set fed_pads {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set on_pad ""
        foreach name [concat $pads_north $pads_south] {
          set inst [$block findInst $name]
          if {$inst eq "NULL" || [[$inst getMaster] getName] ne $pad_master} {
            continue
          }
          set pad_box [$inst getBBox]
          if {[$box xMin] >= [$pad_box xMin] && [$box xMax] <= [$pad_box xMax] && [$box yMin] >= [$pad_box yMin] && [$box yMax] <= [$pad_box yMax]} {
            set on_pad $name
          }
        }
        if {$on_pad eq ""} {
          fail "$net has a pin outside the long-edge $net pads"
        } elseif {$on_pad ni $fed_pads} {
          lappend fed_pads $on_pad
        }
      }
    }
  }
  if {[llength $fed_pads] != 6} {
    fail "$net is fed from [llength $fed_pads] pads, the floorplan has 6 on the long edges"
  }
  puts "$net: $cell_straps Metal5 straps over cells, $sram_straps over SRAMs, fed from [llength $fed_pads] pads"
}

# Flops outside the chains are only the excluded ones
set plain_flops 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
    set listed 0
    foreach pattern $scan_exclude_patterns {
      if {[string match $pattern [$inst getName]]} {
        set listed 1
      }
    }
    if {!$listed} {
      fail "flop [$inst getName] is not a scan flop"
      incr plain_flops
    }
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check passed"
