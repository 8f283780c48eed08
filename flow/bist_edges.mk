# Self-test edge fix: a patched copy of each RTL and bench with its synthesis,
# and a metal-only stage on the routed databases of release 1.1, the compact
# die, ECO 1 and ECO 2, which the four levels then are. The frozen databases
# stay as they are and remain the start of ECO 1 and ECO 2. The derivative
# takes the same patches into its own RTL (flow/p512_src.mk).

EDGES_PATCH_DIR := eco/bist_edges

# Patched copy, synthesis and the registers whose next state differs from
# the unfixed synthesis: $(1) folder, $(2) patches, $(3) design file,
# $(4) the unfixed netlist
define edges_sources
$(1)/src.inputs: FORCE
	@$$(call content_stamp,$$(wildcard rtl/*.sv tb/*.sv) $(2) $(3))

$(1)/src/applied: $(1)/src.inputs
	$$(call patched_copy,$(1)/src,$(2))

$(1)/synth.inputs: $(1)/src/applied FORCE
	@$$(call content_stamp,$$(call design_files,$(3)) $$(CONSTRAINTS) tools/synth.tcl)

$(1)/synth.v: $(1)/synth.inputs
	$$(call synth_run,$(1),constraints/vcp_func.sdc,$$(call design_files,$(3))) || { tail -20 $(1)/synth.log; exit 1; }
	grep "FLOW-040\|PROOF-001" $(1)/synth.log

$(1)/diff/registers.txt: $(4) $(1)/synth.v
	$$(call equiv_diff,$(1)/diff,$(4),$(1)/synth.v)
	cat $$@
endef

# Revision 2's copy, which ECO 1, the compact die and ECO 2 share. Its bench,
# and release 1.1's, also take the planted memory fault run, which the
# derivative's bench has of its own.
EDGES_BUILD := $(ECO_EDGES_BUILD)
EDGES_SRC := $(EDGES_BUILD)/src
EDGES_DESIGN := $(EDGES_PATCH_DIR)/design.json
EDGES_OWN_PATCHES := $(wildcard $(EDGES_PATCH_DIR)/rtl.patch $(EDGES_PATCH_DIR)/tb.patch)
EDGES_FAULT_PATCH := $(EDGES_PATCH_DIR)/tb_memory_fault.patch
EDGES_PATCHES := $(ECO_PATCHES) $(EDGES_OWN_PATCHES) $(EDGES_FAULT_PATCH)
EDGES_SYNTH := $(EDGES_BUILD)/synth.v
$(eval $(call edges_sources,$(EDGES_BUILD),$(EDGES_PATCHES),$(EDGES_DESIGN),$(ECO_BUILD)/synth.v))

# Release 1.1's copy. Its host interface lacks revision 2's COMMIT rule, so
# the RTL patch has its own context. Its bench first gets revision 2's task
# that places a frame's decode on a given edge, which the tests use.
RELEASE_FIX_BUILD := build/$(TOP)/bist_edges
RELEASE_FIX_SRC := $(RELEASE_FIX_BUILD)/src
RELEASE_FIX_DESIGN := $(EDGES_PATCH_DIR)/release_1_1/design.json
RELEASE_FIX_PATCHES := $(addprefix $(EDGES_PATCH_DIR)/,release_1_1/rtl.patch release_1_1/tb_frame.patch tb.patch) $(EDGES_FAULT_PATCH)
RELEASE_FIX_SYNTH := $(RELEASE_FIX_BUILD)/synth.v
$(eval $(call edges_sources,$(RELEASE_FIX_BUILD),$(RELEASE_FIX_PATCHES),$(RELEASE_FIX_DESIGN),build/$(TOP)/synth.v))

.PHONY: edges-src edges-bench edges-synth edges-diff release-fix-src release-fix-bench release-fix-synth release-fix-diff \
	edges-bench-faults release-fix-bench-faults

edges-src: $(EDGES_SRC)/applied
edges-synth: $(EDGES_SYNTH)
edges-diff: $(EDGES_BUILD)/diff/registers.txt
release-fix-src: $(RELEASE_FIX_SRC)/applied
release-fix-synth: $(RELEASE_FIX_SYNTH)
release-fix-diff: $(RELEASE_FIX_BUILD)/diff/registers.txt

# every run of each fixed bench
edges-bench: edges-src
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(EDGES_DESIGN) BENCH_BUILD=$(EDGES_BUILD)/bench

release-fix-bench: release-fix-src
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(RELEASE_FIX_DESIGN) BENCH_BUILD=$(RELEASE_FIX_BUILD)/bench

# The self-test with a stuck cell planted in a reference and a program SRAM
# model, which must raise mbist_fail. Sign-off's bench may not reach inside
# the design, so this run is the project's own and the fault binds come in
# as one more bench file: $(1) design file, $(2) folder of the copy
fault_bench = $(MAKE) --no-print-directory bench DESIGN_JSON=$(1) BENCH_BUILD=$(2)/bench_faults \
	BENCH_FILES="$(addprefix $(2)/src/tb/,vcp_output_monitor.sv vcp_sram_fault.sv vcp_tb.sv)" BENCH_RUNS='"+test=mbist +sram_fault"'

edges-bench-faults: edges-src
	$(call fault_bench,$(EDGES_DESIGN),$(EDGES_BUILD))

release-fix-bench-faults: release-fix-src
	$(call fault_bench,$(RELEASE_FIX_DESIGN),$(RELEASE_FIX_BUILD))

# ---------------------------------------------------------------------------
# The stage on each routed database, in the level's bist_edges folder, with
# the level's outline settings: $(1) folder, $(2) settings, $(3) start
# database, $(4) its SPEF, $(5) the registers to patch, $(6) the start's
# name in the timing report
# ---------------------------------------------------------------------------
edges_stage = mkdir -p $(1)/logs && \
	$(2) VCP_RESULTS=$(1) VCP_EDGES_START_DB=$(3) VCP_EDGES_START_SPEF=$(4) VCP_ECO_CHANGED=$(5) VCP_EDGES_START_NAME="$(6)" \
	$(PNR) -threads $(ROUTE_THREADS) -exit flow/bist_edges.tcl > $(1)/logs/edges.log 2>&1 \
	|| { tail -20 $(1)/logs/edges.log; exit 1; }

EDGES_STAGE_INPUTS := flow/bist_edges.tcl flow/metal_change.tcl flow/metal_route.tcl flow/gcell_overflow.tcl $(FLOW_SETTINGS) $(wildcard constraints/*.sdc)

# ECO 1 and ECO 2: the used spares are both changes' together
$(ECO_ODB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_SPEF) $(ECO_SPARES) &: $(ECO1_ODB) $(ECO1_SPEF) $(ECO1_SPARES) \
		$(EDGES_BUILD)/diff/registers.txt $(EDGES_STAGE_INPUTS)
	$(call edges_stage,$(ECO_EDGES_BUILD),,$(ECO1_ODB),$(ECO1_SPEF),$(EDGES_BUILD)/diff/registers.txt,revision 2)
	cat $(ECO1_SPARES) $(ECO_EDGES_BUILD)/edges_spares.txt > $(ECO_SPARES)
	cat $(ECO_EDGES_BUILD)/reports/edges.timing.rpt

$(ECO2_ODB) $(ECO2_DEF) $(ECO2_NETLIST) $(ECO2_SPEF) $(ECO2_SPARES) &: $(ECO2_STAGE_ODB) $(ECO2_STAGE_SPEF) $(ECO2_STAGE_SPARES) \
		$(EDGES_BUILD)/diff/registers.txt $(COMPACT_SETTINGS) $(EDGES_STAGE_INPUTS)
	$(call edges_stage,$(ECO2_EDGES_BUILD),$(ECO2_SETTINGS) VCP_SCAN_OUT_FOLLOWS_CHAIN=0,$(ECO2_STAGE_ODB),$(ECO2_STAGE_SPEF),$(EDGES_BUILD)/diff/registers.txt,revision 2)
	cat $(ECO2_STAGE_SPARES) $(ECO2_EDGES_BUILD)/edges_spares.txt > $(ECO2_SPARES)
	cat $(ECO2_EDGES_BUILD)/reports/edges.timing.rpt

# Release 1.1 and the compact die: each starts once its rebuilt frozen
# database matches its fingerprint, the check that ECO 1 and ECO 2 also wait
# for. The fix's spares are the only ones in use. $(1) variable prefix,
# $(2) folder, $(3) level
define fix_level_files
$(1)_ODB := $(2)/edges_final.odb
$(1)_DEF := $(2)/final.def
$(1)_NETLIST := $(2)/final.v
$(1)_SPEF := $(2)/edges.spef
$(1)_SPARES := $(2)/edges_spares.txt
$(1)_GDS := $(2)/$(3).gds
endef
$(eval $(call fix_level_files,RELEASE_FIX,$(RELEASE_FIX_BUILD),$(TOP)))
COMPACT_FIX_BUILD := $(COMPACT_BUILD)/bist_edges
$(eval $(call fix_level_files,COMPACT_FIX,$(COMPACT_FIX_BUILD),$(COMPACT)))

$(RELEASE_FIX_ODB) $(RELEASE_FIX_DEF) $(RELEASE_FIX_NETLIST) $(RELEASE_FIX_SPEF) $(RELEASE_FIX_SPARES) &: $(ECO_BUILD)/base.passed \
		build/$(TOP)/10_final.odb build/$(TOP)/9_route.spef $(RELEASE_FIX_BUILD)/diff/registers.txt $(EDGES_STAGE_INPUTS)
	$(call edges_stage,$(RELEASE_FIX_BUILD),,build/$(TOP)/10_final.odb,build/$(TOP)/9_route.spef,$(RELEASE_FIX_BUILD)/diff/registers.txt,release 1.1)
	cat $(RELEASE_FIX_BUILD)/reports/edges.timing.rpt

$(COMPACT_FIX_ODB) $(COMPACT_FIX_DEF) $(COMPACT_FIX_NETLIST) $(COMPACT_FIX_SPEF) $(COMPACT_FIX_SPARES) &: $(ECO2_BUILD)/base.passed \
		$(COMPACT_BUILD)/10_final.odb $(COMPACT_BUILD)/9_route.spef $(EDGES_BUILD)/diff/registers.txt $(COMPACT_SETTINGS) $(EDGES_STAGE_INPUTS)
	$(call edges_stage,$(COMPACT_FIX_BUILD),$(ECO2_SETTINGS),$(COMPACT_BUILD)/10_final.odb,$(COMPACT_BUILD)/9_route.spef,$(EDGES_BUILD)/diff/registers.txt,compact die)
	cat $(COMPACT_FIX_BUILD)/reports/edges.timing.rpt

# GDS as each level's flow writes it, from the fixed DEF
$(eval $(call gds_rules,$(RELEASE_FIX_BUILD),$(RELEASE_FIX_DEF),$(RELEASE_FIX_GDS),))
$(eval $(call gds_rules,$(COMPACT_FIX_BUILD),$(COMPACT_FIX_DEF),$(COMPACT_FIX_GDS),COMPACT_FRONT_END_TILES))

.PHONY: release-fix release-fix-gds release-fix-check release-fix-masks compact-fix compact-fix-gds compact-fix-check compact-fix-masks

release-fix: $(RELEASE_FIX_ODB)
release-fix-gds: $(RELEASE_FIX_GDS)

# The compact die is built by its own make first
compact-fix: compact-gds
	$(MAKE) --no-print-directory $(COMPACT_FIX_ODB)

compact-fix-gds: compact-fix
	$(MAKE) --no-print-directory $(COMPACT_FIX_GDS)

# The project checks on each fixed level, in a check folder of its own.
# Floorplan and scan stitching are the frozen database's and are checked
# there as before. $(1) is the level's variable prefix.
fix_check_vars = CHECK_NETLIST=$($(1)_NETLIST) CHECK_DEF=$($(1)_DEF) CHECK_SPEF=$($(1)_SPEF) CHECK_SPARES_USED=$($(1)_SPARES) \
	FINAL_GDS=$($(1)_GDS) ROUTE_OVERFLOW_REPORT=$($(1)_BUILD)/reports/edges_overflow.rpt

release-fix-check: $(RELEASE_FIX_GDS)
	$(MAKE) --no-print-directory -k check $(call fix_check_vars,RELEASE_FIX) CHECK_BUILD=build/checks_$(TOP)

compact-fix-check: compact-fix-gds
	$(compact_make) -k check $(call fix_check_vars,COMPACT_FIX) CHECK_BUILD=build/checks_$(COMPACT)_fix

# Mask layers that differ from the frozen database, against its rebuilt GDS
# and its fingerprint
release-fix-masks: $(RELEASE_FIX_GDS)
	$(MAKE) --no-print-directory check-masks MASKS_GDS=$(RELEASE_FIX_GDS) MASKS_REPORT=$(RELEASE_FIX_BUILD)/reports/mask_layers.txt \
		CHECK_BUILD=build/checks_$(TOP)

compact-fix-masks: compact-fix-gds
	$(MAKE) --no-print-directory check-masks MASKS_GDS=$(COMPACT_FIX_GDS) MASKS_BASE_GDS=$(COMPACT_GDS) \
		BASE_FINGERPRINT=$(COMPACT_FINGERPRINT) MASKS_REPORT=$(COMPACT_FIX_BUILD)/reports/mask_layers.txt \
		CHECK_BUILD=build/checks_$(COMPACT)_fix
