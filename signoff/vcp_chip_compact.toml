include = ["signoff/vcp_chip_compact.limits.toml", "signoff/vcp_chip_common.toml", "signoff/vcp_chip_modes.toml"]
design = "eco/design.json"

# Revision 2 laid out again on the compact die: the patched copy of the RTL
# and bench, the same synthesis as revision 2, and the compact layout
[vars]
results = "build/vcp_chip_compact"
synthesis = "build/vcp_chip_eco1"

[files]
synth = "$synthesis/synth.v"
def = "$results/final.def"
gds = "$results/vcp_chip_compact.gds"
