# Nets across vertical cuts of the placed design, by band
source [file join [file dirname [info script]] settings.tcl]

set db_file [setting_from_env VCP_CUT_DB [file join $results_dir 7_spares.odb]]
read_db $db_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Lane columns and the middle tier, from the upper variable SRAMs
set middle_bottom {}
set middle_top {}
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters && [string match $macro_pattern_var_high [$inst getName]]} {
    set box [$inst getBBox]
    set middle_bottom [microns [$box yMin]]
    set middle_top [microns [$box yMax]]
    incr lanes
  }
}
if {$lanes == 0} {
  error "no upper variable SRAM in $db_file"
}
set core_x1 [microns [$core xMin]]
set column_width [expr {[microns [$core getDX]] / $lanes}]

# The cut of the design review at x = 1200 um, and lane 1's column edges
# and centre
set cuts [list \
  "x = 1200 um" 1200.0 \
  "lane 1, west edge" [expr {$core_x1 + $column_width}] \
  "lane 1, centre" [expr {$core_x1 + 1.5 * $column_width}] \
  "lane 1, east edge" [expr {$core_x1 + 2 * $column_width}]]

# Each net's pins, as a box of their centres
set boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $xs] < 2} {
    continue
  }
  lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# A crossing net is in the upper band when all its pins lie above the middle
# tier, in the datapath band when all lie below it, and between otherwise.
set report_dir [file join $results_dir reports]
file mkdir $report_dir
set report [open [file join $report_dir net_cuts.rpt] w]
puts $report "nets across vertical cuts of [file tail $db_file], pins by their cell centres"
puts $report [format "%-20s %8s %6s %6s %8s %8s" cut x_um nets upper datapath between]
foreach {name x} $cuts {
  set upper 0
  set datapath 0
  set between 0
  foreach box $boxes {
    lassign $box x1 x2 y1 y2
    if {$x1 >= $x || $x2 <= $x} {
      continue
    }
    if {$y1 >= $middle_top} {
      incr upper
    } elseif {$y2 <= $middle_bottom} {
      incr datapath
    } else {
      incr between
    }
  }
  puts $report [format "%-20s %8.1f %6d %6d %8d %8d" $name $x [expr {$upper + $datapath + $between}] $upper $datapath $between]
}
close $report
