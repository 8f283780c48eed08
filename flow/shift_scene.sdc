# Sampled scan enable in the flow's shift scene
# Every layout so far was repaired and routed with the sampled scan enable
# held at 1 here, so hold repair in shift saw steady shift alone. The flow
# keeps the hold to rebuild those layouts as they were. Sign-off and
# check-scan-enable time the enable's change on each routed layout.
set_case_analysis 1 [get_pins -hierarchical *u_clock_ctrl.scan_en_sampled*/Q]
