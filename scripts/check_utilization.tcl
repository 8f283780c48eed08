# Utilization of the layout: standard cells and SRAMs over the core
#
# Bad input: a DEF copy without its ROWS fails, since the core area is then
# unknown (see scripts/checks.mk).
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file [setting_from_env VCP_CHECK_DEF [file join $results_dir 6_place.def]]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The core is the box around the rows, which are cut under the SRAMs.
# Without rows the database falls back to the die, so none means no core.
set row_count [llength [$block getRows]]
set core [$block getCoreArea]
set core_area [expr {double([$core getDX]) * [$core getDY] / $dbu / $dbu}]

# Filler and decap cells are left out, as are the pads. Spare cells count
# in, and are also given apart.
set cell_area 0.0
set sram_area 0.0
set cell_count 0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$type eq "BLOCK"} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP} && ![string match sg13g2_decap* [$master getName]] && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match ${spare_prefix}* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    }
  }
}

if {$row_count == 0 || $cell_count == 0 || $sram_area == 0.0} {
  puts [format "check-utilization: FAIL %s lacks the figures (%d rows, %d cells, %.0f um2 of SRAMs)" \
    [file tail $def_file] $row_count $cell_count $sram_area]
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
puts [format "check-utilization: PASS %.1f%% in %s (%.0f um2 of %d cells, %d of them spares of %.0f um2, and %.0f um2 of SRAMs over %.0f um2 of core), %.0f%% at the start" \
  $utilization [file tail $def_file] $cell_area $cell_count $spare_count $spare_area $sram_area $core_area [expr {100 * $target_utilization}]]
