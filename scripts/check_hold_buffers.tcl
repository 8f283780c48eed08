# Area share of the cells that hold repair added
#
# Bad input: a netlist copy with every buffer swapped for the kit's delay
# cell comes to 8.1% and must end in FAIL (see scripts/checks.mk).
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set netlist_file [setting_from_env VCP_CHECK_NETLIST [file join $results_dir 6_place.v]]
set tree_built [setting_from_env VCP_CHECK_TREE_BUILT 0]
set limit_pct 8.0

# Hold repair names its cells hold1, hold2 and so on, and only it uses the
# kit's delay cells, which synthesis may not map to. Spare cells are never
# hold cells, whatever their master.
set instance_patterns {hold*}
set master_patterns {sg13g2_dlygate*}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $netlist_file
link_design $top_module

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_count
  } elseif {[matches [$inst getName] $instance_patterns] || [matches [$master getName] $master_patterns]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

if {$cell_area == 0.0} {
  puts "check-hold-buffers: FAIL no standard cell in $netlist_file"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
set summary [format "%d hold cells, %.0f of %.0f um2 of standard cells with %d spares, %.2f%% (limit %.0f%%) in %s" \
  $hold_count $hold_area $cell_area $spare_count $share $limit_pct [file tail $netlist_file]]
if {!$tree_built} {
  puts "check-hold-buffers: N/A hold repair runs with the clock tree, which is not built yet ($summary)"
  exit 0
}
if {$share >= $limit_pct} {
  puts "check-hold-buffers: FAIL $summary"
  exit 1
}
puts "check-hold-buffers: PASS $summary"
