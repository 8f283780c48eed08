# Delays of a routed layout at one corner, as SDF for the timed shift simulation
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file [setting_from_env VCP_CHECK_DEF [file join $results_dir final.def]]
set spef_file [setting_from_env VCP_CHECK_SPEF [file join $results_dir 9_route.spef]]
set corner [setting_from_env VCP_CHECK_CORNER fast]
set sdf_file [setting_from_env VCP_SDF ""]

foreach input [list $def_file $spef_file] {
  if {![file exists $input]} {
    puts "write-sdf: FAIL missing input '$input'"
    exit 1
  }
}
if {$sdf_file eq ""} {
  puts "write-sdf: FAIL no output named in VCP_SDF"
  exit 1
}

# Libraries of the corner
source [file join $repo_dir scripts corner_libraries.tcl]
if {![read_corner_libraries $corner]} {
  puts "write-sdf: FAIL unknown corner $corner"
  exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

# Shift constraints with propagated clocks, then the routed parasitics. The
# constraints set the slews at the ports.
set ::clock_tree_built 1
read_sdc [file join $repo_dir constraints vcp_shift.sdc]
set_propagated_clock [all_clocks]
read_spef $spef_file

# Arcs that case analysis turns off (test_mode, mbist_en) get their delays
# too. Without that, about 4,800 of them are written as zero.
file mkdir [file dirname $sdf_file]
write_sdf -divider . -digits 4 -compute_unused_arcs $sdf_file

# Scan enable tree
# The pins between the scan_en sampler and every SCE pin, with the sampler's
# clock pin, for the bad input of the timed simulation. The tck phase gates'
# own test enables are tied low and left out.
set enable_pins_file [setting_from_env VCP_ENABLE_PINS ""]
if {$enable_pins_file ne ""} {
  set sampler [get_cells -hierarchical *u_clock_ctrl.scan_en_sampled*]
  if {[llength $sampler] != 1} {
    puts "write-sdf: FAIL [llength $sampler] scan_en samplers"
    exit 1
  }
  set scan_enables {}
  foreach pin [get_pins -hierarchical */SCE] {
    if {![string match *u_tck_gate_* [get_full_name $pin]]} {
      lappend scan_enables $pin
    }
  }
  set feeding {}
  foreach pin [get_fanin -to $scan_enables -trace_arcs all] {
    dict set feeding [get_full_name $pin] 1
  }
  set tree_pins [list [get_full_name [get_pins -of_objects $sampler -filter "name == CLK"]]]
  foreach pin [get_fanout -from [get_pins -of_objects $sampler -filter "name == Q"] -trace_arcs all] {
    if {[dict exists $feeding [get_full_name $pin]]} {
      lappend tree_pins [get_full_name $pin]
    }
  }
  set channel [open $enable_pins_file w]
  puts $channel [join $tree_pins "\n"]
  close $channel
  puts [format "write-sdf: scan enable tree of %d pins to %d SCE pins in %s" [llength $tree_pins] [llength $scan_enables] $enable_pins_file]
}

puts [format "write-sdf: PASS %s corner, %s from %s and %s" $corner $sdf_file [file tail $def_file] [file tail $spef_file]]
