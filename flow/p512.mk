# The 512-step derivative's layout, as the level vcp_chip_p512

P512_SETTINGS := flow/p512.tcl
P512_NETLIST ?= $(P512_BUILD)/synth.v
P512_CHECK_BUILD := build/checks_$(P512)
P512_VIEWS_DIR := build/views_$(P512)

# Its stages are the flow's own rules in a make of their own, with its build
# folder, its netlist, sources and macros, and its settings. p512-TARGET
# makes TARGET of the derivative, for example p512-place or p512-groute-seeds.
# Its constraints are read with the scan_out exception off, as sign-off and
# the hand-off views read them, and its GDS takes the layouts of its own
# SRAMs and dense fill on Metal3 and Metal4 as well as Metal1 and Metal2.
# Equivalence keeps scan_out and holds test_mode low, since the stitch holds
# every scan output low outside the test modes. The build folder is named by
# its absolute path, so that the top level's own synthesis rule, which names
# no macros, never stands for the derivative's netlist.
p512_make = VCP_OUTLINE_SETTINGS=$(P512_SETTINGS) VCP_SCAN_OUT_FOLLOWS_CHAIN=0 VCP_SRAM_MASTERS="$(P512_MACROS)" \
	VCP_DENSE_FILL_METALS="8 10 30:4800 50:4800" EQUIV_SCAN_OUT_HELD=1 $(MAKE) --no-print-directory \
	BUILD=$(abspath $(P512_BUILD)) FLOW_NETLIST=$(P512_NETLIST) FLOW_SETTINGS="$(FLOW_SETTINGS) $(P512_SETTINGS)" \
	DESIGN_JSON=$(P512_DESIGN) MACROS="$(P512_MACROS)" SIGNOFF_CONFIG=$(P512_CONFIG) \
	SIGNOFF_DESIGN=$(P512_DESIGN) SIGNOFF_DESIGN_SRC=$(P512_SRC)/applied \
	FINAL_GDS=$(P512_BUILD)/$(P512).gds CHECK_BUILD=$(P512_CHECK_BUILD) VIEWS_DIR=$(P512_VIEWS_DIR) \
	VIEW_DB=$(abspath $(P512_BUILD))/10_final.odb VIEW_GDS=$(P512_BUILD)/$(P512).gds VIEW_NETLIST=$(abspath $(P512_BUILD))/final.v

p512-%: p512-synth FORCE
	$(p512_make) $*

# CI's part, as for the other outlines
.PHONY: p512-ci p512-net-cuts p512-read-paths p512-final-scan-check p512-gds-all
p512-ci: p512-synth
	$(p512_make) place equivalence early floorplan-check scan-check

# Nets across lane 1's column on the stitched placement with its spares
p512-net-cuts: p512-synth
	$(p512_make) net-cuts

# The program and reference read paths, before and after the clock advance
p512-read-paths: p512-synth
	$(p512_make) sram-read-paths

# The scan check on the final DEF, through the hold gate at each chain end
p512-final-scan-check: p512-synth
	$(p512_make) scan-check STITCHED_DEF=$(abspath $(P512_BUILD))/final.def

# Down to the GDS, with the layout picture and the hand-off views
p512-gds-all: p512-synth
	$(p512_make) gds layout-picture views
