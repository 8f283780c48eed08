# Board and on-chip variation, shared by every mode

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board load
set_load 10 [all_outputs]

# The driver names a cell of the slow library. Timing views for the hand-off
# are written with vcp_views set, so they leave it out.
if {![info exists vcp_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
