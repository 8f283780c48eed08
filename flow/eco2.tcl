# ECO 2: metal-only change on the compact die's routed database that holds
# every scan output low while test_mode is low
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] metal_route.tcl]

set base_dir [setting_from_env VCP_ECO_BASE [file join $repo_dir build vcp_chip_compact]]
set chains_file [setting_from_env VCP_SCAN_CHAINS [file join $base_dir scan_chains.txt]]
set report_dir [file join $results_dir reports]
file mkdir $report_dir
set stage_prefix [file join $report_dir eco2]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db [file join $base_dir 10_final.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The timer sees the functional mode with the exception off and test_mode
# free, so the test_mode branch and the gates' outputs get slews of their own.
set ::clock_tree_built 1
set ::scan_out_follows_chain 0
read_sdc [file join $repo_dir constraints vcp_func.sdc]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports test_mode]
use_extraction_rules $extraction_rules
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# ---------------------------------------------------------------------------
# The change, per chain n: scan_out[n] = test_mode ? chain end : 0
#
# A spare MUX2 keeps A0 on its cluster's low tie, takes test_mode on S and
# the net that drives the pad today on A1, and drives the pad. Where no MUX2
# is free within reach of the route, a NAND2 and an INV of one cluster do
# the same. The gate goes where it lengthens the route from the pad net's
# driver to the pad least, so a pad on a net of its own keeps it, and a pad
# on a functional net leaves that net near its driver. Among spares that
# lengthen it alike, the one nearer the pad wins: each micron from the gate
# to the pad counts a quarter micron of detour, because a spare MUX2 drives
# the pad's long wire worse than most of the drivers that drive it today.
# ---------------------------------------------------------------------------
set chain_count 8
set gate_reach 250.0
set pad_wire_weight 0.25
set eco_net_prefix eco2_
set slew_margin 0.30
set cap_margin 0.30
set max_fanout 8

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $name"
  }
  return $inst
}

# Chain ends from the scan chain description
set chain_end [dict create]
set file [open $chains_file r]
set chain ""
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {$chain ne "" && [string trim $line] ne "" && ![string match #* $line]} {
    dict set chain_end $chain [string trim $line]
  }
}
close $file
if {[dict size $chain_end] != $chain_count} {
  error "eco2: [dict size $chain_end] chains in $chains_file, expected $chain_count"
}

# Each pad's net, traced back through buffers and inverter pairs to the
# chain's last flop
set pad_net [dict create]
set pad_pin [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set iterm [[find_inst u_pad_scan_out_$chain] findITerm c2p]
  set net [$iterm getNet]
  dict set pad_net $chain $net
  dict set pad_pin $chain $iterm
  set inversions 0
  set trace $net
  while 1 {
    set driver [net_driver $trace]
    if {$driver eq "NULL"} {
      error "eco2: scan_out\[$chain\] has no driver behind [plain_name [$trace getName]]"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      incr inversions [string match sg13g2_inv_* $master]
      set trace [[[$driver getInst] findITerm A] getNet]
      continue
    }
    break
  }
  set flop [plain_name [[$driver getInst] getName]]
  if {$flop ne [dict get $chain_end $chain] || $inversions % 2 != 0} {
    error "eco2: scan_out\[$chain\] is driven by $flop with $inversions inversions, the description ends the chain on [dict get $chain_end $chain]"
  }
}
puts "eco2: the eight pads follow the chain ends of the description"

# ---------------------------------------------------------------------------
# Free spares by cluster: a spare whose output drives nothing
# ---------------------------------------------------------------------------
set free [dict create]
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {![regexp "^${spare_prefix}(\\d+)_" $name -> cluster] || [string match ${spare_prefix}*_tie_* $name]} {
    continue
  }
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driving 1
    }
  }
  if {!$driving} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
puts "eco2: free spares [lsort [lmap {master insts} $free {string cat $master " " [llength $insts]}]]"

proc cluster_of {inst} {
  regexp "^$::spare_prefix\(\\d+\)_" [plain_name [$inst getName]] -> cluster
  return $cluster
}

proc take_spare {master inst} {
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
}

# ---------------------------------------------------------------------------
# Gates: the cheapest MUX2 of any open chain first, then the next
# ---------------------------------------------------------------------------
proc detour {chain point} {
  set start [iterm_point [net_driver [dict get $::pad_net $chain]]]
  set end [iterm_point [dict get $::pad_pin $chain]]
  return [expr {[manhattan $start $point] + [manhattan $point $end] - [manhattan $start $end]}]
}

