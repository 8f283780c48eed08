# Die, core, rows and tracks
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $top_module

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site $core_site

# Tracks on the cells' pitch
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

puts [format "die %.1f x %.1f um, core %.2f x %.2f um (%d rows of %d sites)" \
  $die_width $die_height [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $core_rows $core_sites]

file mkdir $results_dir
write_db [file join $results_dir 1_floorplan.odb]
write_def [file join $results_dir 1_floorplan.def]
