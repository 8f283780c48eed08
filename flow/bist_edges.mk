# Self-test edge fix: revision 2's copy with the fix's patches, its bench and
# synthesis, and a metal-only stage on the routed databases of ECO 1 and
# ECO 2, which the levels vcp_chip_eco1 and vcp_chip_compact_eco2 then are.
# The derivative takes the same patches into its own RTL (flow/p512_src.mk).

EDGES_BUILD := $(ECO_EDGES_BUILD)
EDGES_SRC := $(EDGES_BUILD)/src
EDGES_DESIGN := eco/bist_edges/design.json
EDGES_OWN_PATCHES := $(wildcard eco/bist_edges/rtl.patch eco/bist_edges/tb.patch)
EDGES_PATCHES := $(ECO_PATCHES) $(EDGES_OWN_PATCHES)
EDGES_SYNTH := $(EDGES_BUILD)/synth.v
EDGES_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EDGES_DESIGN)"))["files"]))')

.PHONY: edges-src edges-bench edges-synth edges-diff

edges-src: $(EDGES_SRC)/applied

$(EDGES_SRC).inputs: FORCE
	@$(call content_stamp,$(wildcard rtl/*.sv tb/*.sv) $(EDGES_PATCHES) $(EDGES_DESIGN))

$(EDGES_SRC)/applied: $(EDGES_SRC).inputs
	$(call patched_copy,$(EDGES_SRC),$(EDGES_PATCHES))

# every run of the fixed bench
edges-bench: edges-src
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(EDGES_DESIGN) BENCH_BUILD=$(EDGES_BUILD)/bench

edges-synth: $(EDGES_SYNTH)

$(EDGES_BUILD)/synth.inputs: $(EDGES_SRC)/applied FORCE
	@$(call content_stamp,$(EDGES_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl)

$(EDGES_SYNTH): $(EDGES_BUILD)/synth.inputs
	$(call synth_run,$(EDGES_BUILD),constraints/vcp_func.sdc,$(EDGES_RTL_FILES)) || { tail -20 $(EDGES_BUILD)/synth.log; exit 1; }
	grep "FLOW-040\|PROOF-001" $(EDGES_BUILD)/synth.log

# Registers whose next state differs between revision 2's synthesis and the
# fixed RTL's, which both stages must patch
edges-diff: $(EDGES_BUILD)/diff/registers.txt

$(EDGES_BUILD)/diff/registers.txt: $(ECO_BUILD)/synth.v $(EDGES_SYNTH)
	$(call equiv_diff,$(EDGES_BUILD)/diff,$(ECO_BUILD)/synth.v,$(EDGES_SYNTH))
	cat $@

# ---------------------------------------------------------------------------
# The stage on ECO 1's routed database and on ECO 2's, each in the level's
# bist_edges folder, with the level's outline settings. The used spares are
# both changes' together.
# ---------------------------------------------------------------------------
edges_stage = mkdir -p $(1)/logs && \
	$(2) VCP_RESULTS=$(1) VCP_EDGES_START=$(3) VCP_EDGES_START_STAGE=$(4) VCP_ECO_CHANGED=$(EDGES_BUILD)/diff/registers.txt \
	$(PNR) -threads $(ROUTE_THREADS) -exit flow/bist_edges.tcl > $(1)/logs/edges.log 2>&1 \
	|| { tail -20 $(1)/logs/edges.log; exit 1; }

EDGES_STAGE_INPUTS := $(EDGES_BUILD)/diff/registers.txt flow/bist_edges.tcl flow/metal_change.tcl flow/metal_route.tcl $(FLOW_SETTINGS) \
	$(wildcard constraints/*.sdc)

$(ECO_ODB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_SPEF) $(ECO_SPARES) &: $(ECO1_ODB) $(ECO1_SPEF) $(ECO1_SPARES) $(EDGES_STAGE_INPUTS)
	$(call edges_stage,$(ECO_EDGES_BUILD),,$(ECO_BUILD),eco)
	cat $(ECO1_SPARES) $(ECO_EDGES_BUILD)/edges_spares.txt > $(ECO_SPARES)
	cat $(ECO_EDGES_BUILD)/reports/edges.timing.rpt

$(ECO2_ODB) $(ECO2_DEF) $(ECO2_NETLIST) $(ECO2_SPEF) $(ECO2_SPARES) &: $(ECO2_STAGE_ODB) $(ECO2_STAGE_SPEF) $(ECO2_STAGE_SPARES) \
		$(COMPACT_SETTINGS) $(EDGES_STAGE_INPUTS)
	$(call edges_stage,$(ECO2_EDGES_BUILD),$(ECO2_SETTINGS) VCP_SCAN_OUT_FOLLOWS_CHAIN=0,$(ECO2_BUILD),eco2)
	cat $(ECO2_STAGE_SPARES) $(ECO2_EDGES_BUILD)/edges_spares.txt > $(ECO2_SPARES)
	cat $(ECO2_EDGES_BUILD)/reports/edges.timing.rpt