proc gate_cost {chain point} {
  set end [iterm_point [dict get $::pad_pin $chain]]
  return [expr {[detour $chain $point] + $::pad_wire_weight * [manhattan $point $end]}]
}

set gates [dict create]
set open_chains [lsort -integer [dict keys $chain_end]]
while {[llength $open_chains] > 0} {
  set best ""
  foreach chain $open_chains {
    foreach inst [dict get $free sg13g2_mux2_1] {
      if {[detour $chain [centre $inst]] > $gate_reach} {
        continue
      }
      set cost [gate_cost $chain [centre $inst]]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $inst]
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best cost chain inst
  take_spare sg13g2_mux2_1 $inst
  dict set gates $chain [list mux2 $inst [detour $chain [centre $inst]]]
  set open_chains [lsearch -all -inline -not -exact $open_chains $chain]
}

# The NAND2 and INV form where no MUX2 is within reach
foreach chain $open_chains {
  set best ""
  foreach nand [dict get $free sg13g2_nand2_2] {
    foreach inv [dict get $free sg13g2_inv_2] {
      if {[cluster_of $nand] != [cluster_of $inv]} {
        continue
      }
      set cost [gate_cost $chain [centre $nand]]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $nand $inv]
      }
    }
  }
  set mux_cost ""
  foreach inst [dict get $free sg13g2_mux2_1] {
    set cost [gate_cost $chain [centre $inst]]
    if {$mux_cost eq "" || $cost < [lindex $mux_cost 0]} {
      set mux_cost [list $cost $inst]
    }
  }
  if {$best ne "" && ($mux_cost eq "" || [lindex $best 0] < [lindex $mux_cost 0])} {
    lassign $best cost nand inv
    take_spare sg13g2_nand2_2 $nand
    take_spare sg13g2_inv_2 $inv
    dict set gates $chain [list nand2_inv [list $nand $inv] [detour $chain [centre $nand]]]
  } elseif {$mux_cost ne ""} {
    lassign $mux_cost cost inst
    take_spare sg13g2_mux2_1 $inst
    dict set gates $chain [list mux2 $inst [detour $chain [centre $inst]]]
  } else {
    error "eco2: no free MUX2, or NAND2 and INV of one cluster, for scan_out\[$chain\]"
  }
}

# ---------------------------------------------------------------------------
# Metal-only edit
#
# The spares and their tie nets carry dont_touch, which is lifted for the
# edit and the routing, and set again at the end. Every net whose pins
# change loses its wires and is routed again.
# ---------------------------------------------------------------------------
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set held {}
set touched {}
proc lift {inst} {
  lappend ::held $inst
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ::held [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $::eco_net_prefix$name]
  $net setSigType SIGNAL
  return $net
}

