# Parasitics and Liberty timing model of the finished chip at one corner
source [file join [file dirname [info script]] settings.tcl]

set views_dir [setting_from_env VCP_VIEWS [file join $repo_dir build views]]
set corner [setting_from_env VCP_CORNER slow_1p08V_125C]
file mkdir $views_dir

# Corner libraries
set typ_libs [list \
  [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_typ_1p20V_25C.lib] \
  [file join $kit_dir sg13g2_io lib sg13g2_io_typ_1p2V_3p3V_25C.lib]]
foreach master $sram_masters {
  lappend typ_libs [file join $kit_dir sg13g2_sram lib ${master}_typ_1p20V_25C.lib]
}
set corner_libs [dict create \
  slow_1p08V_125C $slow_libs \
  typ_1p20V_25C $typ_libs \
  fast_1p32V_m40C $fast_libs]
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db [setting_from_env VCP_FINAL_DB [file join $results_dir 10_final.odb]]

# Functional constraints without the board driver, whose cell is taken from
# the slow library and would be counted into every input arc.
set vcp_views 1
read_sdc [file join $repo_dir constraints vcp_func.sdc]
set_propagated_clock [all_clocks]

# Extraction
# The flow's extraction rules hold one RC model, so every corner gets the
# same extraction. It is still written once per corner, beside the corner's
# timing model.
set spef_file [file join $views_dir ${top_module}_$corner.spef]
extract_routed $extraction_rules
write_spef $spef_file
read_spef $spef_file
report_parasitic_annotation

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
  [file join $views_dir ${top_module}_$corner.lib]
