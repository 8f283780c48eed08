# Liberty of one corner for the cells, the pads and the SRAMs
proc read_corner_libraries {corner} {
  set cell_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set io_names {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
  # The kit's fast SRAM views are characterized at -55 C
  set sram_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  if {![dict exists $cell_names $corner]} {
    return 0
  }
  read_liberty [file join $::kit_dir sg13g2_stdcell lib sg13g2_stdcell_[dict get $cell_names $corner].lib]
  read_liberty [file join $::kit_dir sg13g2_io lib sg13g2_io_[dict get $io_names $corner].lib]
  foreach master $::sram_masters {
    read_liberty [file join $::kit_dir sg13g2_sram lib ${master}_[dict get $sram_names $corner].lib]
  }
  return 1
}
