# Memory self-test mode, at the core clock
set mbist_enable 1
source [file join [file dirname [info script]] vcp_functional.sdc]
