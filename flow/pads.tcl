# Pad ring
source [file join [file dirname [info script]] settings.tcl]

read_db [file join $results_dir 1_floorplan.odb]

# Pad supply buses, joined before abutment names them
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_io_sites \
  -horizontal_site sg13g2_ioSite \
  -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite \
  -offset $pad_ring_offset

place_pads -row IO_NORTH $pads_north
place_pads -row IO_SOUTH $pads_south
place_pads -row IO_WEST $pads_west
place_pads -row IO_EAST $pads_east
place_corners $pad_corner_master

# Fillers carry the pad ring's supply buses across the gaps
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
  place_io_fill -row $row {*}$pad_filler_masters
}
connect_by_abutment

# Chip ports sit on their pads' bond pins
place_io_terminals */pad
remove_io_rows

# Every pad must now be placed and fixed
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER}} {
    if {![$inst isFixed]} {
      puts "unplaced pad [$inst getName]"
      incr unplaced
    }
  }
}
if {$unplaced > 0} {
  error "$unplaced pads are not placed"
}

write_db [file join $results_dir 2_pads.odb]
write_def [file join $results_dir 2_pads.def]
