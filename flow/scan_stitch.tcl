# Scan chains stitched by location, after global placement
source [file join [file dirname [info script]] settings.tcl]

read_db [file join $results_dir 6_place.odb]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_flop_map]
set group_count 4
set chains_per_group 2

proc excluded {name} {
  foreach pattern $::scan_exclude_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] getName] in $::scan_masters}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc insts_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Group of every flop, from its clock root
# The clock is followed through buffers and clock gates only. An inverter
# would clock its flops on the other edge, which a chain of rising-edge flops
# cannot take, so it stops the stage.
set flop_group [dict create]

proc trace_clock {net group} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend pending [output_net $inst]
      } elseif {[string match sg13g2_slgcp_* $master] && $pin eq "CLK"} {
        lappend pending [output_net $inst]
      } elseif {[string match sg13g2_inv_* $master]} {
        error "inverted clock at [$inst getName]"
      } elseif {$pin eq "CLK" && [is_scan_flop $inst]} {
        dict set ::flop_group [$inst getName] $group
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

for {set group 0} {$group < $group_count} {incr group} {
  foreach inst [insts_matching "u_core.u_clock_ctrl.u_group_mux_$group.*"] {
    trace_clock [output_net $inst] $group
  }
}
# The SPI registers take group 3's test clock through their own multiplexer
set spi_domain [dict create]
foreach inst [insts_matching "u_core.u_clock_ctrl.u_spi_mux.*"] {
  foreach name [trace_clock [output_net $inst] 3] {
    dict set spi_domain $name 1
  }
}

# Scan flops by group
set group_flops [lrepeat $group_count {}]
set unchained {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name] || ![dict exists $flop_group $name]} {
    lappend unchained $inst
    continue
  }
  set group [dict get $flop_group $name]
  lset group_flops $group [concat [lindex $group_flops $group] [list $inst]]
}

set total 0
foreach flops $group_flops {
  incr total [llength $flops]
}
set quarter [expr {($total + $group_count - 1) / $group_count}]
puts "scan flops in groups: $total, at most $quarter in one group"
for {set group 0} {$group < $group_count} {incr group} {
  set count [llength [lindex $group_flops $group]]
  set excess [expr {$count - $quarter}]
  if {$excess > 0} {
    puts "WARNING group $group holds $count scan flops, $excess over the quarter rule"
  } else {
    puts "group $group holds $count scan flops"
  }
}
foreach inst $unchained {
  if {![excluded [$inst getName]]} {
    puts "WARNING scan flop [$inst getName] takes no group clock and stays out of the chains"
  }
}

# Shift order
# Each group is split at its median x into two halves, and the chain whose
# scan_in pad lies further west takes the western half. Inside a half the
# chain starts at the flop nearest its scan_in pad and always goes on to the
# nearest flop not yet taken. Once the clock tree is built, the order inside
# each chain should follow decreasing clock arrival, to ease hold in shift.
proc pad_centre {name} {
  return [centre [$::block findInst $name]]
}

proc nearest_walk {flops start} {
  set left {}
  foreach inst $flops {
    lappend left [concat [centre $inst] [list $inst]]
  }
  lassign $start x y
  set ordered {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend ordered $inst
    set left [lreplace $left $best $best]
  }
  return $ordered
}

set chains {}
for {set group 0} {$group < $group_count} {incr group} {
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
  }}} [lindex $group_flops $group]]
  set half [expr {([llength $by_x] + 1) / 2}]
  set western [lrange $by_x 0 [expr {$half - 1}]]
  set eastern [lrange $by_x $half end]
  set first [expr {$chains_per_group * $group}]
  set second [expr {$first + 1}]
  set first_pad [pad_centre u_pad_scan_in_$first]
  set second_pad [pad_centre u_pad_scan_in_$second]
  if {[lindex $first_pad 0] <= [lindex $second_pad 0]} {
    lappend chains [nearest_walk $western $first_pad]
    lappend chains [nearest_walk $eastern $second_pad]
  } else {
    lappend chains [nearest_walk $eastern $first_pad]
    lappend chains [nearest_walk $western $second_pad]
  }
}

