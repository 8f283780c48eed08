# The core-side net of every pad in a sign-off run: its driver, traced back
# through buffers and inverters to the cell that sets its value, its
# capacitance and the slew at the pad pin. It reads the run's routed layout
# and its typical-corner parasitics with the typical libraries, the corner at
# which the run reports power, and the run's port loads and clocks.
#
# Environment: VCP_PAD_RUN (the sign-off run folder), VCP_PAD_OUT (the table
# to write). Every line of the table is one pad; the run fails on a pad that
# it cannot trace.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set run_dir [file normalize [setting_from_env VCP_PAD_RUN ""]]
set out_file [setting_from_env VCP_PAD_OUT ""]
if {$run_dir eq "" || $out_file eq ""} {
  puts "pad-nets: FAIL VCP_PAD_RUN and VCP_PAD_OUT must be set"
  exit 1
}
set layout_file [file join $run_dir layout final.odb]
set spef_file [file join $run_dir parasitics typ_1p20V_25C.spef]
set mode_sdc [file join $run_dir power mode.sdc]
set ports_sdc [file join $run_dir power ports.sdc]

# Typical libraries: the flow platform's standard cells (sign-off's copy, as
# in the timing reports), the kit's pads and SRAMs
set typ_libs [list \
  [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib sg13g2_stdcell_typ_1p20V_25C.lib] \
  [file join $kit_dir sg13g2_io lib sg13g2_io_typ_1p2V_3p3V_25C.lib]]
foreach master $sram_masters {
  lappend typ_libs [file join $kit_dir sg13g2_sram lib ${master}_typ_1p20V_25C.lib]
}
foreach input [concat $typ_libs [list $layout_file $spef_file $mode_sdc $ports_sdc]] {
  if {![file exists $input]} {
    puts "pad-nets: FAIL missing $input"
    exit 1
  }
}
foreach lib $typ_libs {
  read_liberty $lib
}
read_db $layout_file
source $mode_sdc
source $ports_sdc
read_spef $spef_file

# The one driver of a net, or an error
proc net_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "net [get_full_name $net] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# Back through buffers and inverters to the cell that sets the value
proc value_source {pin} {
  set path {}
  while {1} {
    set inst [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $inst]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      return [list $pin $path]
    }
    lappend path [get_property $lib_cell name]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $inputs] != 1} {
      error "[get_full_name $inst] has [llength $inputs] inputs"
    }
    set pin [net_driver [get_nets -of_objects [lindex $inputs 0]]]
  }
}

# Capacitance in pF from the timer's net report
proc net_caps {net} {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  set caps {}
  foreach kind {Pin Wire Total} {
    if {![regexp "$kind capacitance: (\[0-9.\]+)(-(\[0-9.\]+))?" $text -> low - high]} {
      error "no $kind capacitance for [get_full_name $net]"
    }
    if {$high eq ""} {
      set high $low
    }
    lappend caps $high
  }
  return $caps
}

set table [open $out_file w]
puts $table "pad\tcell\tpin\tnet\tdriver\tdriver_cell\tsource\tsource_cell\tbuffers\tpin_cap_pf\twire_cap_pf\ttotal_cap_pf\tslew_rise_ns\tslew_fall_ns"
set pads 0
foreach inst [get_cells u_pad_*] {
  set lib_cell [get_lib_cells -of_objects $inst]
  # The pin that faces the core: c2p into an output pad, p2c out of an input pad
  set core_pin ""
  foreach name {c2p p2c} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {$pin ne ""} {
      set core_pin $pin
    }
  }
  if {$core_pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $core_pin]
  if {$net eq ""} {
    puts "pad-nets: FAIL [get_full_name $core_pin] has no net"
    exit 1
  }
  if {[catch {
    set driver [net_driver $net]
    lassign [value_source $driver] source buffers
    lassign [net_caps $net] pin_cap wire_cap total_cap
    # Slew at the pad's core pin, into an output pad or out of an input pad
    set slew_rise [get_property $core_pin slew_max_rise]
    set slew_fall [get_property $core_pin slew_max_fall]
  } message]} {
    puts "pad-nets: FAIL [get_full_name $inst]: $message"
    exit 1
  }
  set buffer_list [expr {[llength $buffers] ? [join $buffers ,] : "-"}]
  puts $table [join [list [get_full_name $inst] [get_property $lib_cell name] [get_property $core_pin lib_pin_name] \
    [get_full_name $net] [get_full_name $driver] [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name] \
    [get_full_name $source] [get_property [get_lib_cells -of_objects [get_cells -of_objects $source]] name] \
    $buffer_list $pin_cap $wire_cap $total_cap $slew_rise $slew_fall] \t]
  incr pads
}
close $table
if {$pads == 0} {
  puts "pad-nets: FAIL no signal pad found"
  exit 1
}
puts "pad-nets: $pads signal pads of $run_dir in $out_file"
