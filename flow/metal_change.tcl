# Metal-only change with spare cells on a routed database, from the change
# table that the sourcing script sets
source [file join [file dirname [info script]] metal_route.tcl]

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
set ::scan_out_follows_chain [setting_from_env VCP_SCAN_OUT_FOLLOWS_CHAIN 1]
foreach mode $cts_modes {
  read_sdc -mode $mode [file join $repo_dir constraints vcp_$mode.sdc]
}
foreach mode $cts_modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
foreach mode $cts_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
use_extraction_rules $extraction_rules
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# ---------------------------------------------------------------------------
# Registers and their nets, by name
# ---------------------------------------------------------------------------
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Synthesis names a register REGISTER$TYPE; the flop keeps that name.
set register_insts [dict create]
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register] && [$inst findITerm D] ne "NULL"} {
    dict set register_insts $register $inst
  }
}

proc register_inst {register} {
  if {![dict exists $::register_insts $register]} {
    error "eco: no register $register in the base database"
  }
  return [dict get $::register_insts $register]
}

proc register_net {register pin} {
  set net [[[register_inst $register] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $register has no net on $pin"
  }
  return $net
}

# The registers that the change patches must be those whose next state the
# equivalence check of the two synthesized netlists found to differ.
set changed {}
set file [open $changed_file r]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} {
    lappend changed [string trim $line]
  }
}
close $file
if {[lsort $changed] ne [lsort [dict keys $eco_registers]]} {
  error "eco: the change patches [lsort [dict keys $eco_registers]], but the netlists differ at [lsort $changed]"
}
puts "eco: the change patches the [llength $changed] registers whose next state differs"