# Chain ends
# In function scan_out repeats the last flop of its chain and is timed on clk,
# so a chain that ends on an SPI flop or a synchronizer stage gives the
# crossing check a path from spi_sck or from a synchronizer to a pin. Such a
# chain has its tail reversed from the ordinary flop where that adds the
# least wire, which changes a single hop.
proc may_end_chain {inst} {
  set name [$inst getName]
  if {[dict exists $::spi_domain $name]} {
    return 0
  }
  foreach pattern $::scan_sync_patterns {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

if {$scan_end_rule} {
  for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
    set chain [lindex $chains $chain_index]
    if {[may_end_chain [lindex $chain end]]} {
      continue
    }
    set last [centre [lindex $chain end]]
    set previous [pad_centre u_pad_scan_in_$chain_index]
    set best -1
    for {set index 0} {$index < [llength $chain]} {incr index} {
      set here [centre [lindex $chain $index]]
      set added [expr {[distance $previous $last] - [distance $previous $here]}]
      if {[may_end_chain [lindex $chain $index]] && ($best < 0 || $added < $best_added)} {
        set best $index
        set best_added $added
      }
      set previous $here
    }
    if {$best < 0} {
      error "chain $chain_index holds no flop that may end it"
    }
    puts [format "chain %d ends on %s instead of %s: %d flops reversed, %.1f um added" \
      $chain_index [string map {\\ {}} [[lindex $chain $best] getName]] [string map {\\ {}} [[lindex $chain end] getName]] \
      [expr {[llength $chain] - $best}] [expr {double($best_added) / $dbu}]]
    lset chains $chain_index [concat [lrange $chain 0 [expr {$best - 1}]] [lreverse [lrange $chain $best end]]]
  }
}

# Swap-stage tie cells off
foreach inst [insts_matching "scan_tie_*"] {
  set net [output_net $inst]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
}

# Scan flops left out of the chains keep SCD and SCE low
set tie_master [$db findMaster $scan_tie_master]
for {set first 0} {$first < [llength $unchained]} {incr first $scan_flops_per_tie} {
  set tie [odb::dbInst_create $block $tie_master "scan_tie_unchained_$first"]
  set tie_net [new_net "scan_tie_unchained_net_$first"]
  [$tie findITerm $scan_tie_pin] connect $tie_net
  set flops [lrange $unchained $first [expr {$first + $scan_flops_per_tie - 1}]]
  lassign [centre [lindex $flops 0]] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  foreach flop $flops {
    [$flop findITerm SCD] connect $tie_net
    [$flop findITerm SCE] connect $tie_net
  }
}

# Scan enable source
# The functional clock gates already take the internal scan enable on their
# SCE pins. Their nets lead back through buffers to the gate that ands the
# sampled scan_en with test_mode.
proc net_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    # Placement repair also buffers with inverter pairs.
    if {![string match sg13g2_inv_* $master]} {
      return $net
    }
    set inner [driver_of [[$inst findITerm A] getNet]]
    if {$inner eq "NULL" || ![string match sg13g2_inv_* [[[$inner getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$inner getInst] findITerm A] getNet]
  }
}

set enable_roots {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && ![string match *u_tck_gate* [$inst getName]]} {
    set root [net_root [[$inst findITerm SCE] getNet]]
    if {$root ni $enable_roots} {
      lappend enable_roots $root
    }
  }
}
if {[llength $enable_roots] != 1} {
  error "functional clock gates take [llength $enable_roots] scan enable nets"
}
set enable_net [lindex $enable_roots 0]
set sampler [lindex [insts_matching "u_core.u_clock_ctrl.scan_en_sampled*"] 0]
set sampled_net [[$sampler findITerm Q] getNet]
set enable_gate [[driver_of $enable_net] getInst]
set from_sampler 0
foreach iterm [$enable_gate getITerms] {
  if {[$iterm getNet] eq $sampled_net} {
    set from_sampler 1
  }
}
if {!$from_sampler} {
  error "scan enable net [$enable_net getName] is not driven from the scan_en sampler"
}
puts "scan enable net [$enable_net getName], driven by [$enable_gate getName]"

# Hold gate at a chain end
# A1 takes the chain, A0 a low tie of its own and S test_mode from its pad,
# so scan_out stays low outside the test modes. The gate sits at the last
# flop, whose functional net then gains no wire to the pad.
set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]

