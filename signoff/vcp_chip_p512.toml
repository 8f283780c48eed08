include = ["signoff/vcp_chip_p512.limits.toml", "signoff/vcp_chip_common.toml"]
design = "p512/design.json"

# The 512-step derivative: revision 2's RTL and bench with the derivative's
# patches, its own synthesis and its own layout in release 1.1's outline
[vars]
results = "build/vcp_chip_p512"

[files]
synth = "$results/synth.v"
def = "$results/final.def"
gds = "$results/vcp_chip_p512.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# modes, the main one first
# scan insertion holds every scan output low while test_mode is low, so the
# functional modes read their constraints with the scan_out exception off
[[mode]]
name = "func"
sdc = ["constraints/vcp_func.sdc"]
vars = { scan_out_follows_chain = "0" }
[[mode]]
name = "mbist"
sdc = ["constraints/vcp_mbist.sdc"]
vars = { scan_out_follows_chain = "0" }
[[mode]]
name = "shift"
sdc = ["constraints/vcp_shift.sdc"]
[[mode]]
name = "capture"
sdc = ["constraints/vcp_capture.sdc"]

# Scan is stitched in layout, with a hold gate on test_mode at each chain end.
# scan_out is compared with test_mode held low beside scan_en.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "the chains are stitched after global placement and the RTL leaves scan_in unread; scan_out stays compared, because the gate at each chain end holds it low while test_mode is low, as the RTL ties it"
