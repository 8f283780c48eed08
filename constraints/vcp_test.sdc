# Clocks and ports of the scan shift and capture modes

# tck
create_clock -name tck -period 10 [get_ports tck]

# spi_cs_n
# The SPI armed flag is set by the falling edge of spi_cs_n, which the tester
# holds still in the scan modes. It is declared at the frame period so the flag
# stays timed.
create_clock -name spi_cs_n -period 4600 [get_ports spi_cs_n]

# group clocks
# Each phase gate passes one tck pulse in four. In shift group N takes rising
# edge N of the frame, in capture every group takes the last one, where group 3
# shifts.
foreach group {0 1 2 3} {
  set first [expr {$scan_shift ? 2 * $group + 1 : 7}]
  set gate_output [get_pins -hierarchical *u_tck_gate_$group.u_cell/GCLK]
  create_generated_clock -name tck_g$group -source [get_ports tck] \
    -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] $gate_output
}

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode pins
# test_mode is static and high here, so every group root and the SPI registers
# take their tck group clock.
set_case_analysis 1 [get_ports test_mode]
# mbist_en is static and low in the scan modes.
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] vcp_board.sdc]

# scan chains, two per group
foreach group {0 1 2 3} {
  set chains [list [expr {2 * $group}] [expr {2 * $group + 1}]]
  set scan_inputs [get_ports [lmap chain $chains {string cat scan_in\[ $chain \]}]]
  set scan_outputs [get_ports [lmap chain $chains {string cat scan_out\[ $chain \]}]]
  set_input_delay -clock tck_g$group -max 18 $scan_inputs
  set_input_delay -clock tck_g$group -min 0 $scan_inputs
  set_output_delay -clock tck_g$group -max 18 $scan_outputs
  set_output_delay -clock tck_g$group -min 0 $scan_outputs
}

# scan enable
set_input_delay -clock tck -max 18 [get_ports scan_en]
set_input_delay -clock tck -min 0 [get_ports scan_en]
# The sampler and the change detector load only on the tck edge that ends phase
# 3 of the one-hot phase counter, once a frame, so scan_en has four tck periods.
set_multicycle_path -setup 4 -from [get_ports scan_en]
# Hold of the four-cycle path above stays on the launch edge.
set_multicycle_path -hold 3 -from [get_ports scan_en]

# sampled scan enable
# The sampler loads scan_en only on the tck edge that ends phase 3, the edge
# that pulses group 3 in shift and every group in capture, and its output
# reaches every scan flop and functional clock gate through the enable tree.
# Hold is checked against the group clocks on that shared edge. A changed
# value also sets skip_frame on the same edge, which keeps every phase gate
# closed through the next frame, so each group's next edge after a change
# passes no pulse and setup is checked on the edge after it.
set scan_enable_sampler [get_cells -hierarchical *u_clock_ctrl.scan_en_sampled*]
set_multicycle_path -setup -end 2 -from $scan_enable_sampler -to [get_clocks tck_g*]
# Hold of the two-period path above stays on the shared edge.
set_multicycle_path -hold -end 1 -from $scan_enable_sampler -to [get_clocks tck_g*]

# frame marker
# mbist_done shows a flag that toggles on every group 0 pulse.
set_output_delay -clock tck_g0 -max 18 [get_ports mbist_done]
set_output_delay -clock tck_g0 -min 0 [get_ports mbist_done]

# other ports, on the group of their registers
# The self-test status sits in group 0, the vital outputs in group 1 and the
# SPI registers in group 3.
set_output_delay -clock tck_g0 -max 18 [get_ports mbist_fail]
set_output_delay -clock tck_g0 -min 0 [get_ports mbist_fail]
set group_1_outputs [get_ports {vital_out[*] fault_n}]
set_output_delay -clock tck_g1 -max 18 $group_1_outputs
set_output_delay -clock tck_g1 -min 0 $group_1_outputs
set group_3_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock tck_g3 -max 18 $group_3_inputs
set_input_delay -clock tck_g3 -min 0 $group_3_inputs
set_output_delay -clock tck_g3 -max 18 [get_ports spi_miso]
set_output_delay -clock tck_g3 -min 0 [get_ports spi_miso]

# armed flag
# The flag moves only when spi_cs_n falls, and the tester holds spi_cs_n in the
# scan modes. One group period bounds its path into the SPI registers.
set_max_delay 40 -ignore_clock_latency -from [get_clocks spi_cs_n] -to [get_clocks tck_g3]
set_false_path -hold -from [get_clocks spi_cs_n] -to [get_clocks tck_g3]

# reset
# In the scan modes rst_n drives the register resets directly. The tester moves
# it like the other inputs, 18 ns into a 40 ns frame, which leaves 22 ns to the
# reset pins. No clock launches it, so hold is not checked.
set_max_delay 22 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
