# Scan shift mode, groups pulse on successive tck edges
set scan_shift 1
source [file join [file dirname [info script]] vcp_test.sdc]
