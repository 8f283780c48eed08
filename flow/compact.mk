# The compact die: revision 2 laid out again on a smaller outline, as the
# level vcp_chip_compact

COMPACT := vcp_chip_compact
COMPACT_BUILD := build/$(COMPACT)
COMPACT_CONFIG := signoff/$(COMPACT).toml
COMPACT_SETTINGS := flow/compact.tcl

# Its stages are the flow's own rules in a make of their own, with its build
# folder, revision 2's netlist and sources, and its outline's settings.
# compact-TARGET makes TARGET of the compact die, for example compact-place.
#
# The smaller die leaves less free area for Activ and GatPoly fill, and with
# release 1.1's tiles GatPoly ended 1.3 points above its 15% minimum. Taller
# tiles first, and a larger GatPoly share, bring both layers about 2.1 points
# above theirs.
COMPACT_FRONT_END_TILES := 20420:3200:5000,10420:3200:5000,5420:3200:5000,2420:1600:2000
compact_make = VCP_OUTLINE_SETTINGS=$(COMPACT_SETTINGS) $(MAKE) --no-print-directory \
	BUILD=$(COMPACT_BUILD) FLOW_NETLIST=$(ECO_BUILD)/synth.v FLOW_SETTINGS="$(FLOW_SETTINGS) $(COMPACT_SETTINGS)" \
	DESIGN_JSON=$(ECO_DESIGN) SIGNOFF_CONFIG=$(COMPACT_CONFIG) SIGNOFF_DESIGN=$(EDGES_DESIGN) SIGNOFF_DESIGN_SRC=$(EDGES_SRC)/applied \
	FINAL_GDS=$(COMPACT_BUILD)/$(COMPACT).gds \
	CHECK_BUILD=build/checks_$(COMPACT) VIEWS_DIR=build/views_$(COMPACT) GDS_FRONT_END_TILES=$(COMPACT_FRONT_END_TILES)

compact-%: eco-synth FORCE
	$(compact_make) $*

# CI's part: the flow through global placement with the equivalence of the
# placed netlist, the early sign-off on the DEF after the spare cells, and
# the floorplan and scan checks
.PHONY: compact-ci
compact-ci: eco-synth
	$(compact_make) place equivalence early floorplan-check scan-check

# The lock check on the compact configuration, which is the only run that sees
# whether that configuration still includes its locked limits. The design
# check (two seconds) runs with it: where no lock copy lies beside the
# checkout, lock is not applicable, and a run that judges nothing fails. The
# bench, mutants and coverage are revision 2's and run in eco-signoff-ci.
.PHONY: compact-lock-ci
compact-lock-ci: $(COMPACT_BUILD)/signoff_lock/passed

$(COMPACT_BUILD)/signoff_lock/passed: $(BUILD)/signoff_ci.inputs $(ECO_EDGES_BUILD)/src/applied
	rm -f $@
	signoff run $(COMPACT_CONFIG) --only lock,design --out $(COMPACT_BUILD)/signoff_lock
	touch $@