# A cell's output net, for O:INSTANCE
proc output_net {name} {
  foreach inst [$::block getInsts] {
    if {[plain_name [$inst getName]] ne $name} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  error "eco: no cell $name that drives a net"
}

# The nets that carry a net's value through buffers and inverter pairs, for
# C:SIGNAL, which takes the copy with a cell nearest the gate. A gate far from
# the source then leaves the source's net, often a loaded root, alone.
proc copy_nets {net} {
  set copies [list $net]
  set front [list [list $net 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry source inverted
      foreach iterm [$source getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          set flip 0
        } elseif {[string match sg13g2_inv_* $master]} {
          set flip 1
        } else {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set polarity [expr {$inverted ^ $flip}]
            lappend next [list [$output getNet] $polarity]
            if {!$polarity} {
              lappend copies [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $copies]
}

# Distance from a point to the nearest cell on a net, which is about the wire
# that a new pin adds to the net's route
proc net_distance {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Input pins on a net, which a copy may take only while under the kit's
# fanout limit
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Old nets, before any pin moves
set signal_nets [dict create]
set copy_candidates [dict create]
foreach {name function inputs} $eco_gates {
  foreach signal $inputs {
    set source $signal
    regexp {^C:(.*)$} $signal -> source
    if {[dict exists $signal_nets $source] || [dict exists $copy_candidates $signal]} {
      continue
    }
    if {[regexp {^([DQ]):(.*)$} $source -> pin register]} {
      set net [register_net $register $pin]
    } elseif {[regexp {^O:(.*)$} $source -> instance]} {
      set net [output_net $instance]
    } else {
      continue
    }
    if {$source eq $signal} {
      dict set signal_nets $signal $net
    } else {
      dict set copy_candidates $signal [copy_nets $net]
    }
  }
}

# ---------------------------------------------------------------------------
# Timing before the change, with the release's extracted parasitics
# ---------------------------------------------------------------------------
read_spef $start_spef

proc eco_endpoints {} {
  set pins {}
  foreach {register next} $::eco_registers {
    lappend pins [get_pins -of_objects [get_cells [[register_inst $register] getName]] -filter "name == D"]
  }
  return $pins
}

proc eco_startpoints {} {
  set pins {}
  foreach signal [concat [dict keys $::signal_nets] [dict keys $::copy_candidates]] {
    if {[regexp {^(C:)?Q:(.*)$} $signal -> copy register]} {
      lappend pins [get_pins -of_objects [get_cells [[register_inst $register] getName]] -filter "name == Q"]
    }
  }
  return $pins
}

proc report_change_timing {title} {
  set report [open $::stage_prefix.timing.rpt a]
  puts $report "$title"
  foreach {direction scene kind} {max func_slow setup min func_fast hold} {
    foreach {label pins option} [list "to" [eco_endpoints] -to "from" [eco_startpoints] -from] {
      foreach pin $pins {
        set paths [find_timing_paths $option $pin -path_delay $direction -scene $scene -group_path_count 1]
        if {[llength $paths] == 0} {
          error "eco: no timed path $label [get_full_name $pin] in $scene"
        }
        set path [lindex $paths 0]
        puts $report [format "  %-5s %-9s %-4s %-48s %8.3f ns" $kind $scene $label [get_full_name $pin] [get_property $path slack]]
      }
    }
  }
  foreach scene [lsort [lmap scene [get_scenes] {get_property $scene name}]] {
    puts $report [format "  design   %-10s setup WNS %7.3f  hold WNS %7.3f" $scene \
      [worst_slack -scene $scene -max] [worst_slack -scene $scene -min]]
  }
  close $report
}

file delete $stage_prefix.timing.rpt
report_change_timing [lindex $timing_titles 0]

# ---------------------------------------------------------------------------
# Spare gates, nearest first
# ---------------------------------------------------------------------------
# Registers that each gate's inputs and output reach through other gates of
# the change, and the spares already taken for its inputs, counted twice,
# give the spot it should sit near.
set gate_inputs [dict create]
set gate_function [dict create]
foreach {name function inputs} $eco_gates {
  dict set gate_inputs $name $inputs
  dict set gate_function $name $function
}
set gate_loads [dict create]
foreach {name function inputs} $eco_gates {
  foreach signal $inputs {
    if {[dict exists $gate_inputs $signal]} {
      dict lappend gate_loads $signal $name
    }
  }
}
foreach {register next} $eco_registers {
  dict lappend gate_loads $next D:$register
}

proc reached_registers {name direction {seen {}}} {
  set registers {}
  if {$direction eq "in"} {
    set signals [dict get $::gate_inputs $name]
  } else {
    set signals [expr {[dict exists $::gate_loads $name] ? [dict get $::gate_loads $name] : {}}]
  }
  foreach signal $signals {
    if {[regexp {^[DQ]:(.*)$} $signal -> register]} {
      lappend registers $register
    } elseif {[regexp {^[OC]:} $signal]} {
      continue
    } elseif {$signal ni $seen} {
      lappend seen $signal
      lappend registers {*}[reached_registers $signal $direction $seen]
    }
  }
  return [lsort -unique $registers]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Free spares: a spare whose output drives nothing
set free_spares {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {![string match ${spare_prefix}* $name] || [string match ${spare_prefix}*_tie_* $name]} {
    continue
  }
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driving 1
    }
  }
  if {!$driving} {
    lappend free_spares $inst
  }
}
puts "eco: [llength $free_spares] free spare cells"

set gate_cells [dict create]
set allocation_report [open $stage_prefix.spares.rpt w]
foreach {name function inputs} $eco_gates {
  set registers [lsort -unique [concat [reached_registers $name in] [reached_registers $name out]]]
  set points [lmap register $registers {inst_centre [register_inst $register]}]
  foreach signal $inputs {
    if {[dict exists $gate_cells $signal]} {
      lappend points [inst_centre [lindex [dict get $gate_cells $signal] 0]] [inst_centre [lindex [dict get $gate_cells $signal] 0]]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  foreach candidate [dict get $eco_functions $function] {
    lassign $candidate master_name pins output
    foreach inst $free_spares {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      lassign [inst_centre $inst] spare_x spare_y
      set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst $pins $output]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free spare for $name ($function)"
  }
  lassign $best distance inst pins output
  set free_spares [lsearch -all -inline -not -exact $free_spares $inst]
  dict set gate_cells $name [list $inst $pins $output]
  puts $allocation_report [format "%-20s %-6s %-24s %-15s %6.1f um from (%7.1f, %6.1f), near %s" \
    $name $function [plain_name [$inst getName]] [[$inst getMaster] getName] $distance $x $y [join $registers {, }]]
}
close $allocation_report
set used_list [open [file join $results_dir ${stage}_spares.txt] w]
dict for {name cell} $gate_cells {
  puts $used_list "[plain_name [[lindex $cell 0] getName]] $name"
}
close $used_list

# ---------------------------------------------------------------------------
# Metal-only edit: the spares' inputs leave their tie nets, their outputs
# get new nets, and the changed registers take their new D
# ---------------------------------------------------------------------------
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The spares and their tie nets carry dont_touch, which is lifted for the
# edit and the routing, and set again at the end.
set held {}
foreach {name function inputs} $eco_gates {
  set inst [lindex [dict get $gate_cells $name] 0]
  lappend held $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend held [$iterm getNet]
    }
  }
}
set held [lsort -unique $held]
foreach object $held {
  $object setDoNotTouch 0
}

set touched_nets [dict values $signal_nets]
foreach {name function inputs} $eco_gates {
  set net [odb::dbNet_create $block $eco_net_prefix$name]
  $net setSigType SIGNAL
  dict set signal_nets $name $net
}
foreach {name function inputs} $eco_gates {
  lassign [dict get $gate_cells $name] inst pins output
  foreach pin $pins signal $inputs {
    set iterm [$inst findITerm $pin]
    lappend touched_nets [$iterm getNet]
    $iterm disconnect
    if {[dict exists $copy_candidates $signal]} {
      lassign [inst_centre $inst] x y
      set best ""
      foreach net [dict get $copy_candidates $signal] {
        if {[net_loads $net] >= $copy_max_fanout} {
          continue
        }
        set distance [net_distance $net $x $y]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
      if {$best eq ""} {
        error "eco: every copy of $signal already drives $copy_max_fanout pins"
      }
      set net [lindex $best 1]
      lappend touched_nets $net
      puts [format "eco: %s takes %s from %s, %.0f um away" $name $signal [plain_name [$net getName]] [lindex $best 0]]
    } else {
      set net [dict get $signal_nets $signal]
    }
    $iterm connect $net
  }
  [$inst findITerm $output] connect [dict get $signal_nets $name]
}
foreach {register next} $eco_registers {
  set iterm [[register_inst $register] findITerm D]
  $iterm disconnect
  $iterm connect [dict get $signal_nets $next]
}

# Wires of every net whose pins changed are routed again
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set report [open $stage_prefix.nets.rpt w]
foreach net [concat $touched_nets [lmap {name function inputs} $eco_gates {dict get $signal_nets $name}]] {
  puts $report [plain_name [$net getName]]
}
close $report
puts "eco: [llength $touched_nets] nets lost their wires, [expr {[llength $eco_gates] / 3}] nets are new"

route_metal_change $stage $held

# ---------------------------------------------------------------------------
# Timing after the change, extracted
# ---------------------------------------------------------------------------
extract_routed $extraction_rules
write_spef [file join $results_dir ${stage}.spef]
read_spef [file join $results_dir ${stage}.spef]
report_change_timing [lindex $timing_titles 1]

write_db [file join $results_dir ${stage}_final.odb]
write_def [file join $results_dir final.def]
write_verilog [file join $results_dir final.v]
