# Layout picture of the placed design
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def [file join $results_dir 6_place.def]

save_image -resolution 2.0 [file join $results_dir layout.png]
