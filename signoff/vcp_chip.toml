include = ["signoff/vcp_chip.limits.toml", "signoff/vcp_chip_common.toml", "signoff/vcp_chip_modes.toml"]
design = "design.json"

# the build folder; -D results=... points a run at another build of the flow
[vars]
results = "build/vcp_chip"

[files]
synth = "$results/synth.v"
def = "$results/final.def"
gds = "$results/vcp_chip.gds"

