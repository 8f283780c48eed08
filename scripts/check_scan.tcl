# Stitched or final design against the scan targets
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file [setting_from_env VCP_DEF [file join $results_dir 7_stitch.def]]
set description_file [setting_from_env VCP_SCAN_CHAINS [file join $results_dir scan_chains.txt]]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set scan_masters [dict values $scan_flop_map]
set plain_masters [dict keys $scan_flop_map]
set group_count 4
set chain_count 8
set failures 0

# Hold gate mode, for the final DEF of the metal-only change that holds the
# scan outputs low outside test mode. Timing repair has put delay cells and
# inverter pairs into its chains, and each pad hangs on a spare hold gate.
# A layout whose scan insertion places the gates is checked in this mode on
# every DEF, and its gates carry the stitch's names instead of the spares'.
set hold_gate_mode [expr {[setting_from_env VCP_SCAN_HOLD_GATE $scan_hold_gates] eq "1"}]
set hold_gate_prefix [expr {$scan_hold_gates ? $scan_hold_gate_prefix : $spare_prefix}]
set buffer_patterns {sg13g2_buf_*}
set inverter_patterns {}
if {$hold_gate_mode} {
  lappend buffer_patterns sg13g2_dlygate*
  lappend inverter_patterns sg13g2_inv_*
}

proc result {passed message} {
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc excluded {name} {
  foreach pattern $::scan_exclude_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The first driver behind a net that is neither a buffer nor, where allowed,
# an inverter, with the number of inverters passed
proc source_of {net {inverters {}}} {
  set driver NULL
  set inversions 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [master_of [$driver getInst]]
    if {[matches $inverters $master]} {
      incr inversions
    } elseif {![matches $::buffer_patterns $master]} {
      break
    }
    set net [pin_net [$driver getInst] A]
  }
  return [list $driver $inversions]
}

proc driver_behind_buffers {net} {
  return [lindex [source_of $net] 0]
}

# Scan flops and scan_out pads fed by a net through buffers, inverters and
# the spare hold gates, each with the number of inversions on the way
proc chain_loads {net} {
  set loads {}
  set pending [list $net 0]
  set visited [dict create]
  while {[llength $pending] > 0} {
    lassign [lrange $pending end-1 end] net inversions
    set pending [lrange $pending 0 end-2]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [master_of $inst]
      set pin [[$iterm getMTerm] getName]
      set spare [string match ${::hold_gate_prefix}* $name]
      if {$pin eq "SCD" && $master in $::scan_masters} {
        lappend loads $inst $inversions
      } elseif {$pin eq "c2p" && [string match u_pad_scan_out_* $name]} {
        lappend loads $inst $inversions
      } elseif {$pin eq "A" && [matches $::buffer_patterns $master]} {
        lappend pending [pin_net $inst X] $inversions
      } elseif {$pin eq "A" && [matches $::inverter_patterns $master]} {
        lappend pending [pin_net $inst Y] [expr {$inversions + 1}]
      } elseif {$spare && $pin eq "A1" && [string match sg13g2_mux2_* $master]} {
        lappend pending [pin_net $inst X] $inversions
      } elseif {$spare && $pin in {A B} && [string match sg13g2_nand2_* $master]} {
        lappend pending [pin_net $inst Y] [expr {$inversions + 1}]
      }
    }
  }
  return $loads
}

# Groups from the clock roots, through buffers and clock gates
set flop_group [dict create]
set roots {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend roots "u_core.u_clock_ctrl.u_group_mux_$group.*" $group
}
set spi_root "u_core.u_clock_ctrl.u_spi_mux.*"
lappend roots $spi_root 3
set spi_domain [dict create]

foreach {pattern group} $roots {
  set pending {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend pending [pin_net $inst X]
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [master_of $inst]
      set pin [[$iterm getMTerm] getName]
      if {[matches $buffer_patterns $master] && $pin eq "A"} {
        lappend pending [pin_net $inst X]
      } elseif {[matches $inverter_patterns $master] && $pin eq "A"} {
        lappend pending [pin_net $inst Y]
      } elseif {[string match sg13g2_slgcp_* $master] && $pin eq "CLK"} {
        lappend pending [pin_net $inst GCLK]
      } elseif {$pin eq "CLK"} {
        dict set flop_group [$inst getName] $group
        if {$pattern eq $spi_root} {
          dict set spi_domain [$inst getName] 1
        }
      }
    }
  }
}

