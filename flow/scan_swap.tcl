# Plain flops to scan flops
source [file join [file dirname [info script]] settings.tcl]

read_db [file join $results_dir 4_pdn.odb]

set block [ord::get_db_block]
set db [ord::get_db]

proc excluded {name} {
  foreach pattern $::scan_exclude_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A scan flop has the pins of its plain twin plus SCD and SCE, so a new
# instance takes over every connection and then the old name.
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    [$scan_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  lappend swapped $scan_inst
}

# Tie SCD and SCE low until the chains are stitched
set tie_master [$db findMaster $scan_tie_master]
set tie_count 0
for {set first 0} {$first < [llength $swapped]} {incr first $scan_flops_per_tie} {
  set tie [odb::dbInst_create $block $tie_master "scan_tie_$tie_count"]
  set tie_net [odb::dbNet_create $block "scan_tie_net_$tie_count"]
  [$tie findITerm $scan_tie_pin] connect $tie_net
  foreach flop [lrange $swapped $first [expr {$first + $scan_flops_per_tie - 1}]] {
    [$flop findITerm SCD] connect $tie_net
    [$flop findITerm SCE] connect $tie_net
  }
  incr tie_count
}
global_connect

puts "swapped [llength $swapped] flops to scan flops, with $tie_count tie cells"
puts "kept [llength $kept] flops out of the chains:"
foreach name [lsort $kept] {
  puts "  $name"
}

# Every flop that is not excluded must now be a scan flop
foreach inst [$block getInsts] {
  if {[dict exists $scan_flop_map [[$inst getMaster] getName]] && ![excluded [$inst getName]]} {
    error "flop [$inst getName] was not swapped"
  }
}

write_db [file join $results_dir 5_scan.odb]
write_def [file join $results_dir 5_scan.def]
