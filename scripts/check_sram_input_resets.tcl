# Registers that drive SRAM inputs must have no live asynchronous reset or set
#
# Bad input: a netlist copy in which one program address register takes the
# core reset net on RESET_B must end in FAIL (see scripts/checks.mk).
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set netlist_file [setting_from_env VCP_CHECK_NETLIST [file join $results_dir 6_place.v]]
set report_file [setting_from_env VCP_CHECK_REPORT ""]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $netlist_file
link_design $top_module

set block [ord::get_db_block]

# Cell classes, by master name
set buffer_patterns {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}
set inverter_patterns {sg13g2_inv_*}
set static_ports {test_mode}
set bank_select_depth 3
set async_pins {RESET_B SET_B}
set clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk back from a net through buffers and inverters, and through up to
# gates_left gates of other logic. Returns a list of {kind name inversions}
# for each source reached, where kind is register, tie, port, gate or logic.
# A pad counts as the port that it serves.
proc sources_of {net gates_left {inversions 0}} {
  if {$net eq "NULL"} {
    return [list [list none "unconnected" $inversions]]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [list port [$net getName] $inversions]]
    }
    return [list [list none [$net getName] $inversions]]
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match PAD* [$master getType]]} {
    foreach iterm [$inst getITerms] {
      set pad_net [$iterm getNet]
      if {$pad_net ne "NULL" && [llength [$pad_net getBTerms]] > 0} {
        return [list [list port [[lindex [$pad_net getBTerms] 0] getName] $inversions]]
      }
    }
  }
  if {[matches $master_name $::buffer_patterns]} {
    if {[matches $master_name $::inverter_patterns]} {
      incr inversions
    }
    return [sources_of [[first_input $inst] getNet] $gates_left $inversions]
  }
  if {[string match sg13g2_tiehi* $master_name]} {
    return [list [list tie [expr {($inversions % 2) ? 0 : 1}] $inversions]]
  }
  if {[string match sg13g2_tielo* $master_name]} {
    return [list [list tie [expr {($inversions % 2) ? 1 : 0}] $inversions]]
  }
  if {[is_register $master]} {
    return [list [list register [$inst getName] $inversions]]
  }
  if {$gates_left > 0} {
    set result [list [list gate "[$inst getName] ($master_name)" $inversions]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend result {*}[sources_of [$iterm getNet] [expr {$gates_left - 1}] $inversions]
      }
    }
    return $result
  }
  return [list [list logic "[$inst getName] ($master_name)" $inversions]]
}

# A reset or set pin is inactive when it is held at 1
proc async_state {inst} {
  set states {}
  foreach pin $::async_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set sources [sources_of [$iterm getNet] 0]
    set source [lindex $sources 0]
    if {[llength $sources] == 1 && [lindex $source 0] eq "tie" && [lindex $source 1] == 1} {
      lappend states "$pin tied high"
    } else {
      lappend states "$pin live ([lindex $source 0] [lindex $source 1])"
    }
  }
  return $states
}

set lines {}
set pin_count 0
set registers [dict create]
set misses 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set pin_base [regsub {\[.*} $pin ""]
    if {$pin_base in $clock_pins} {
      continue
    }
    incr pin_count

    # Two kinds of input pass a little logic: the bank multiplexer on the
    # two-port SRAMs' port A address bit 4 (row bits 7:5 select the bank
    # bit), and the wrapper's test_mode gate on every memory enable. Only
    # registers, ties and test_mode may feed that logic.
    set gates_left 0
    if {$pin eq "A_ADDR\[4\]" && [string match *2P* [$master getName]]} {
      set gates_left $bank_select_depth
    } elseif {$pin_base in {A_MEN B_MEN A_BIST_MEN B_BIST_MEN}} {
      set gates_left 1
    }
    foreach source [sources_of [$iterm getNet] $gates_left] {
      lassign $source kind name
      if {$kind eq "port" && $name in $static_ports} {
        continue
      }
      switch $kind {
        register {
          dict lappend registers $name "[$inst getName]/$pin"
        }
        tie -
        gate {
        }
        default {
          lappend lines "MISS [$inst getName]/$pin is driven by $kind $name, not a register"
          incr misses
        }
      }
    }
  }
}

set register_lines {}
dict for {name pins} $registers {
  set inst [$block findInst $name]
  set states [async_state $inst]
  set live [expr {[string first live $states] >= 0}]
  if {$live} {
    incr misses
    lappend lines "MISS $name ([[$inst getMaster] getName]) [join $states {, }] drives [join [lrange $pins 0 3] { }]"
  }
  lappend register_lines [format "%-70s %-18s %-30s %s" $name [[$inst getMaster] getName] [join $states {, }] [join $pins { }]]
}

if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel [format "%-70s %-18s %-30s %s" register cell "asynchronous pins" "SRAM input pins"]
  puts $channel [join $register_lines \n]
  close $channel
}

foreach line $lines {
  puts $line
}
set register_count [dict size $registers]
if {$misses > 0 || $register_count == 0} {
  puts "check-r8: FAIL $misses of $pin_count SRAM input pins or their $register_count registers miss the rule ($netlist_file)"
  exit 1
}
puts "check-r8: PASS $pin_count SRAM input pins from $register_count registers, none with a live asynchronous reset or set ($netlist_file)"