proc hold_gate {chain_index chain_net last_flop} {
  set gate [odb::dbInst_create $::block [$::db findMaster $::scan_hold_gate_master] ${::scan_hold_gate_prefix}gate_$chain_index]
  set tie [odb::dbInst_create $::block [$::db findMaster $::scan_tie_master] ${::scan_hold_gate_prefix}tie_$chain_index]
  set tie_net [new_net ${::scan_hold_gate_prefix}tie_net_$chain_index]
  set gate_net [new_net ${::scan_hold_gate_prefix}net_$chain_index]
  [$tie findITerm $::scan_tie_pin] connect $tie_net
  [$gate findITerm A0] connect $tie_net
  [$gate findITerm A1] connect $chain_net
  [$gate findITerm S] connect $::test_mode_net
  [$gate findITerm X] connect $gate_net
  lassign [centre $last_flop] x y
  foreach inst [list $gate $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $gate_net
}

# Chain wiring
set chain_index 0
set spare_count 0
foreach chain $chains {
  set net [[[$block findInst u_pad_scan_in_$chain_index] findITerm p2c] getNet]
  foreach flop $chain {
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [new_net "scan_chain_net_$spare_count"]
      incr spare_count
      [$flop findITerm Q] connect $net
    }
  }

  # The RTL drives scan_out with a constant. Its buffers and inverters go
  # once the pad input is taken over by the chain.
  set pad_input [[$block findInst u_pad_scan_out_$chain_index] findITerm c2p]
  set old_net [$pad_input getNet]
  $pad_input disconnect
  if {$scan_hold_gates} {
    set net [hold_gate $chain_index $net [lindex $chain end]]
  }
  $pad_input connect $net
  while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set driver [driver_of $old_net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $old_net
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next "NULL"
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set next [[$inst findITerm A] getNet]
    } elseif {![string match sg13g2_tie* $master]} {
      break
    }
    $driver disconnect
    odb::dbNet_destroy $old_net
    if {$next ne "NULL"} {
      [$inst findITerm A] disconnect
    }
    odb::dbInst_destroy $inst
    set old_net $next
  }
  incr chain_index
}

# Scan enable buffer tree
# Loads are cut along the longer side of their bounding box, in proportion
# to the buffers each side needs, until each part has at most the fanout
# limit. Each part gets a buffer at its centre, and the buffers are split
# again one level up.
# the kit's default fanout limit
set fanout_limit 8
set buffer_count 0

proc split_loads {loads} {
  if {[llength $loads] <= $::fanout_limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set parts [expr {([llength $sorted] + $::fanout_limit - 1) / $::fanout_limit}]
  set cut [expr {[llength $sorted] * ($parts / 2) / $parts}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$cut - 1}]]] \
    [split_loads [lrange $sorted $cut end]]]
}

proc buffer_level {loads master_name} {
  set master [$::db findMaster $master_name]
  set inputs {}
  foreach part [split_loads $loads] {
    set x 0
    set y 0
    foreach load $part {
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set x [expr {$x / [llength $part]}]
    set y [expr {$y / [llength $part]}]
    set buffer [odb::dbInst_create $::block $master "scan_enable_buffer_$::buffer_count"]
    set net [new_net "scan_enable_net_$::buffer_count"]
    incr ::buffer_count
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach load $part {
      [lindex $load 0] connect $net
    }
    lappend inputs [list [$buffer findITerm A] $x $y]
  }
  return $inputs
}

set loads {}
foreach chain $chains {
  foreach flop $chain {
    lassign [centre $flop] x y
    lappend loads [list [$flop findITerm SCE] $x $y]
  }
}
# Case analysis holds the enable in func and mbist, and the flow's shift scene
# holds it too, so the ordinary repair leaves its nets alone. The upper levels
# span the die and take strong buffers here, to hold the slew limit on their
# long wires.
set loads [buffer_level $loads sg13g2_buf_2]
set loads [buffer_level $loads sg13g2_buf_4]
while {[llength $loads] > 1} {
  set loads [buffer_level $loads sg13g2_buf_16]
}
[lindex $loads 0 0] connect $enable_net
puts "scan enable tree: $buffer_count buffers over [llength $loads] root"

# Legal sites for the new buffers and ties
detailed_placement
check_placement

# Scan description, one chain after the other in shift order
set description [open [file join $results_dir scan_chains.txt] w]
puts $description "# vcp_chip scan chains in shift order: the first flop takes scan_in, the last drives scan_out"
set chain_index 0
foreach chain $chains {
  set group [expr {$chain_index / $chains_per_group}]
  puts $description "chain $chain_index group $group scan_in\[$chain_index\] scan_out\[$chain_index\] length [llength $chain]"
  set distance 0
  set previous [centre [lindex $chain 0]]
  foreach flop $chain {
    puts $description [string map {\\ {}} [$flop getName]]
    set here [centre $flop]
    incr distance [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }
  puts [format "chain %d: group %d, %d flops, %.1f mm from flop to flop" \
    $chain_index $group [llength $chain] [expr {$distance / 1000.0 / $dbu}]]
  incr chain_index
}
close $description

write_verilog [file join $results_dir 7_stitch.v]
write_db [file join $results_dir 7_stitch.odb]
write_def [file join $results_dir 7_stitch.def]
