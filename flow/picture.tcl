# Layout pictures of the routed chip
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set def_file [setting_from_env VCP_DEF [file join $results_dir final.def]]
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Instances only, no wiring. The grid's TopMetal1 and TopMetal2 straps
# cover the whole core at this scale, so every net is hidden. Metal4 is
# drawn because the SRAMs' obstructions fill it, TopMetal2 because only the
# pad cells use it, and the cells show as their outlines.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal4" visible true
gui::set_display_controls "Layers/Metal4" color "#22407f"
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Layers/TopMetal2" color "#c98a2e"
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/Pads/Spacer" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# SRAMs by master, labelled at their centres with two lines of their
# instance path: the whole path for the floorplan, the scope and the memory
# for the README
set full_names {}
set short_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set parts [split [string map {\\ {}} [$inst getName]] .]
  lappend full_names $x $y [join [lrange $parts 0 end-2] .] [join [lrange $parts end-1 end] .]
  lappend short_names $x $y [lindex $parts 1] [lindex $parts end-1]
}
if {[llength $full_names] == 0} {
  error "no SRAM of the kit found in $def_file"
}

proc add_labels {labels size spacing} {
  foreach {x y upper lower} $labels {
    gui::add_label $x [expr {$y + $spacing / 2.0}] $upper center white $size
    gui::add_label $x [expr {$y - $spacing / 2.0}] $lower center white $size
  }
}

# README picture
add_labels $short_names 11 50.0
save_image -area $die_area -width 1200 [file join $results_dir layout.png]

# Floorplan picture, with the spare clusters highlighted and each named by a
# label just above it, as the cells alone are hard to find at this scale
gui::clear_labels
add_labels $full_names 16 34.0
set spare_centres [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> cluster]} {
    continue
  }
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  dict lappend spare_centres $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set spare_label_offset 18.0
dict for {cluster points} $spare_centres {
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  gui::add_label [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] + $spare_label_offset}] \
    "S$cluster" center yellow 14
}
save_image -area $die_area -width 2700 [file join $results_dir floorplan.png]
