# Worst setup or hold paths of one mode, with what limits each of them
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set netlist_file [setting_from_env VCP_REPORT_NETLIST [file join $results_dir final.v]]
set parasitics_dir [setting_from_env VCP_REPORT_PARASITICS [file join $repo_dir build signoff vcp_chip parasitics]]
set signoff_report [setting_from_env VCP_REPORT_SIGNOFF [file join $repo_dir build signoff vcp_chip report.json]]
set mode [setting_from_env VCP_REPORT_MODE func]
set check [setting_from_env VCP_REPORT_CHECK setup]
set report_file [setting_from_env VCP_REPORT_OUT [file join $results_dir reports worst_paths_${mode}_$check.txt]]
set path_count 10

# A sign-off figure further than this from ours means that the session is not
# set up as sign-off's is (libraries, parasitics, derates or clocks).
set agreement_ps 5.0

# Limiter thresholds. A clock skew against the path counts when it reaches
# half of the data path delay, and wires when they take a third of it.
set clock_share 0.5
set wire_share 0.33

# Setup at the slow corner, hold at the fast one, each in a session of its own
# so that generated clock latencies of two corners never mix.
if {$check eq "setup"} {
  set corner slow_1p08V_125C
  set path_delay max
  set corner_libs $slow_libs
} elseif {$check eq "hold"} {
  set corner fast_1p32V_m40C
  set path_delay min
  set corner_libs $fast_libs
} else {
  puts "worst-paths: FAIL unknown check $check"
  exit 1
}
set spef_file [file join $parasitics_dir $corner.spef]
foreach input [list $netlist_file $spef_file $signoff_report [file join $repo_dir constraints vcp_$mode.sdc]] {
  if {![file exists $input]} {
    puts "worst-paths: FAIL missing $input"
    exit 1
  }
}

# Standard cells
# Sign-off times the standard cells with the flow platform's copy of their
# Liberty, an older revision than the kit's own, so this does too.
set platform_lib_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set stdcell_lib [file join $platform_lib_dir sg13g2_stdcell_$corner.lib]
foreach lib $corner_libs {
  if {[string match *sg13g2_stdcell_* [file tail $lib]]} {
    read_liberty $stdcell_lib
  } else {
    read_liberty $lib
  }
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $netlist_file
link_design $top_module

# Constraints as sign-off reads them
cd $repo_dir
source [file join $repo_dir constraints vcp_$mode.sdc]
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SPEF comes after the SDC, because set_load does not reach a net whose
# reduced model was built before it.
read_spef $spef_file

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc arrival {point} {
  return [ns [dict get $point arrival]]
}

# The timer's own path report in JSON, so that no path object outlives the
# command that made it
package require json
sta::redirect_string_begin
report_checks -path_delay $path_delay -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -format json
set json_text [sta::redirect_string_end]

# Timer warnings come into the same text ahead of the report
set json_text [string range $json_text [string first "\{\"checks\"" $json_text] end]
set path_ends [lrange [dict get [json::json2dict $json_text] checks] 0 [expr {$path_count - 1}]]
if {[llength $path_ends] == 0} {
  puts "worst-paths: FAIL no $check path in mode $mode"
  exit 1
}

set lines {}
foreach path_end $path_ends {
  # A port has no launch clock path, and an unclocked end no capture path
  set launch_points {}
  set capture_points {}
  if {[dict exists $path_end source_clock_path]} {
    set launch_points [dict get $path_end source_clock_path]
  }
  if {[dict exists $path_end target_clock_path]} {
    set capture_points [dict get $path_end target_clock_path]
  }
  set data_points [dict get $path_end source_path]

  # A register's clock-to-output is the path's first stage
  set start [lindex $data_points 0]
  set launch_latency 0.0
  if {[llength $launch_points] > 0} {
    set clock_pin [lindex $launch_points end]
    set launch_latency [expr {[arrival $clock_pin] - [arrival [lindex $launch_points 0]]}]
    if {[dict get $clock_pin instance] ne "" && [dict get $clock_pin instance] eq [dict get $start instance]} {
      set data_points [linsert $data_points 0 $clock_pin]
    }
  }
  set capture_latency 0.0
  if {[llength $capture_points] > 0} {
    set capture_latency [expr {[arrival [lindex $capture_points end]] - [arrival [lindex $capture_points 0]]}]
  }

  # Cell arcs join two pins of one instance, the rest are wires
  set stages 0
  set cell_delay 0.0
  set wire_delay 0.0
  foreach from [lrange $data_points 0 end-1] to [lrange $data_points 1 end] {
    set delay [expr {[arrival $to] - [arrival $from]}]
    if {[dict get $from instance] ne "" && [dict get $from instance] eq [dict get $to instance]} {
      incr stages
      set cell_delay [expr {$cell_delay + $delay}]
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
    }
  }
  set data_delay [expr {$cell_delay + $wire_delay}]
  set wire_pct [expr {$data_delay > 0 ? 100.0 * $wire_delay / $data_delay : 0.0}]

  # Skew against the path after reconvergence credit: a late launch hurts
  # setup, a late capture hurts hold
  set skew [expr {$launch_latency - $capture_latency}]
  if {$check eq "hold"} {
    set skew [expr {-$skew}]
  }
  set skew [expr {$skew - abs([ns [dict get $path_end crpr]])}]

  # Recovery and removal checks form the timer's asynchronous group
  set role $check
  if {[dict get $path_end path_group] eq "asynchronous"} {
    set role [expr {$check eq "setup" ? "recovery" : "removal"}]
  }

  # A hold path into an SRAM input meets the macro's long hold window, which
  # outweighs its few stages.
  set first [lindex $data_points 0]
  set last [lindex $data_points end]
  if {[dict get $first cell] in $sram_masters} {
    set limiter "SRAM clock-to-output"
  } elseif {$check eq "hold" && [dict get $last cell] in $sram_masters} {
    set limiter "SRAM input hold"
  } elseif {[dict get $first instance] eq "" || [dict get $last instance] eq ""
      || [string match sg13g2_IOPad* [dict get $first cell]] || [string match sg13g2_IOPad* [dict get $last cell]]} {
    set limiter pad
  } elseif {$skew >= $clock_share * $data_delay} {
    set limiter clock
  } elseif {$wire_delay >= $wire_share * $data_delay} {
    set limiter wire
  } else {
    set limiter "logic depth"
  }

  lappend lines [format "%-7s %-8s %7.3f  %s  %s  %s (%d %s, wire %.0f%%, skew %+.3f ns, %s time %.3f ns)" \
    $mode $role [ns [dict get $path_end slack]] \
    [dict get $path_end startpoint] [dict get $path_end endpoint] \
    $limiter $stages [expr {$stages == 1 ? "stage" : "stages"}] $wire_pct $skew \
    $role [ns [dict get $path_end margin]]]
}

# Register-to-register setup, and each stage of the risk path from the
# variable read through the scaling multiply and the lane sum into the
# modulo-A reduction, into the registers' functional data pins. The worst
# paths above may start at ports or end on scan data pins.
proc worst_path_line {title args} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 1 -sort_by_slack -format json {*}$args
  set text [sta::redirect_string_end]
  set text [string range $text [string first "\{\"checks\"" $text] end]
  set path_ends [lsearch -all -inline -not -index 1 \
    [lmap path_end [dict get [json::json2dict $text] checks] {list $path_end [dict get $path_end path_group]}] asynchronous]
  if {[llength $path_ends] == 0} {
    puts "worst-paths: FAIL no setup path for $title"
    exit 1
  }
  set path_end [lindex $path_ends 0 0]
  return [format "%-34s %7.3f  %s  %s" $title [ns [dict get $path_end slack]] \
    [dict get $path_end startpoint] [dict get $path_end endpoint]]
}

