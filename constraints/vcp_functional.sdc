# Clocks and ports of the functional and self-test modes

# clk
set clk_period 7.45
create_clock -name clk -period $clk_period [get_ports clk]

# spi_sck
create_clock -name spi_sck -period 50 [get_ports spi_sck]

# spi_cs_n
# The SPI armed flag is set by the falling edge of spi_cs_n, so the pin is also
# a clock. A frame cycle takes at least 88 spi_sck periods plus 200 ns around
# them, which gives the shortest period.
create_clock -name spi_cs_n -period 4600 [get_ports spi_cs_n]

# tck
# tck may stop in these modes. It is still declared so that the phase counter
# and its reset synchronizer stay timed, and no path leads from it to clk or
# spi_sck while test_mode is low.
create_clock -name tck -period 10 [get_ports tck]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode pins
# test_mode is static and low here, so every group root takes clk and the SPI
# registers take spi_sck.
set_case_analysis 0 [get_ports test_mode]
# scan_en is static and low outside the test modes.
set_case_analysis 0 [get_ports scan_en]
# mbist_en is static for the whole mode: low in functional operation, high
# through the self-test.
set_case_analysis $mbist_enable [get_ports mbist_en]

source [file join [file dirname [info script]] vcp_board.sdc]

# SPI
# The host changes spi_mosi within 22 ns after rising spi_sck, and samples
# spi_miso on the next rising edge, 25 ns after it must be valid.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -max 22 $spi_inputs
set_input_delay -clock spi_sck -min 0 $spi_inputs
set_output_delay -clock spi_sck -max 25 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0 [get_ports spi_miso]

# vital outputs
set vital_outputs [get_ports {vital_out[*] fault_n}]
set_output_delay -clock clk -max 2.9 $vital_outputs
set_output_delay -clock clk -min 0 $vital_outputs
# The output registers load only on strobe edges, every second clk cycle, so
# the pins get two periods for the 12 ns clock-to-out. The assertion in
# vcp_vital_out and the testbench's assertion on the pins hold that rule.
set_multicycle_path -setup 2 -to $vital_outputs
# Hold of the two-cycle path above stays on the launch edge.
set_multicycle_path -hold 1 -to $vital_outputs

# self-test status
set mbist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay -clock clk -max [expr {0.5 * $clk_period}] $mbist_outputs
set_output_delay -clock clk -min 0 $mbist_outputs
# The self-test controller sets status_done in its terminal state and
# status_fail as a sticky flag, each only while the synchronized mbist_en is
# high, and clears both on the second edge after that falls. So each rises at
# most once per self-test and holds for at least two cycles after every
# change. The 16 mA pad alone takes about 4.6 ns into 10 pF, so the pins get
# two periods.
set_multicycle_path -setup 2 -to $mbist_outputs
# Hold of the two-cycle path above stays on the launch edge.
set_multicycle_path -hold 1 -to $mbist_outputs

# scan ports
# The scan ports carry nothing outside the test modes. They keep plain budgets
# against clk so that every port is constrained.
set_input_delay -clock clk -max [expr {0.5 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0 [get_ports {scan_out[*]}]
# A layout that holds scan_out low outside the test modes sets
# scan_out_follows_chain to 0, because there the exception below would match
# no path.
if {![info exists ::scan_out_follows_chain] || $::scan_out_follows_chain} {
  # In these modes scan_out only repeats the last flop of each chain, which no
  # board logic reads, so its setup is not checked. Its hold stays.
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# reset
# rst_n is asynchronous to every clock. It reaches the synchronizer chains, the
# output and SPI frame clears and the test-entry flag, and one clk period bounds
# its spread. No clock launches it, so hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and spi_sck crossings
# The request toggle and spi_cs_n enter clk through two-stage synchronizers. The
# request fields are read only after the synchronized toggle has moved, at least
# one frame after they settled. One clk period bounds the skew between them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
# spi_cs_n arrives with the host's 22 ns input delay against spi_sck, so its
# bound into the clk synchronizer is that delay plus one clk period.
set_max_delay [expr {22 + $clk_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
# The armed flag rises at least 50 ns before the first spi_sck edge of a frame
# and is read on the last, so one spi_sck period bounds it.
set_max_delay 50 -ignore_clock_latency -from [get_clocks spi_cs_n] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks spi_cs_n] -to [get_clocks spi_sck]
# The response changes only while the synchronized spi_cs_n is high, and the
# slave loads it at least 50 ns after spi_cs_n falls. One clk period bounds it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
