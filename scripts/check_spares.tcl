# Spare cells of the layout: all present, outputs open, inputs tied in their cluster
#
# Bad input: a DEF copy in which one spare NAND input is taken off its tie
# net must end in FAIL (see scripts/checks.mk).
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file [setting_from_env VCP_CHECK_DEF [file join $results_dir final.def]]
set spares_added [setting_from_env VCP_CHECK_SPARES_ADDED 1]

# Spares that a metal-only change took, one name first on each line. They
# are counted apart and must drive their change's nets; every other spare
# stays as the spare stage left it.
set used_file [setting_from_env VCP_CHECK_SPARES_USED ""]
set used_names {}
if {$used_file ne ""} {
  set file [open $used_file r]
  foreach line [split [read $file] \n] {
    if {[llength $line] > 0} {
      lappend used_names [lindex $line 0]
    }
  }
  close $file
  if {[llength $used_names] == 0} {
    puts "check-spares: FAIL no spare named in $used_file"
    exit 1
  }
}

if {!$spares_added} {
  puts "check-spares: N/A the spare cells are added after scan stitching ([file tail $def_file])"
  exit 0
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Expected cells of one cluster, by name suffix: master and tie level
set expected [dict create]
set tie_pins [dict create low 0 high 0]
foreach {master_name count level} $spare_cluster_cells {
  for {set k 0} {$k < $count} {incr k} {
    dict set expected [string map {sg13g2_ {}} $master_name]_$k [list $master_name $level]
  }
  foreach mterm [[$db findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      dict incr tie_pins $level $count
    }
  }
}
dict for {level pins} $tie_pins {
  for {set k 0} {$k < ($pins + $spare_pins_per_tie - 1) / $spare_pins_per_tie} {incr k} {
    dict set expected tie_${level}_$k [list [dict get $spare_tie_masters $level] $level]
  }
}

set misses {}
proc miss {message} {
  lappend ::misses $message
}

# Every expected cell with its own master, placed
set found 0
set spare_area 0.0
set used 0
set used_area 0.0
set cluster_xs [dict create]
set cluster_ys [dict create]
for {set cluster 0} {$cluster < $spare_cluster_count} {incr cluster} {
  dict for {suffix entry} $expected {
    lassign $entry master_name level
    set name ${spare_prefix}${cluster}_$suffix
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      miss "$name is missing"
      continue
    }
    if {[[$inst getMaster] getName] ne $master_name} {
      miss "$name is [[$inst getMaster] getName], not $master_name"
    }
    if {![$inst isPlaced]} {
      miss "$name is not placed"
    }
    incr found
    set spare_area [expr {$spare_area + [area_um2 [$inst getMaster]]}]
    set box [$inst getBBox]
    dict lappend cluster_xs $cluster [$box xMin] [$box xMax]
    dict lappend cluster_ys $cluster [$box yMin] [$box yMax]

    # A used spare drives a net with loads, and each input is driven
    if {$name in $used_names} {
      incr used
      set used_area [expr {$used_area + [area_um2 [$inst getMaster]]}]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
          miss "used $name/$pin is open"
        } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          miss "used $name/$pin drives nothing"
        } elseif {[$iterm isInputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          miss "used $name/$pin has no driver"
        }
      }
      continue
    }

    # A tie cell drives only spare inputs of its cluster, at most the fanout
    # limit. Any other cell has open outputs and every input on a tie of its
    # own level in its cluster.
    set tie_master [dict get $spare_tie_masters $level]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[string match tie_* $suffix]} {
        if {$net eq "NULL"} {
          miss "$name/$pin drives nothing"
          continue
        }
        set loads 0
        foreach load [$net getITerms] {
          if {$load eq $iterm} {
            continue
          }
          incr loads
          if {![string match ${spare_prefix}${cluster}_* [[$load getInst] getName]]} {
            miss "$name drives [[$load getInst] getName], outside its cluster"
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          miss "$name drives a chip port"
        }
        if {$loads > $spare_pins_per_tie} {
          miss "$name drives $loads pins, over $spare_pins_per_tie"
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          miss "$name/$pin is connected to [$net getName]"
        }
      } elseif {[$iterm isInputSignal]} {
        set driver NULL
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
        }
        if {$driver eq "NULL"} {
          miss "$name/$pin is not tied"
        } elseif {[[$driver getMaster] getName] ne $tie_master || ![string match ${spare_prefix}${cluster}_tie_* [$driver getName]]} {
          miss "$name/$pin is driven by [$driver getName], not a $tie_master of its cluster"
        }
      }
    }
  }
}

# Each cluster still in one piece, within the window that its spot was
# chosen by
set extent_limit [expr {$spare_window_bins * $spare_bin_size}]
set widest 0.0
dict for {cluster xs} $cluster_xs {
  set ys [dict get $cluster_ys $cluster]
  set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set widest [expr {max($widest, $extent)}]
  if {$extent > $extent_limit} {
    miss [format "cluster %d spreads over %.1f um, more than %.1f um" $cluster $extent $extent_limit]
  }
}

# No other cell under the spare prefix, and the rest of the standard cells
set other_count 0
set other_area 0.0
set stray 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    if {![regexp "^${spare_prefix}(\\d+)_(.*)\$" [$inst getName] -> cluster suffix] \
      || $cluster >= $spare_cluster_count || ![dict exists $expected $suffix]} {
      incr stray
      miss "[$inst getName] is no spare of the settings"
    }
    continue
  }
  if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} \
    && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    incr other_count
    set other_area [expr {$other_area + [area_um2 $master]}]
  }
}

set total [expr {$spare_cluster_count * [dict size $expected]}]
if {$used != [llength $used_names]} {
  miss "[llength $used_names] spares named as used, $used found"
}
foreach line [lrange $misses 0 19] {
  puts "MISS $line"
}
set summary [format "%d of %d spare cells in %d clusters of at most %.0f um, %.0f um2, beside %d other standard cells of %.0f um2 (%.2f%%) in %s" \
  $found $total $spare_cluster_count $widest $spare_area $other_count $other_area [expr {100.0 * $spare_area / max(1.0, $other_area)}] \
  [file tail $def_file]]
if {[llength $misses] > 0 || $found == 0} {
  puts "check-spares: FAIL [llength $misses] misses, $summary"
  exit 1
}
if {$used > 0} {
  set summary [format "%d used by the change (%.0f um2), %s" $used $used_area $summary]
}
puts "check-spares: PASS outputs open and inputs tied, $summary"
