# Layout picture of the placed design
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def [file join $results_dir 6_place.def]

# Rails and rail stacks on Metal1 to Metal4 would hide the cells, so the
# picture shows the cells under the Metal5 and TopMetal grid.
set hidden {}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 2.0 {*}$hidden [file join $results_dir layout.png]
