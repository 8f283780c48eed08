include = ["signoff/vcp_chip_compact.limits.toml", "signoff/vcp_chip_common.toml", "signoff/vcp_chip_modes.toml"]
design = "eco/bist_edges/design.json"

# The compact die with the self-test edge fix: revision 2's RTL and bench
# with the fix's patches and their synthesis, and the fix as a metal-only
# change on the rebuilt compact die, which stays in the build folder as the
# start of ECO 2
[vars]
results = "build/vcp_chip_compact"
synthesis = "build/vcp_chip_eco1/bist_edges"

[files]
synth = "$synthesis/synth.v"
def = "$results/bist_edges/final.def"
gds = "$results/bist_edges/vcp_chip_compact.gds"

# Metal-only: the base layers, the pad connections and the clock trees stay
# as the compact die has them, and so does the core grid above the signal
# layers.
[frozen]
start = "$results/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "the self-test edge fix is cut on the metal and via masks up to Metal5 alone, so every cell, filler, pin, clock tree and the TopMetal core grid stays as on the compact die"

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
