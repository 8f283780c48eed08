# Constraints of one mode as the timer reads them, for the finished chip
source [file join [file dirname [info script]] settings.tcl]

set views_dir [setting_from_env VCP_VIEWS [file join $repo_dir build views]]
file mkdir $views_dir

foreach lib $slow_libs {
  read_liberty $lib
}
read_db [setting_from_env VCP_FINAL_DB [file join $results_dir 10_final.odb]]

# Without the board driver, which names a cell of the slow library. The
# clocks are propagated, because the views describe the routed clock trees.
set vcp_views 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

write_sdc [file join $views_dir ${top_module}_$timing_mode.sdc]
