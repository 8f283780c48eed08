name,figure,value
vcp_chip,bench_fault_latency_cycles,14
vcp_chip,bench_issue_permille,1000
vcp_chip,bench_mbist_cycles,5142
vcp_chip,bench_peak_from_ns,9.76505e+06
vcp_chip,bench_peak_to_ns,9.76685e+06
vcp_chip,cell_area_um2,474843
vcp_chip,core_area_um2,2.5607e+06
vcp_chip,die_area_um2,6.06625e+06
vcp_chip,excepted_endpoints,33114
vcp_chip,exceptions,27
vcp_chip,hold_slack_ns,0.075442
vcp_chip,max_delays_ns,148.9
vcp_chip,multicycles,10
vcp_chip,period_ns,7.45
vcp_chip,power_mw,101.051
vcp_chip,setup_slack_ns,0.423709
vcp_chip,synth_cells,22005
vcp_chip,timed_endpoints,50682
vcp_chip,wire_length_um,2.58269e+06
vcp_chip_compact,bench_fault_latency_cycles,14
vcp_chip_compact,bench_issue_permille,1000
vcp_chip_compact,bench_mbist_cycles,5142
vcp_chip_compact,bench_peak_from_ns,9.76505e+06
vcp_chip_compact,bench_peak_to_ns,9.76685e+06
vcp_chip_compact,cell_area_um2,478330
vcp_chip_compact,core_area_um2,2.10013e+06
vcp_chip_compact,die_area_um2,5.15475e+06
vcp_chip_compact,excepted_endpoints,32986
vcp_chip_compact,exceptions,27
vcp_chip_compact,hold_slack_ns,0.072273
vcp_chip_compact,max_delays_ns,148.9
vcp_chip_compact,multicycles,10
vcp_chip_compact,period_ns,7.45
vcp_chip_compact,power_mw,103.451
vcp_chip_compact,setup_slack_ns,1.01175
vcp_chip_compact,synth_cells,22124
vcp_chip_compact,timed_endpoints,50682
vcp_chip_compact,wire_length_um,2.3848e+06
vcp_chip_compact_eco2,bench_fault_latency_cycles,14
vcp_chip_compact_eco2,bench_issue_permille,1000
vcp_chip_compact_eco2,bench_mbist_cycles,5142
vcp_chip_compact_eco2,bench_peak_from_ns,9.76505e+06
vcp_chip_compact_eco2,bench_peak_to_ns,9.76685e+06
vcp_chip_compact_eco2,cell_area_um2,478330
vcp_chip_compact_eco2,core_area_um2,2.10013e+06
vcp_chip_compact_eco2,die_area_um2,5.15475e+06
vcp_chip_compact_eco2,excepted_endpoints,32970
vcp_chip_compact_eco2,exceptions,26
vcp_chip_compact_eco2,hold_slack_ns,0.072147
vcp_chip_compact_eco2,max_delays_ns,148.9
vcp_chip_compact_eco2,multicycles,10
vcp_chip_compact_eco2,period_ns,7.45
vcp_chip_compact_eco2,power_mw,93.4618
vcp_chip_compact_eco2,setup_slack_ns,1.01231
vcp_chip_compact_eco2,synth_cells,22124
vcp_chip_compact_eco2,timed_endpoints,50682
vcp_chip_compact_eco2,wire_length_um,2.38932e+06
vcp_chip_eco1,bench_fault_latency_cycles,14
vcp_chip_eco1,bench_issue_permille,1000
vcp_chip_eco1,bench_mbist_cycles,5142
vcp_chip_eco1,bench_peak_from_ns,9.76505e+06
vcp_chip_eco1,bench_peak_to_ns,9.76685e+06
vcp_chip_eco1,cell_area_um2,474843
vcp_chip_eco1,core_area_um2,2.5607e+06
vcp_chip_eco1,die_area_um2,6.06625e+06
vcp_chip_eco1,excepted_endpoints,33114
vcp_chip_eco1,exceptions,27
vcp_chip_eco1,hold_slack_ns,0.075705
vcp_chip_eco1,max_delays_ns,148.9
vcp_chip_eco1,multicycles,10
vcp_chip_eco1,period_ns,7.45
vcp_chip_eco1,power_mw,101.058
vcp_chip_eco1,setup_slack_ns,0.36805
vcp_chip_eco1,synth_cells,22124
vcp_chip_eco1,timed_endpoints,50682
vcp_chip_eco1,wire_length_um,2.59293e+06
vcp_chip_p512,bench_fault_latency_cycles,14
vcp_chip_p512,bench_issue_permille,1000
vcp_chip_p512,bench_mbist_cycles,7702
vcp_chip_p512,bench_peak_from_ns,1.1718e+07
vcp_chip_p512,bench_peak_to_ns,1.17217e+07
vcp_chip_p512,bench_run_steps,512
vcp_chip_p512,cell_area_um2,482919
vcp_chip_p512,core_area_um2,2.5607e+06
vcp_chip_p512,die_area_um2,6.06625e+06
vcp_chip_p512,excepted_endpoints,32574
vcp_chip_p512,exceptions,26
vcp_chip_p512,hold_slack_ns,0.092305
vcp_chip_p512,max_delays_ns,148.9
vcp_chip_p512,multicycles,10
vcp_chip_p512,period_ns,7.45
vcp_chip_p512,power_mw,103.295
vcp_chip_p512,setup_slack_ns,0.509078
vcp_chip_p512,synth_cells,21722
vcp_chip_p512,timed_endpoints,51314
vcp_chip_p512,wire_length_um,2.68107e+06
