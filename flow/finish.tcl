# Final database, DEF and netlist of the routed chip
source [file join [file dirname [info script]] settings.tcl]

read_db [file join $results_dir 9_route.odb]

check_placement
detailed_route -check_only -output_drc [file join $results_dir reports 10_final_drc.rpt]
check_antennas -report_file [file join $results_dir reports 10_final_antennas.rpt]

write_db [file join $results_dir 10_final.odb]
write_def [file join $results_dir final.def]
write_verilog [file join $results_dir final.v]