# Chains traced from each scan_in pad to a scan_out pad
set chains {}
set chain_of [dict create]
set traced 1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops {}
  set net [pin_net [$block findInst u_pad_scan_in_$chain] p2c]
  set end_pad ""
  while {$net ne "NULL" && $end_pad eq ""} {
    set next {}
    if {$hold_gate_mode} {
      set inverted [dict create]
      foreach {inst inversions} [chain_loads $net] {
        dict set inverted $inst [expr {$inversions % 2}]
        if {[master_of $inst] in $scan_masters} {
          lappend next $inst
        } else {
          set end_pad [$inst getName]
          set end_inst $inst
        }
      }
      set reached [expr {$end_pad ne "" ? $end_inst : [lindex $next 0]}]
      if {[llength $next] + ($end_pad ne "") > 0 && [dict get $inverted $reached]} {
        puts "  chain $chain passes an odd number of inverters before [plain_name [$reached getName]]"
        set traced 0
      }
    } else {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [master_of $inst] in $scan_masters} {
          lappend next $inst
        } elseif {$pin eq "c2p" && [string match u_pad_scan_out_* [$inst getName]]} {
          set end_pad [$inst getName]
        }
      }
    }
    if {$end_pad ne ""} {
      break
    }
    if {[llength $next] != 1} {
      puts "  chain $chain branches or stops after [llength $flops] flops"
      set traced 0
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chain_of [$flop getName]]} {
      puts "  chain $chain meets [plain_name [$flop getName]] a second time"
      set traced 0
      break
    }
    dict set chain_of [$flop getName] $chain
    lappend flops $flop
    set net [pin_net $flop Q]
  }
  if {$end_pad ne "u_pad_scan_out_$chain"} {
    puts "  chain $chain from scan_in\[$chain\] ends at [expr {$end_pad eq "" ? "no pad" : $end_pad}]"
    set traced 0
  }
  lappend chains $flops
}
result $traced "eight chains, each from scan_in\[k\] to scan_out\[k\]"

# One group a chain, chains 2N and 2N+1 in group N
set grouped 1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [expr {$chain / 2}]
  set groups {}
  foreach flop [lindex $chains $chain] {
    set name [$flop getName]
    set group [expr {[dict exists $flop_group $name] ? [dict get $flop_group $name] : "none"}]
    if {$group ni $groups} {
      lappend groups $group
    }
  }
  if {$groups ne [list $expected]} {
    puts "  chain $chain holds flops of groups [lsort $groups], expected group $expected"
    set grouped 0
  }
}
result $grouped "every chain holds flops of its own group only"

set balanced 1
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [llength [lindex $chains $chain]]
}
for {set group 0} {$group < $group_count} {incr group} {
  set first [lindex $lengths [expr {2 * $group}]]
  set second [lindex $lengths [expr {2 * $group + 1}]]
  if {abs($first - $second) > 1} {
    set balanced 0
  }
}
result $balanced "the two chains of each group differ by at most one flop (lengths $lengths)"

# Chain ends: the flop behind each scan_out pad, through buffers, is never in
# the SPI domain. Synchronizer stages count too where the outline's stitch
# keeps them off the ends. Release 1.1's frozen layout ends chain 6 on the
# second stage of the output reset synchronizer, a core clock flop.
set bad_ends 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$hold_gate_mode} {
    # The pad hangs on its hold gate, so the end is the last traced flop
    set end_flop [lindex $chains $chain end]
  } else {
    set driver [driver_behind_buffers [pin_net [$block findInst u_pad_scan_out_$chain] c2p]]
    set end_flop [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
  }
  if {$end_flop eq ""} {
    puts "  scan_out\[$chain\] has no driver"
    incr bad_ends
    continue
  }
  set name [$end_flop getName]
  set reason ""
  if {[dict exists $spi_domain $name]} {
    set reason "in the SPI domain"
  }
  foreach pattern $scan_sync_patterns {
    if {$scan_end_rule && [string match $pattern $name]} {
      set reason "a synchronizer stage"
    }
  }
  if {$reason ne ""} {
    puts "  chain $chain ends on [plain_name $name], $reason"
    incr bad_ends
  }
}
result [expr {$bad_ends == 0 && [dict size $spi_domain] > 0}] \
  "no chain ends on an SPI flop[expr {$scan_end_rule ? " or a synchronizer stage" : ""}] ($bad_ends do, [dict size $spi_domain] flops in the SPI domain)"

