# ECO 2: the compact die with every scan output held low while test_mode is
# low, a metal-only change on the compact die's routed database

ECO2 := vcp_chip_compact_eco2
ECO2_BUILD := build/$(ECO2)
ECO2_CONFIG := signoff/$(ECO2).toml
ECO2_SETTINGS := VCP_OUTLINE_SETTINGS=$(COMPACT_SETTINGS)

COMPACT_FINAL_DEF := $(COMPACT_BUILD)/final.def
COMPACT_GDS := $(COMPACT_BUILD)/$(COMPACT).gds
COMPACT_FINGERPRINT := eco/compact_fingerprint.txt
COMPACT_RELEASE := 1.3
COMPACT_RELEASE_COMMIT := a4ef6b5

ECO2_STAGE_ODB := $(ECO2_BUILD)/eco2_final.odb
ECO2_STAGE_DEF := $(ECO2_BUILD)/final.def
ECO2_STAGE_NETLIST := $(ECO2_BUILD)/final.v
ECO2_STAGE_SPEF := $(ECO2_BUILD)/eco2.spef
ECO2_STAGE_SPARES := $(ECO2_BUILD)/eco2_spares.txt

# The level's layout is ECO 2's with the self-test edge fix on top, a second
# metal-only stage (flow/bist_edges.mk)
ECO2_EDGES_BUILD := $(ECO2_BUILD)/bist_edges
ECO2_ODB := $(ECO2_EDGES_BUILD)/edges_final.odb
ECO2_DEF := $(ECO2_EDGES_BUILD)/final.def
ECO2_NETLIST := $(ECO2_EDGES_BUILD)/final.v
ECO2_SPEF := $(ECO2_EDGES_BUILD)/edges.spef
ECO2_SPARES := $(ECO2_EDGES_BUILD)/spares_used.txt
ECO2_GDS := $(ECO2_BUILD)/$(ECO2).gds
ECO2_TIMING := $(ECO2_BUILD)/reports/eco2.timing.rpt

.PHONY: compact-fingerprint eco2 eco2-gds eco2-timing eco2-check eco2-masks eco2-scan-check eco2-views

# Written once from a clean rebuild whose compact layout is release 1.3's,
# given by folder (COMPACT_FINGERPRINT_BUILD=...)
compact-fingerprint:
	@test -n "$(COMPACT_FINGERPRINT_BUILD)" || { echo "compact-fingerprint: give COMPACT_FINGERPRINT_BUILD, the folder of a clean rebuild of the compact die of release $(COMPACT_RELEASE)"; exit 1; }
	$(PYTHON_EXE) scripts/layout_fingerprint.py write $(COMPACT_FINGERPRINT_BUILD)/final.def $(COMPACT_FINGERPRINT_BUILD)/$(COMPACT).gds \
		--out $(COMPACT_FINGERPRINT) \
		--source "release $(COMPACT_RELEASE)'s signed-off build of the compact die, a clean rebuild of commit $(COMPACT_RELEASE_COMMIT)"
	$(PYTHON_EXE) scripts/layout_fingerprint.py check $(COMPACT_FINGERPRINT_BUILD)/final.def $(COMPACT_FINGERPRINT_BUILD)/$(COMPACT).gds \
		--fingerprint $(COMPACT_FINGERPRINT) --name compact-fingerprint

# The compact die is built by its own make first; the stage then starts only
# once the rebuilt compact die matches the fingerprint.
eco2: compact-gds
	$(MAKE) --no-print-directory $(ECO2_STAGE_ODB) $(ECO2_TIMING) $(ECO2_ODB)

eco2-gds: eco2
	$(MAKE) --no-print-directory $(ECO2_GDS)

$(ECO2_BUILD)/base.passed: $(COMPACT_FINAL_DEF) $(COMPACT_GDS) $(COMPACT_FINGERPRINT)
	rm -f $@
	$(MAKE) --no-print-directory check-base BASE_DEF=$(COMPACT_FINAL_DEF) BASE_GDS=$(COMPACT_GDS) \
		BASE_FINGERPRINT=$(COMPACT_FINGERPRINT) CHECK_BUILD=$(ECO2_BUILD)
	touch $@

