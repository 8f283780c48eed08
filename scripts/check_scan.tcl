# Stitched design against the scan targets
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

# The first driver behind a net that is not a buffer
proc driver_behind_buffers {net} {
  set driver NULL
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [master_of [$driver getInst]]]} {
      break
    }
    set net [pin_net [$driver getInst] A]
  }
  return $driver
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
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [master_of $inst]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
        lappend pending [pin_net $inst X]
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
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [master_of $inst] in $scan_masters} {
        lappend next $inst
      } elseif {$pin eq "c2p" && [string match u_pad_scan_out_* [$inst getName]]} {
        set end_pad [$inst getName]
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
  set driver [driver_behind_buffers [pin_net [$block findInst u_pad_scan_out_$chain] c2p]]
  if {$driver eq "NULL"} {
    puts "  scan_out\[$chain\] has no driver"
    incr bad_ends
    continue
  }
  set name [[$driver getInst] getName]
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
    set driver [driver_behind_buffers [pin_net $flop SCE]]
    dict set enable_roots [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}] 1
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

puts "scan check: $failures failed"
if {$failures > 0} {
  exit 1
}
