# Functional mode
set mbist_enable 0
source [file join [file dirname [info script]] vcp_functional.sdc]