# Select inputs, filled in below by the test_mode branch. The points are
# what the timing before and after the change looks at.
set select_pins {}
set used {}
set points {}
set report [open $stage_prefix.gates.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [dict get $gates $chain] form cells cost
  set old_net [dict get $pad_net $chain]
  set output_net [new_net scan_out_$chain]
  move_pin [dict get $pad_pin $chain] $output_net
  if {$form eq "mux2"} {
    set mux $cells
    lift $mux
    set tie [[[$mux findITerm A0] getNet] getName]
    if {![string match ${spare_prefix}*_tie_low_net_* $tie]} {
      error "eco2: [plain_name [$mux getName]]/A0 is on $tie, not on its cluster's low tie"
    }
    move_pin [$mux findITerm A1] $old_net
    lappend select_pins [$mux findITerm S]
    move_pin [$mux findITerm X] $output_net
    lappend used [list [plain_name [$mux getName]] scan_out_$chain mux2]
  } else {
    lassign $cells nand inv
    lift $nand
    lift $inv
    set inverted_net [new_net scan_out_${chain}_n]
    move_pin [$nand findITerm A] $old_net
    lappend select_pins [$nand findITerm B]
    move_pin [$nand findITerm Y] $inverted_net
    move_pin [$inv findITerm A] $inverted_net
    move_pin [$inv findITerm Y] $output_net
    lappend used [list [plain_name [$nand getName]] scan_out_${chain}_n nand2] [list [plain_name [$inv getName]] scan_out_$chain inv]
  }
  set loads {}
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match ${spare_prefix}* [plain_name [$inst getName]]]} {
      continue
    }
    lappend loads "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      lappend points [list output [[[$inst findITerm pad] getNet] getName]]
    } else {
      lappend points [list load "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set pad [[dict get $pad_pin $chain] getInst]
  lappend points [list scan [[[$pad findITerm pad] getNet] getName]]
  puts $report [format "scan_out\[%d\] %-9s %-34s at (%4.0f, %4.0f), detour %5.1f um, %4.0f um from the pad, on %s (now %s)" $chain $form \
    [join [lmap cell $cells {plain_name [$cell getName]}] " "] {*}[centre [lindex $cells 0]] $cost \
    [manhattan [centre [lindex $cells 0]] [iterm_point [dict get $pad_pin $chain]]] [plain_name [$old_net getName]] [join $loads ", "]]
}

# ---------------------------------------------------------------------------
# test_mode branch
#
# Case analysis holds test_mode in every mode, so the flow's repair never
# sees this net. It is built from spare BUF4s against the Liberty limits
# with the flow's 30% margin for held nets and the kit's fanout of 8: first
# one BUF4 at the test_mode pad for all selects, then a root BUF4 there
# feeding two, three or four group BUF4s, each near its selects in x order.
# Each try is judged on placement estimates and taken back if it misses.
# ---------------------------------------------------------------------------
set tap_net [[[find_inst u_pad_test_mode] findITerm p2c] getNet]
set tap_point [iterm_point [[find_inst u_pad_test_mode] findITerm p2c]]

proc nearest_buffer {point} {
  set best ""
  foreach inst [dict get $::free sg13g2_buf_4] {
    set distance [manhattan [centre $inst] $point]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "eco2: no free BUF4 left for the test_mode branch"
  }
  return [lindex $best 1]
}

# Worst slew, capacitance and fanout on a net against its limits, from the
# timer's limit report
proc net_limits {net} {
  set file [file join $::report_dir eco2_limits.tmp]
  report_check_types -max_slew -max_capacitance -max_fanout -net [get_nets [$net getName]] -verbose -digits 4 > $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  file delete $file
  set result [dict create]
  foreach {kind key value_key} {slew "max slew" slew capacitance "max capacitance" capacitance} {
    if {[regexp "$key\\s+(\[0-9.\]+)\\s+$value_key\\s+(\[0-9.\]+)" $text -> limit value]} {
      dict set result $kind [list $value $limit]
    } else {
      error "eco2: no $kind check reported for [plain_name [$net getName]]"
    }
  }
  set fanout 0
  foreach iterm [$net getITerms] {
    incr fanout [$iterm isInputSignal]
  }
  dict set result fanout [list $fanout $::max_fanout]
  return $result
}

proc limits_met {net slew_margin cap_margin} {
  set limits [net_limits $net]
  lassign [dict get $limits slew] slew slew_limit
  lassign [dict get $limits capacitance] capacitance cap_limit
  lassign [dict get $limits fanout] fanout fanout_limit
  set met [expr {$slew <= (1.0 - $slew_margin) * $slew_limit && $capacitance <= (1.0 - $cap_margin) * $cap_limit \
    && $fanout <= $fanout_limit}]
  return [list $met [format "%-28s slew %.3f of %.3f ns, capacitance %.3f of %.3f pF, fanout %d of %d" \
    [plain_name [$net getName]] $slew $slew_limit $capacitance $cap_limit $fanout $fanout_limit]]
}

proc build_branch {group_count} {
  set buffers {}
  set nets {}
  set root [nearest_buffer $::tap_point]
  take_spare sg13g2_buf_4 $root
  lift $root
  lappend buffers $root root
  move_pin [$root findITerm A] $::tap_net
  set root_net [new_net test_mode]
  move_pin [$root findITerm X] $root_net
  lappend nets $root_net
  if {$group_count == 0} {
    foreach pin $::select_pins {
      move_pin $pin $root_net
    }
    return [list $buffers $nets]
  }
  set sorted [lsort -real -index 0 [lmap pin $::select_pins {list [lindex [iterm_point $pin] 0] $pin}]]
  set size [expr {int(ceil(double([llength $sorted]) / $group_count))}]
  for {set group 0} {$group < $group_count} {incr group} {
    set members [lmap entry [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 1}]
    if {[llength $members] == 0} {
      continue
    }
    set points [lmap pin $members {iterm_point $pin}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set buffer [nearest_buffer [list $x $y]]
    take_spare sg13g2_buf_4 $buffer
    lift $buffer
    lappend buffers $buffer "group $group"
    move_pin [$buffer findITerm A] $root_net
    set group_net [new_net test_mode_$group]
    move_pin [$buffer findITerm X] $group_net
    lappend nets $group_net
    foreach pin $members {
      move_pin $pin $group_net
    }
  }
  return [list $buffers $nets]
}

# Takes a try back: the BUF4s return to their ties and the free list, the
# selects are left open for the next try
proc undo_branch {buffers nets} {
  foreach {buffer role} $buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex [dict get $::tie_of_buffer $buffer] 0]
    [$buffer findITerm X] disconnect
    dict lappend ::free sg13g2_buf_4 $buffer
  }
  foreach pin $::select_pins {
    $pin disconnect
  }
  foreach net $nets {
    set ::touched [lsearch -all -inline -not -exact $::touched $net]
    odb::dbNet_destroy $net
  }
}