# Quarter rule over the scan flops in the groups
set counts [lrepeat $group_count 0]
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[master_of $inst] in $scan_masters && ![excluded $name] && [dict exists $flop_group $name]} {
    set group [dict get $flop_group $name]
    lset counts $group [expr {[lindex $counts $group] + 1}]
    incr total
  }
}
set quarter [expr {($total + $group_count - 1) / $group_count}]
set largest [tcl::mathfunc::max {*}$counts]
result [expr {$largest <= $quarter}] \
  "largest group $largest of $total scan flops, limit $quarter (groups $counts)"

# Every flop outside the exclusion list in exactly one chain
set missing {}
set misplaced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [master_of $inst]
  if {$master ni $scan_masters && $master ni $plain_masters} {
    continue
  }
  if {[excluded $name]} {
    if {[dict exists $chain_of $name]} {
      lappend misplaced [plain_name $name]
    }
  } elseif {![dict exists $chain_of $name]} {
    lappend missing [plain_name $name]
  }
}
foreach name [lrange $missing 0 9] {
  puts "  not in a chain: $name"
}
foreach name $misplaced {
  puts "  excluded but in a chain: $name"
}
result [expr {[llength $missing] == 0 && [llength $misplaced] == 0}] \
  "every flop outside the exclusion list in exactly one chain ([llength $missing] missing, [llength $misplaced] excluded flops chained)"

# Scan enable: every SE pin reaches, through buffers, the gate fed by the
# scan_en sampler
set sampled_net NULL
foreach inst [$block getInsts] {
  if {[string match u_core.u_clock_ctrl.scan_en_sampled* [$inst getName]]} {
    set sampled_net [pin_net $inst Q]
  }
}
set enable_roots [dict create]
foreach flops $chains {
  foreach flop $flops {
    lassign [source_of [pin_net $flop SCE] $inverter_patterns] driver inversions
    dict set enable_roots [expr {$driver eq "NULL" || $inversions % 2 ? "none" : [[$driver getInst] getName]}] 1
  }
}
set from_sampler 0
if {[dict size $enable_roots] == 1 && [dict keys $enable_roots] ne "none" && $sampled_net ne "NULL"} {
  set gate [$block findInst [dict keys $enable_roots]]
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] eq $sampled_net && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      set from_sampler 1
    }
  }
}
result $from_sampler "every SE pin takes the internal scan enable (from [join [lmap root [dict keys $enable_roots] {plain_name $root}] {, }])"

# The description must list the traced chains in shift order
set described_length [dict create]
set described_flops [dict create]
set description [open $description_file]
set chain ""
while {[gets $description line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) group (\d+) .* length (\d+)$} $line -> chain group length]} {
    dict set described_length $chain $length
    dict set described_flops $chain {}
  } else {
    dict lappend described_flops $chain $line
  }
}
close $description
set matching 1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set names [lmap flop [lindex $chains $chain] {plain_name [$flop getName]}]
  if {![dict exists $described_length $chain]} {
    puts "  chain $chain is not described"
    set matching 0
  } elseif {[dict get $described_length $chain] != [llength $names] || [dict get $described_flops $chain] ne $names} {
    puts "  chain $chain: described length [dict get $described_length $chain], traced [llength $names]"
    set matching 0
  }
}
result $matching "scan description lists every chain in its traced order"

