# Layout picture of the routed chip
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def [setting_from_env VCP_DEF [file join $results_dir final.def]]

save_image -resolution 2.0 [file join $results_dir layout.png]
save_image -width 1000 [file join $results_dir layout_1000.png]
