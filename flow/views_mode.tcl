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
# A layout that holds scan_out low writes its constraints with the scan_out
# exception off, as its sign-off reads them.
set vcp_views 1
set ::scan_out_follows_chain [setting_from_env VCP_SCAN_OUT_FOLLOWS_CHAIN 1]
read_sdc $sdc_file
set_propagated_clock [all_clocks]

write_sdc [file join $views_dir ${top_module}_$timing_mode.sdc]
