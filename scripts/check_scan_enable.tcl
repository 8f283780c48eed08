# Sampled scan enable to every SCE pin, in one test mode at one corner
#
# Bad input: the shift and capture constraints with the sampler's output held
# by case analysis leave every SCE pin untimed, and must end in FAIL (see
# scripts/checks.mk).
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file [setting_from_env VCP_CHECK_DEF [file join $results_dir final.def]]
set spef_file [setting_from_env VCP_CHECK_SPEF ""]
set sdc_dir [setting_from_env VCP_CHECK_SDC_DIR [file join $repo_dir constraints]]
set mode [setting_from_env VCP_CHECK_MODE shift]
set corner [setting_from_env VCP_CHECK_CORNER slow]
set tree_built [setting_from_env VCP_CHECK_TREE_BUILT 0]
set label "$mode mode, $corner corner"

if {!$tree_built} {
  puts "check-scan-enable: N/A in $label, the clock tree is not built yet ([file tail $def_file])"
  exit 0
}
foreach input [list $def_file $spef_file [file join $sdc_dir vcp_$mode.sdc]] {
  if {$input eq "" || ![file exists $input]} {
    puts "check-scan-enable: FAIL missing input '$input' in $label"
    exit 1
  }
}

# Libraries of the corner
source [file join $repo_dir scripts corner_libraries.tcl]
if {![read_corner_libraries $corner]} {
  puts "check-scan-enable: FAIL unknown corner $corner"
  exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

# Constraints of the mode with propagated clocks, 5% on-chip variation, then
# the routed parasitics
set ::clock_tree_built 1
read_sdc [file join $sdc_dir vcp_$mode.sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_spef $spef_file

# Endpoints: the scan enable of every scan flop and the test enable of every
# functional clock gate. The phase gates' test enables are tied low.
set sampler [get_cells -hierarchical *u_clock_ctrl.scan_en_sampled*]
if {[llength $sampler] != 1} {
  puts "check-scan-enable: FAIL [llength $sampler] scan_en samplers in $label"
  exit 1
}
set endpoints {}
foreach pin [get_pins -hierarchical */SCE] {
  if {![string match *u_tck_gate_* [get_full_name $pin]]} {
    lappend endpoints $pin
  }
}
if {[llength $endpoints] < 1000} {
  puts "check-scan-enable: FAIL only [llength $endpoints] SCE pins in $label"
  exit 1
}

# Every endpoint must be reached from the sampler in both checks. A pin that
# case analysis holds has no path and counts as untimed.
set untimed {}
set worst {}
foreach check {max min} {
  set paths [find_timing_paths -path_delay $check -from $sampler -to $endpoints \
    -group_path_count [llength $endpoints] -endpoint_path_count 1 -sort_by_slack]
  set missing [expr {[llength $endpoints] - [llength $paths]}]
  if {$missing > 0} {
    lappend untimed "$missing without a $check path"
    continue
  }
  set path [lindex $paths 0]
  dict set worst $check [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

if {[llength $untimed] > 0} {
  puts "check-scan-enable: FAIL [llength $endpoints] SCE pins in $label, [join $untimed { and }]\
 from [get_full_name $sampler] ([file tail $def_file])"
  exit 1
}

foreach check {max min} {
  lassign [dict get $worst $check] slack endpoint
  report_checks -path_delay $check -from $sampler -to [get_pins $endpoint] -format full_clock_expanded -digits 3
}

lassign [dict get $worst max] setup_slack setup_pin
lassign [dict get $worst min] hold_slack hold_pin
set summary [format "%d SCE pins in %s: setup %.3f ns at %s, hold %.3f ns at %s (%s)" \
  [llength $endpoints] $label $setup_slack $setup_pin $hold_slack $hold_pin [file tail $def_file]]
if {$setup_slack < 0 || $hold_slack < 0} {
  puts "check-scan-enable: FAIL $summary"
  exit 1
}
puts "check-scan-enable: PASS $summary"
