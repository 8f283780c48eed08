# Revision 2: the patched copy of the RTL and bench, its synthesis, and the
# metal-only change on release 1.1's routed database

ECO := vcp_chip_eco1
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := eco/design.json
ECO_CONFIG := signoff/$(ECO).toml
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)

.PHONY: eco-src eco-bench eco-synth

# rtl/ and tb/ stay as release 1.1 has them; the patches go onto a copy
eco-src: $(ECO_SRC)/applied

$(ECO_SRC).inputs: FORCE
	@$(call content_stamp,$(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES) $(ECO_DESIGN))

$(ECO_SRC)/applied: $(ECO_SRC).inputs
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

# The bench of revision 2 on its RTL, every run of eco/design.json
eco-bench: eco-src
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO_DESIGN) BENCH_BUILD=$(ECO_BUILD)/bench

# synthesis of the patched RTL, the netlist that the change is taken from and
# that sign-off's equivalence check compares with
ECO_RTL_FILES = $(call design_files,$(ECO_DESIGN))

eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.inputs: $(ECO_SRC)/applied FORCE
	@$(call content_stamp,$(ECO_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.inputs
	$(call synth_run,$(ECO_BUILD),constraints/vcp_func.sdc,$(ECO_RTL_FILES)) || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	grep "FLOW-040\|PROOF-001" $(ECO_BUILD)/synth.log

# Registers whose next state differs between release 1.1's synthesis and
# revision 2's
.PHONY: eco-diff
eco-diff: $(ECO_BUILD)/diff/registers.txt

$(ECO_BUILD)/diff/registers.txt: $(BUILD)/synth.v $(ECO_BUILD)/synth.v
	$(call equiv_diff,$(ECO_BUILD)/diff,$(BUILD)/synth.v,$(ECO_BUILD)/synth.v)
	cat $@

# ---------------------------------------------------------------------------
# The metal-only stage on release 1.1's routed database. It starts only once
# the rebuilt base matches release 1.1's committed fingerprint.
# ---------------------------------------------------------------------------
ECO1_ODB := $(ECO_BUILD)/eco_final.odb
ECO1_DEF := $(ECO_BUILD)/final.def
ECO1_NETLIST := $(ECO_BUILD)/final.v
ECO1_SPEF := $(ECO_BUILD)/eco.spef
ECO1_SPARES := $(ECO_BUILD)/eco_spares.txt

# The level's layout is ECO 1's with the self-test edge fix on top, a second
# metal-only stage (flow/bist_edges.mk)
ECO_EDGES_BUILD := $(ECO_BUILD)/bist_edges
ECO_ODB := $(ECO_EDGES_BUILD)/edges_final.odb
ECO_DEF := $(ECO_EDGES_BUILD)/final.def
ECO_NETLIST := $(ECO_EDGES_BUILD)/final.v
ECO_SPEF := $(ECO_EDGES_BUILD)/edges.spef
ECO_SPARES := $(ECO_EDGES_BUILD)/spares_used.txt
ECO_GDS := $(ECO_BUILD)/$(ECO).gds

.PHONY: eco eco-gds eco-check eco-masks eco-signoff

eco: $(ECO_ODB)
eco-gds: $(ECO_GDS)

$(ECO_BUILD)/base.passed: $(FINAL_DEF) $(FINAL_GDS) $(BASE_FINGERPRINT)
	rm -f $@
	$(MAKE) --no-print-directory check-base CHECK_BUILD=$(ECO_BUILD)
	touch $@

$(ECO1_ODB) $(ECO1_DEF) $(ECO1_NETLIST) $(ECO1_SPEF) $(ECO1_SPARES) &: $(ECO_BUILD)/base.passed $(BUILD)/10_final.odb \
		$(BUILD)/9_route.spef $(ECO_BUILD)/diff/registers.txt flow/eco.tcl flow/metal_change.tcl flow/metal_route.tcl flow/gcell_overflow.tcl $(FLOW_SETTINGS) $(wildcard constraints/*.sdc)
	mkdir -p $(ECO_BUILD)/logs
	VCP_RESULTS=$(ECO_BUILD) VCP_ECO_BASE=$(BUILD) VCP_ECO_CHANGED=$(ECO_BUILD)/diff/registers.txt \
		$(PNR) -threads $(ROUTE_THREADS) -exit flow/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/logs/eco.log; exit 1; }
	cat $(ECO_BUILD)/reports/eco.timing.rpt

# GDS as the flow writes it, from the ECO's DEF
$(eval $(call gds_rules,$(ECO_BUILD),$(ECO_DEF),$(ECO_GDS),))

# The project checks on the ECO layout, in a folder of their own. The scan
# chains are release 1.1's, which the change leaves as they are.
# Floorplan and scan stitching are release 1.1's and are not checked again.
ECO_CHECK_BUILD := build/checks_$(ECO)
ECO_CHECK_TARGETS := check-xprop check-mbist-sim check-r8 check-hold-buffers check-skew check-scan-enable scan-sim-timed check-utilization \
	check-spares scan-sim check-shift-ir check-groute check-fill-density
eco_check_vars = CHECK_BUILD=$(ECO_CHECK_BUILD) CHECK_NETLIST=$(ECO_NETLIST) CHECK_DEF=$(ECO_DEF) \
	CHECK_SPEF=$(ECO_SPEF) CHECK_SPARES_USED=$(ECO_SPARES) FINAL_GDS=$(ECO_GDS) \
	ROUTE_OVERFLOW_REPORT=$(ECO_EDGES_BUILD)/reports/edges_overflow.rpt

eco-check: $(ECO_DEF) $(ECO_GDS)
	$(MAKE) --no-print-directory -k $(ECO_CHECK_TARGETS) $(eco_check_vars)

# Mask layers that differ from release 1.1, for the integration notes
eco-masks: $(ECO_GDS)
	$(MAKE) --no-print-directory check-masks MASKS_GDS=$(ECO_GDS) MASKS_REPORT=$(ECO_BUILD)/reports/mask_layers.txt \
		CHECK_BUILD=$(ECO_CHECK_BUILD)

# Sign-off of revision 2, with the base build beside it
eco-signoff: $(ECO_DEF) $(ECO_GDS) $(ECO_EDGES_BUILD)/synth.v
	signoff run $(ECO_CONFIG) --out build/signoff/$(ECO)

# ---------------------------------------------------------------------------
# Hand-off views of revision 2, from the ECO's own files by explicit path.
# Nothing is rebuilt here: a missing file stops the target, because a make
# rule would rebuild it from release 1.1's RTL.
# ---------------------------------------------------------------------------
ECO_VIEWS_DIR := build/views_$(ECO)
ECO_VIEW_INPUTS := $(ECO_GDS) $(ECO_NETLIST) $(ECO_ODB) $(SCAN_CHAINS)

.PHONY: eco-views
eco-views:
	@for input in $(sort $(ECO_VIEW_INPUTS)); do \
		test -s $$input || { echo "eco-views: $$input is missing; make eco eco-gds builds it"; exit 1; }; \
	done
	rm -rf $(ECO_VIEWS_DIR)
	mkdir -p $(ECO_VIEWS_DIR)/logs
	cp $(ECO_GDS) $(ECO_VIEWS_DIR)/$(TOP).gds
	sha256sum $(ECO_GDS) $(ECO_VIEWS_DIR)/$(TOP).gds > $(ECO_VIEWS_DIR)/$(TOP).gds.sha256
	test $$(cut -d ' ' -f 1 $(ECO_VIEWS_DIR)/$(TOP).gds.sha256 | sort -u | wc -l) -eq 1
	cp $(ECO_NETLIST) $(ECO_VIEWS_DIR)/$(TOP).v
	cp $(SCAN_CHAINS) $(ECO_VIEWS_DIR)/scan_chains.txt
	echo "scan_chains.txt is release 1.1's chain description, which revision 2 leaves unchanged: $$(sha256sum $(SCAN_CHAINS) | cut -d ' ' -f 1)" \
		> $(ECO_VIEWS_DIR)/scan_chains.note
	set -e; view() { VCP_RESULTS=$(ECO_BUILD) VCP_FINAL_DB=$(ECO_ODB) VCP_VIEWS=$(ECO_VIEWS_DIR) "$$@"; }; \
	view $(PNR) -threads $(FLOW_THREADS) -exit flow/views_layout.tcl > $(ECO_VIEWS_DIR)/logs/layout.log 2>&1; \
	for corner in $(VIEW_CORNERS); do \
		view env VCP_CORNER=$$corner $(PNR) -threads $(FLOW_THREADS) -exit flow/views_corner.tcl \
			> $(ECO_VIEWS_DIR)/logs/corner_$$corner.log 2>&1; \
	done; \
	for mode in $(VIEW_MODES); do \
		view env VCP_MODE=$$mode VCP_SDC=constraints/vcp_$$mode.sdc $(PNR) -threads $(FLOW_THREADS) -exit flow/views_mode.tcl \
			> $(ECO_VIEWS_DIR)/logs/mode_$$mode.log 2>&1; \
	done
	@for view in $(patsubst $(VIEWS_DIR)/%,$(ECO_VIEWS_DIR)/%,$(VIEW_FILES)) $(ECO_VIEWS_DIR)/scan_chains.note; do \
		test -s $$view || { echo "eco-views: $$view is missing or empty"; exit 1; }; \
	done
	@ls -l $(ECO_VIEWS_DIR)