# Hold gates on the scan outputs, a spare MUX2 or a spare NAND2 and INV
# that passes the chain end while test_mode is high and gives 0 while it is
# low
# Where the stitch placed the gates, timing repair came after it and may
# have put inverter pairs on the gate's output and on its select.
if {$hold_gate_mode} {
  set paired_inverters [expr {$scan_hold_gates ? $inverter_patterns : {}}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set reasons {}
    set gate ""
    lassign [source_of [pin_net [$block findInst u_pad_scan_out_$chain] c2p] $paired_inverters] driver pad_inversions
    if {$pad_inversions % 2} {
      lappend reasons "passes an odd number of inverters to its pad"
    }
    set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    set spare [expr {$driver_inst ne "NULL" && [string match ${hold_gate_prefix}* [$driver_inst getName]]}]
    if {$spare && [string match sg13g2_mux2_* [master_of $driver_inst]]} {
      set gate $driver_inst
      set form MUX2
      set select_pins {S}
      set chain_pins {A1}
    } elseif {$spare && [string match sg13g2_inv_* [master_of $driver_inst]]} {
      set nand [driver_behind_buffers [pin_net $driver_inst A]]
      if {$nand ne "NULL" && [string match ${hold_gate_prefix}* [[$nand getInst] getName]] \
          && [string match sg13g2_nand2_* [master_of [$nand getInst]]]} {
        set gate [$nand getInst]
        set form "NAND2 and INV"
        set select_pins {A B}
        set chain_pins {A B}
      }
    }

    if {$gate eq ""} {
      if {$driver_inst eq "NULL"} {
        lappend reasons "has no hold gate and no driver"
      } else {
        lappend reasons "has no hold gate, it is driven by [plain_name [$driver_inst getName]] ([master_of $driver_inst])"
      }
    } else {
      # Select: test_mode through buffers, and inverter pairs where allowed
      set select ""
      set select_sources {}
      foreach pin $select_pins {
        lassign [source_of [pin_net $gate $pin] $paired_inverters] source select_inversions
        if {$source ne "NULL" && [[$source getInst] getName] eq "u_pad_test_mode" && [[$source getMTerm] getName] eq "p2c" \
            && $select_inversions % 2 == 0} {
          set select $pin
          break
        }
        lappend select_sources "$pin from [expr {$source eq "NULL" ? "no driver" : [plain_name [[$source getInst] getName]]}]"
      }
      if {$select eq ""} {
        lappend reasons "select is not test_mode ([join $select_sources {, }])"
      } elseif {$form ne "MUX2"} {
        set chain_pins [lsearch -all -inline -not -exact $chain_pins $select]
      }

      # Constant input of the MUX2 on a low tie
      if {$form eq "MUX2"} {
        set constant_net [pin_net $gate A0]
        set tie [expr {$constant_net eq "NULL" ? "NULL" : [driver_of $constant_net]}]
        if {$constant_net eq "NULL"} {
          lappend reasons "constant input A0 is unconnected"
        } elseif {$tie eq "NULL"} {
          lappend reasons "constant input A0 is not tied low, its net [plain_name [$constant_net getName]] has no driver"
        } elseif {[master_of [$tie getInst]] ne "sg13g2_tielo"} {
          lappend reasons "constant input A0 is not tied low, it is driven by [plain_name [[$tie getInst] getName]] ([master_of [$tie getInst]])"
        }
      }

      # Chain input from the described last flop, inverters in pairs
      set last_flop [expr {[dict exists $described_flops $chain] ? [lindex [dict get $described_flops $chain] end] : ""}]
      if {[llength $chain_pins] == 1} {
        set pin [lindex $chain_pins 0]
        lassign [source_of [pin_net $gate $pin] $inverter_patterns] source inversions
        if {$source eq "NULL"} {
          lappend reasons "chain input $pin has no driver"
        } elseif {[plain_name [[$source getInst] getName]] ne $last_flop || [[$source getMTerm] getName] ne "Q"} {
          set found "[plain_name [[$source getInst] getName]] [[$source getMTerm] getName]"
          lappend reasons "chain input $pin comes from $found, not from the chain end [expr {$last_flop eq "" ? "(undescribed)" : $last_flop}]"
        } elseif {$inversions % 2} {
          lappend reasons "chain input $pin passes an odd number of inverters"
        }
      }
    }

    if {[llength $reasons] == 0} {
      result 1 "chain $chain: scan_out\[$chain\] held low outside test mode by $form [plain_name [$gate getName]]"
    } else {
      result 0 "chain $chain: scan_out\[$chain\] [join $reasons {, }]"
    }
  }
}

puts "scan check: $failures failed"
if {$failures > 0} {
  exit 1
}
