# Synthesis of vcp_chip
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# libraries, slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set macros {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
# the 512-step derivative names its own
if {[info exists ::env(VCP_MACROS)] && [string trim $::env(VCP_MACROS)] ne ""} {
  set macros $::env(VCP_MACROS)
}
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the LEF the wire load model more than doubles the wires of a large
# IHP block.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells that synthesis must not choose
# Delay cells are left to hold repair in layout, pads would be taken as
# buffers, and the clock gates and scan flops only enter by instance or by
# scan insertion. The rest are barred by the platform or break its rules.
set_dont_use {
  sg13g2_dlygate4sd*
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sdf*
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_antennanp
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_fill_*
  sg13g2_decap_*
}

# registers as written
# Constant and equal registers stay, so that the netlist pairs register by
# register with the RTL, and no register holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top vcp_chip $rtl_files
link_design vcp_chip

# pads and clock wrappers
# Supply pads drive nothing, and an enabled clock gate or a static clock mux
# could be folded away, so each is kept as instantiated.
set kept_cells [concat \
  [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"] \
  [get_cells -hierarchical *u_group_mux_*.u_cell] \
  [get_cells -hierarchical *u_spi_mux.u_cell] \
  [get_cells -hierarchical *u_tck_gate_*.u_cell] \
  [get_cells -hierarchical *u_done_mux.u_cell] \
  [get_cells -hierarchical *u_fail_mux.u_cell] \
  [get_cells -hierarchical *u_core_bypass.u_cell] \
  [get_cells -hierarchical *u_out_bypass.u_cell] \
  [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]]
set_dont_touch $kept_cells

read_sdc -read_dir [file dirname $sdc_file] $sdc_file

# gatesyn applies case analysis at the pin alone and does not carry test_mode
# through the clock and output multiplexers, so it would time tck paths that
# the timer cuts in the functional mode. Those are cut here for synthesis only.
set_false_path -from [get_clocks tck]
set_false_path -to [get_clocks tck]
# For the same reason the test-mode reset bypass puts rst_n on the synchronous
# reset of every register within its bound, which relaxed the whole clock. In
# the functional modes rst_n only reaches the synchronizers and the
# asynchronous clears, which layout repairs, so its paths are cut here too.
set_false_path -from [get_ports rst_n]

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