$(ECO2_STAGE_ODB) $(ECO2_STAGE_DEF) $(ECO2_STAGE_NETLIST) $(ECO2_STAGE_SPEF) $(ECO2_STAGE_SPARES) &: $(ECO2_BUILD)/base.passed $(COMPACT_BUILD)/10_final.odb \
		$(COMPACT_BUILD)/scan_chains.txt flow/eco2.tcl flow/metal_route.tcl flow/gcell_overflow.tcl $(FLOW_SETTINGS) $(COMPACT_SETTINGS) $(wildcard constraints/*.sdc)
	mkdir -p $(ECO2_BUILD)/logs
	$(ECO2_SETTINGS) VCP_RESULTS=$(ECO2_BUILD) VCP_ECO_BASE=$(COMPACT_BUILD) VCP_SCAN_CHAINS=$(COMPACT_BUILD)/scan_chains.txt \
		$(PNR) -threads $(ROUTE_THREADS) -exit flow/eco2.tcl > $(ECO2_BUILD)/logs/eco2.log 2>&1 \
		|| { tail -20 $(ECO2_BUILD)/logs/eco2.log; exit 1; }
	cat $(ECO2_BUILD)/reports/eco2.gates.rpt $(ECO2_BUILD)/reports/eco2.limits.rpt

# Timing of the changed nets' paths on the compact die, with its own
# constraints, and on ECO 2, side by side
eco2-timing: $(ECO2_TIMING)

$(ECO2_TIMING): $(ECO2_STAGE_ODB) $(ECO2_STAGE_SPEF) flow/eco2_timing.tcl
	set -e; timing() { env $(ECO2_SETTINGS) VCP_RESULTS=$(ECO2_BUILD) "$$@" $(PNR) -threads $(FLOW_THREADS) -exit flow/eco2_timing.tcl; }; \
	timing VCP_TIMING_DB=$(COMPACT_BUILD)/10_final.odb VCP_TIMING_SPEF=$(COMPACT_BUILD)/9_route.spef VCP_SCAN_OUT_FOLLOWS_CHAIN=1 \
		VCP_TIMING_REPORT=$(ECO2_BUILD)/reports/eco2.timing_base.txt > $(ECO2_BUILD)/logs/eco2_timing_base.log 2>&1; \
	timing VCP_TIMING_DB=$(ECO2_STAGE_ODB) VCP_TIMING_SPEF=$(ECO2_STAGE_SPEF) VCP_SCAN_OUT_FOLLOWS_CHAIN=0 \
		VCP_TIMING_REPORT=$(ECO2_BUILD)/reports/eco2.timing_eco2.txt > $(ECO2_BUILD)/logs/eco2_timing_eco2.log 2>&1
	awk 'BEGIN { printf "%-6s %-52s %-7s %-4s %-5s %8s %8s\n", "kind", "point", "mode", "corn", "check", "compact", "eco2" } \
		FNR == 1 { file++ } file == 1 { before[FNR] = $$6; key[FNR] = $$1 " " $$2 " " $$3 " " $$4 " " $$5; next } \
		$$1 " " $$2 " " $$3 " " $$4 " " $$5 != key[FNR] { print "eco2 timing: the reports differ at line " FNR > "/dev/stderr"; exit 1 } \
		{ printf "%-6s %-52s %-7s %-4s %-5s %8s %8s\n", $$1, $$2, $$3, $$4, $$5, before[FNR], $$6 }' \
		$(ECO2_BUILD)/reports/eco2.timing_base.txt $(ECO2_BUILD)/reports/eco2.timing_eco2.txt > $@.tmp
	mv $@.tmp $@

# GDS as the compact die's flow writes it, from the ECO's DEF, with the
# compact die's front-end fill tiles
$(eval $(call gds_rules,$(ECO2_BUILD),$(ECO2_DEF),$(ECO2_GDS),COMPACT_FRONT_END_TILES))

# The project checks on ECO 2, in a folder of their own, with the compact
# die's settings and scan chains. The scan check reads the final DEF and
# follows each chain through its hold gate to the pad.
ECO2_CHECK_BUILD := build/checks_$(ECO2)
ECO2_CHECK_TARGETS := check-xprop check-mbist-sim check-r8 check-hold-buffers check-skew check-scan-enable scan-sim-timed check-utilization \
	check-spares scan-sim check-shift-ir check-groute check-fill-density
eco2_check_vars = CHECK_BUILD=$(ECO2_CHECK_BUILD) CHECK_NETLIST=$(ECO2_NETLIST) CHECK_DEF=$(ECO2_DEF) \
	CHECK_SPEF=$(ECO2_SPEF) CHECK_SPARES_USED=$(ECO2_SPARES) FINAL_GDS=$(ECO2_GDS) \
	ROUTE_OVERFLOW_REPORT=$(ECO2_EDGES_BUILD)/reports/edges_overflow.rpt

eco2-check: eco2-gds
	status=0; \
	$(compact_make) -k $(ECO2_CHECK_TARGETS) $(eco2_check_vars) || status=1; \
	$(MAKE) --no-print-directory eco2-scan-check || status=1; \
	exit $$status

ECO2_SCAN_DEF ?= $(ECO2_DEF)
eco2-scan-check:
	$(ECO2_SETTINGS) VCP_RESULTS=$(ECO2_BUILD) VCP_DEF=$(ECO2_SCAN_DEF) VCP_SCAN_CHAINS=$(COMPACT_BUILD)/scan_chains.txt \
		VCP_SCAN_HOLD_GATE=1 $(PNR) -exit scripts/check_scan.tcl

# Mask layers that differ from the compact die, against the rebuilt base and
# the fingerprint
eco2-masks: eco2-gds
	$(MAKE) --no-print-directory check-masks MASKS_GDS=$(ECO2_GDS) MASKS_BASE_GDS=$(COMPACT_GDS) \
		BASE_FINGERPRINT=$(COMPACT_FINGERPRINT) MASKS_REPORT=$(ECO2_BUILD)/reports/mask_layers.txt \
		CHECK_BUILD=$(ECO2_CHECK_BUILD)

# The lock and design checks on ECO 2's configuration, as for the compact die
.PHONY: eco2-lock-ci
eco2-lock-ci: $(ECO2_BUILD)/signoff_lock/passed

$(ECO2_BUILD)/signoff_lock/passed: $(BUILD)/signoff_ci.inputs $(ECO_EDGES_BUILD)/src/applied
	rm -f $@
	signoff run $(ECO2_CONFIG) --only lock,design --out $(ECO2_BUILD)/signoff_lock
	touch $@

# ---------------------------------------------------------------------------
# Hand-off views of ECO 2, from its own files by explicit path. Nothing is
# rebuilt here. The scan chain description is the compact die's, which the
# change leaves as it is, and the constraints are written with the scan_out
# exception off.
# ---------------------------------------------------------------------------
ECO2_VIEWS_DIR := build/views_$(ECO2)
ECO2_VIEW_INPUTS := $(ECO2_GDS) $(ECO2_NETLIST) $(ECO2_ODB) $(COMPACT_BUILD)/scan_chains.txt

eco2-views:
	@for input in $(sort $(ECO2_VIEW_INPUTS)); do \
		test -s $$input || { echo "eco2-views: $$input is missing; make eco2-gds builds it"; exit 1; }; \
	done
	rm -rf $(ECO2_VIEWS_DIR)
	mkdir -p $(ECO2_VIEWS_DIR)/logs
	cp $(ECO2_GDS) $(ECO2_VIEWS_DIR)/$(TOP).gds
	sha256sum $(ECO2_GDS) $(ECO2_VIEWS_DIR)/$(TOP).gds > $(ECO2_VIEWS_DIR)/$(TOP).gds.sha256
	test $$(cut -d ' ' -f 1 $(ECO2_VIEWS_DIR)/$(TOP).gds.sha256 | sort -u | wc -l) -eq 1
	cp $(ECO2_NETLIST) $(ECO2_VIEWS_DIR)/$(TOP).v
	cp $(COMPACT_BUILD)/scan_chains.txt $(ECO2_VIEWS_DIR)/scan_chains.txt
	echo "scan_chains.txt is the compact die's chain description, which ECO 2 leaves unchanged: $$(sha256sum $(COMPACT_BUILD)/scan_chains.txt | cut -d ' ' -f 1)" \
		> $(ECO2_VIEWS_DIR)/scan_chains.note
	set -e; view() { $(ECO2_SETTINGS) VCP_RESULTS=$(ECO2_BUILD) VCP_FINAL_DB=$(ECO2_ODB) VCP_VIEWS=$(ECO2_VIEWS_DIR) "$$@"; }; \
	view $(PNR) -threads $(FLOW_THREADS) -exit flow/views_layout.tcl > $(ECO2_VIEWS_DIR)/logs/layout.log 2>&1; \
	for corner in $(VIEW_CORNERS); do \
		view env VCP_CORNER=$$corner $(PNR) -threads $(FLOW_THREADS) -exit flow/views_corner.tcl \
			> $(ECO2_VIEWS_DIR)/logs/corner_$$corner.log 2>&1; \
	done; \
	for mode in $(VIEW_MODES); do \
		view env VCP_MODE=$$mode VCP_SDC=constraints/vcp_$$mode.sdc VCP_SCAN_OUT_FOLLOWS_CHAIN=0 \
			$(PNR) -threads $(FLOW_THREADS) -exit flow/views_mode.tcl > $(ECO2_VIEWS_DIR)/logs/mode_$$mode.log 2>&1; \
	done
	@for view in $(patsubst $(VIEWS_DIR)/%,$(ECO2_VIEWS_DIR)/%,$(VIEW_FILES)) $(ECO2_VIEWS_DIR)/scan_chains.note; do \
		test -s $$view || { echo "eco2-views: $$view is missing or empty"; exit 1; }; \
	done
	@ls -l $(ECO2_VIEWS_DIR)