set tie_of_buffer [dict create]
foreach inst [dict get $free sg13g2_buf_4] {
  dict set tie_of_buffer $inst [list [[$inst findITerm A] getNet]]
}

# The selects' tie nets are kept for the route, and the selects leave them
set select_ties {}
foreach pin $select_pins {
  lappend select_ties [$pin getNet]
  lappend touched [$pin getNet]
  $pin disconnect
}

set branch ""
foreach group_count {0 2 3 4} {
  lassign [build_branch $group_count] buffers nets
  estimate_parasitics -placement
  set lines {}
  set met 1
  foreach net [concat [list $tap_net] $nets] {
    lassign [limits_met $net $slew_margin $cap_margin] net_met line
    set met [expr {$met && $net_met}]
    lappend lines $line
  }
  puts "eco2: test_mode branch with [expr {$group_count == 0 ? "one BUF4" : "a root and $group_count group BUF4s"}], estimated:"
  foreach line $lines {
    puts "  $line"
  }
  if {$met} {
    set branch [list $buffers $nets]
    break
  }
  undo_branch $buffers $nets
}
if {$branch eq ""} {
  error "eco2: no test_mode branch of spare BUF4s meets the limits with the 30% margin; the change needs a cell that no spare gives"
}
lassign $branch buffers branch_nets
foreach {buffer role} $buffers {
  lappend used [list [plain_name [$buffer getName]] "test_mode $role" buf4]
}
foreach {buffer role} $buffers {
  puts $report [format "test_mode %-10s %-22s at (%.0f, %.0f)" $role [plain_name [$buffer getName]] {*}[centre $buffer]]
}
close $report

set points_list [open $stage_prefix.points.txt w]
foreach point $points {
  puts $points_list $point
}
close $points_list

set used_list [open [file join $results_dir eco2_spares.txt] w]
foreach entry $used {
  puts $used_list [join $entry " "]
}
close $used_list

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set report [open $stage_prefix.nets.rpt w]
foreach net $touched {
  puts $report [plain_name [$net getName]]
}
close $report
puts "eco2: [llength $touched] nets are routed again, [llength [lsearch -all [lmap net $touched {plain_name [$net getName]}] ${eco_net_prefix}*]] of them new"

route_metal_change eco2 $held

# ---------------------------------------------------------------------------
# Extracted limits of every new net: the test_mode branch with the 30%
# margin, the gates' outputs against the Liberty limits that sign-off holds
# ---------------------------------------------------------------------------
extract_routed $extraction_rules
write_spef [file join $results_dir eco2.spef]
read_spef [file join $results_dir eco2.spef]

set report [open $stage_prefix.limits.rpt w]
set missed {}
foreach net [concat [list $tap_net] $branch_nets] {
  lassign [limits_met $net $slew_margin $cap_margin] met line
  puts $report "held  $line"
  if {!$met} {
    lappend missed $line
  }
}
foreach net [$block getNets] {
  if {[string match ${eco_net_prefix}scan_out_* [$net getName]]} {
    lassign [limits_met $net 0.0 0.0] met line
    puts $report "gate  $line"
    if {!$met} {
      lappend missed $line
    }
  }
}
close $report
if {[llength $missed] > 0} {
  error "eco2: extracted nets over their limits: [join $missed {; }]"
}
puts "eco2: every new net within its limits, in $stage_prefix.limits.rpt"

write_db [file join $results_dir eco2_final.odb]
write_def [file join $results_dir final.def]
write_verilog [file join $results_dir final.v]
