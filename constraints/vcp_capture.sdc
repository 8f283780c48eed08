# Scan capture mode, all groups pulse on one tck edge
set scan_shift 0
source [file join [file dirname [info script]] vcp_test.sdc]