if {$check eq "setup"} {
  lappend lines "# register to register and the risk path's stages"
  lappend lines [worst_path_line "register to register" \
    -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  set risk_stages {
    "date correction (edge 4)"         {*u_lane.corrected_4*}
    "scaling multiply (edge 5)"        {*u_lane.product_sum_5* *u_lane.product_carry_5*}
    "accumulate (edge 6)"              {*u_lane.lane_result*}
    "lane sum (edge 7)"                {u_core.u_signature.total*}
    "modulo-A reduction (edges 8, 9)"  {u_core.u_signature.folded* u_core.u_signature.residue*}
    "signature add (edge 10)"          {u_core.u_signature.sig_value*}
  }
  foreach {stage patterns} $risk_stages {
    set data_pins [get_pins -quiet [lmap pattern $patterns {string cat $pattern /D}]]
    if {[llength $data_pins] == 0} {
      puts "worst-paths: FAIL no register matches $patterns"
      exit 1
    }
    lappend lines [worst_path_line $stage -from [all_registers -clock_pins] -to $data_pins]
  }
}

# Worst slack against sign-off's figure of the same mode and corner
set channel [open $signoff_report]
set signoff_text [read $channel]
close $channel
set figure ${check}_slack_${mode}_${corner}_ns
if {![regexp "\"$figure\": *(-?\[0-9.eE+-\]+)" $signoff_text -> signoff_worst]} {
  puts "worst-paths: FAIL sign-off report $signoff_report has no $figure"
  exit 1
}
set worst [ns [sta::worst_slack_cmd $path_delay]]
set difference_ps [expr {1000.0 * ($worst - $signoff_worst)}]
set summary [format "%s %s at %s: worst slack %.4f ns, sign-off %.4f ns, difference %+.1f ps" \
  $mode $check $corner $worst $signoff_worst $difference_ps]

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "# $summary"
puts $channel [join $lines \n]
close $channel

if {abs($difference_ps) > $agreement_ps} {
  puts "worst-paths: FAIL $summary, more than $agreement_ps ps apart"
  exit 1
}
puts "worst-paths: $summary"
