name,figure,value
vcp_chip,bench_fault_latency_cycles,14
vcp_chip,bench_issue_permille,1000
vcp_chip,bench_mbist_cycles,5142
vcp_chip,bench_power_from_ns,1.29376e+07
vcp_chip,bench_power_to_ns,1.29986e+07
vcp_chip,cell_area_um2,473094
vcp_chip,core_area_um2,2.5607e+06
vcp_chip,die_area_um2,6.06625e+06
vcp_chip,excepted_endpoints,17970
vcp_chip,exceptions,26
vcp_chip,hold_slack_ns,0.081949
vcp_chip,max_delays_ns,148.9
vcp_chip,multicycles,10
vcp_chip,period_ns,7.45
vcp_chip,power_mw,7.75069
vcp_chip,setup_slack_ns,0.311973
vcp_chip,synth_cells,22062
vcp_chip,timed_endpoints,43142
vcp_chip,wire_length_um,2.39272e+06
