# Modes and scan insertion of the levels whose scan outputs repeat the chain ends

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/vcp_func.sdc"]
[[mode]]
name = "mbist"
sdc = ["constraints/vcp_mbist.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/vcp_shift.sdc"]
[[mode]]
name = "capture"
sdc = ["constraints/vcp_capture.sdc"]

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"
