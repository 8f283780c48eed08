# Nets that case analysis holds constant
#
# The mode pins (test_mode, scan_en, mbist_en and the sampled scan enable) are
# held at 0 or 1 in every mode, and the timer gives a constant net no slew, so
# repair_design never buffers one, however long its wire. A net counts as held
# when it is constant in some mode with the case values set and free with
# them taken off, which leaves out the nets of tie cells. For the repair the
# case values are taken off and every other net is kept as it is, and the
# case values go back on afterwards.

proc net_driver_pin {net} {
  set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $pins] == 1} {
    return $pins
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $ports] == 1} {
    return [sta::get_port_pin $ports]
  }
  return ""
}

# Nets with a constant value in some mode, with their driver pins
proc constant_nets {modes} {
  set constants [dict create]
  foreach mode $modes {
    set_mode $mode
    foreach net [get_nets *] {
      set pin [net_driver_pin $net]
      if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        dict set constants [get_full_name $net] $pin
      }
    }
  }
  return $constants
}

# Repairs the held nets and returns a line on what it found and added
proc repair_case_held_nets {modes slew_margin} {
  set constants [constant_nets $modes]

  # case pins of each mode
  set cases {}
  foreach mode $modes {
    set_mode $mode
    dict for {net_name pin} $constants {
      set value [sta::pin_case_logic_value $pin]
      if {$value in {0 1}} {
        lappend cases $mode $pin $value
      }
    }
  }
  foreach {mode pin value} $cases {
    set_mode $mode
    unset_case_analysis $pin
  }

  set free [constant_nets $modes]
  set kept {}
  set held 0
  foreach net [get_nets *] {
    set net_name [get_full_name $net]
    if {[dict exists $constants $net_name] && ![dict exists $free $net_name]} {
      incr held
    } else {
      lappend kept $net
    }
  }
  set_dont_touch $kept
  set cells_before [llength [get_cells *]]
  repair_design -slew_margin $slew_margin
  set added [expr {[llength [get_cells *]] - $cells_before}]
  unset_dont_touch $kept

  foreach {mode pin value} $cases {
    set_mode $mode
    set_case_analysis $value $pin
  }
  set case_pins [lsort -unique [lmap {mode pin value} $cases {get_full_name $pin}]]
  return "$held nets held at [join $case_pins {, }]; $added cells added"
}
