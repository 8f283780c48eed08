# Sampled scan enable in the flow's shift scene
# Every layout so far was repaired and routed with shift constraints that held
# the sampled scan enable at 1 and had no exception on its paths, so hold
# repair in shift saw steady shift alone. The scene is put back that way, so
# that the clock tree and route stages rebuild those layouts as they were.
# Sign-off and check-scan-enable time the enable's change on each routed
# layout.
set scan_enable_sampler [get_cells -hierarchical *u_clock_ctrl.scan_en_sampled*]
unset_path_exceptions -setup -hold -from $scan_enable_sampler -to [get_clocks tck_g*]
set_case_analysis 1 [get_pins -hierarchical *u_clock_ctrl.scan_en_sampled*/Q]
