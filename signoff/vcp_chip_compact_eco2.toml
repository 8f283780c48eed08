include = ["signoff/vcp_chip_compact_eco2.limits.toml", "signoff/vcp_chip_common.toml"]
design = "eco/bist_edges/design.json"

# The compact die after ECO 2 and the self-test edge fix: revision 2's RTL
# and bench with the fix's patches and their synthesis, and the two
# metal-only changes on the rebuilt compact die in base
[vars]
results = "build/vcp_chip_compact_eco2"
base = "build/vcp_chip_compact"
synthesis = "build/vcp_chip_eco1/bist_edges"

[files]
synth = "$synthesis/synth.v"
def = "$results/bist_edges/final.def"
gds = "$results/vcp_chip_compact_eco2.gds"

# modes, the main one first
# scan_out is held low while test_mode is low, so the functional modes read
# their constraints with the scan_out exception off, which would match no path.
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

# Scan is stitched in layout. scan_out is compared with test_mode held low
# beside scan_en, so the proof covers every scan output's hold gate.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "the chains are stitched after global placement and the RTL leaves scan_in unread; scan_out stays compared, because ECO 2 holds it low while test_mode is low, as the RTL ties it"

# Metal-only: the base layers, the pad connections and the clock trees stay
# as the compact die has them, and so does the core grid above the signal
# layers.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "ECO 2 and the self-test edge fix are cut on the metal and via masks up to Metal5 alone, so every cell, filler, pin, clock tree and the TopMetal core grid stays as on the compact die"

# No cell is added, removed, moved or resized: the change uses spare cells
[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "nets_rerouted"

# The scan-out pads drew 9.98 of the compact die's 10.17 mW of pad power
[[goal]]
figure = "pad_power_mw"
max = 0.5
