# Clock arrivals by group root, in one mode at one corner
source [file join [file dirname [info script]] settings.tcl]

set corner [setting_from_env VCP_CORNER slow]
set stage [setting_from_env VCP_STAGE 8_cts]
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db [file join $results_dir $stage.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# Estimates from the extraction rules, so that repairs see the routed wires
use_extraction_rules $extraction_rules
if {[[ord::get_db_block] designIsRouted]} {
  extract_parasitics -ext_model_file $extraction_rules
} else {
  estimate_parasitics -placement
}

# Clock sinks of each root, followed through the tree's cells and the clock gates
proc is_clock_sink {master} {
  return [expr {[$master getType] eq "BLOCK" || [string match {sg13g2_*df*} [$master getName]]
    || [string match {sg13g2_*dl*q*} [$master getName]]}]
}

proc clock_sinks {root_inst} {
  set sinks {}
  set nets [list [[$root_inst findITerm X] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_clock_sink [$inst getMaster]]} {
          lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Skew and insertion delay of each group, from late arrivals. In shift each
# group's times count from its own tck edge, 10 ns apart.
proc report_clock_groups {file_name} {
  global group_root_pattern spi_root sram_masters
  set block [ord::get_db_block]
  set roots {}
  foreach group {0 1 2 3} {
    lappend roots group_$group [format $group_root_pattern $group]
  }
  lappend roots spi $spi_root
  set report [open $file_name w]
  puts $report [format "%-8s %9s %8s %8s %8s %8s %8s" root registers min_ns mean_ns max_ns skew_ns sram_ns]
  foreach {name root} $roots {
    set registers {}
    set srams {}
    foreach pin [clock_sinks [$block findInst $root]] {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      set master [[[$block findInst [file dirname $pin]] getMaster] getName]
      if {$master in $sram_masters} {
        lappend srams $arrival
      } else {
        lappend registers $arrival
      }
    }
    set registers [lsort -real $registers]
    set first [lindex $registers 0]
    set last [lindex $registers end]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set sram_mean -
    if {[llength $srams]} {
      set sram_mean [format %.3f [expr {[tcl::mathop::+ {*}$srams] / [llength $srams]}]]
    }
    puts $report [format "%-8s %9d %8.3f %8.3f %8.3f %8.3f %8s" $name [llength $registers] \
      $first $mean $last [expr {$last - $first}] $sram_mean]
  }
  close $report
}

set report_dir [file join $results_dir reports]
file mkdir $report_dir
report_clock_groups [file join $report_dir ${stage}_${timing_mode}_${corner}_clocks.rpt]

# Clock advance of each SRAM: the mean late arrival of the registers at its
# pins, followed through buffers, less the arrival at its own clock pins
proc report_sram_advance {file_name} {
  global sram_masters sram_clock_pins
  set block [ord::get_db_block]
  set report [open $file_name w]
  puts $report [format "%-48s %9s %8s %8s %8s" sram registers reg_ns sram_ns ahead_ns]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    set registers [dict create]
    set pending {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $sram_clock_pins && [$iterm getNet] ne "NULL" \
          && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend pending [$iterm getNet] $inst
      }
    }
    set seen [dict create]
    while {[llength $pending]} {
      set from [lindex $pending end]
      set net [lindex $pending end-1]
      set pending [lrange $pending 0 end-2]
      if {[dict exists $seen $net] || [llength [$net getITerms]] > 16} {
        continue
      }
      dict set seen $net 1
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $from || $cell eq $inst} {
          continue
        }
        set master [[$cell getMaster] getName]
        if {[string match {sg13g2_*df*} $master]} {
          dict set registers [$cell getName] 1
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          foreach pin [$cell getITerms] {
            if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && [[$pin getNet] getSigType] eq "SIGNAL"} {
              lappend pending [$pin getNet] $cell
            }
          }
        }
      }
    }
    set arrivals {}
    dict for {name value} $registers {
      set pin [get_pins -quiet $name/CLK]
      if {[llength $pin]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    set sram_arrivals {}
    foreach pin_name $sram_clock_pins {
      set pin [get_pins -quiet [$inst getName]/$pin_name]
      if {[llength $pin] && [$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
        lappend sram_arrivals [get_property $pin arrival_max_rise]
      }
    }
    if {![llength $arrivals] || ![llength $sram_arrivals]} {
      continue
    }
    set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set sram_mean [expr {[tcl::mathop::+ {*}$sram_arrivals] / [llength $sram_arrivals]}]
    puts $report [format "%-48s %9d %8.3f %8.3f %8.3f" [string map {\\ {}} [$inst getName]] [llength $arrivals] \
      $register_mean $sram_mean [expr {$register_mean - $sram_mean}]]
  }
  close $report
}
report_sram_advance [file join $report_dir ${stage}_${timing_mode}_${corner}_sram_advance.rpt]
