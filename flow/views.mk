# Hand-off views of the finished chip

VIEWS_DIR ?= build/views

# The hand-off layout is the flow's routed database with the self-test edge
# fix on top, a metal-only stage in bist_edges/ (flow/bist_edges.mk). A level
# laid out with the fix in its RTL names its own files.
VIEW_BUILD ?= $(BUILD)/bist_edges
VIEW_DB ?= $(VIEW_BUILD)/edges_final.odb
VIEW_GDS ?= $(VIEW_BUILD)/$(notdir $(FINAL_GDS))
VIEW_NETLIST ?= $(VIEW_BUILD)/final.v
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func mbist shift capture

VIEW_FILES := \
	$(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).gds.sha256 \
	$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v \
	$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/scan_chains.txt \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)

.PHONY: views

views: $(VIEW_FILES)
	@for view in $(VIEW_FILES); do \
		test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	@ls -l $(VIEW_FILES)

# A session on the finished database: $(1) script, $(2) log name, $(3)
# further settings, $(4) the views that it writes. A failed session removes
# its views, so that a half-written one never looks up to date.
define views_session
	mkdir -p $(VIEWS_DIR)/logs
	VCP_RESULTS=$(BUILD) VCP_FINAL_DB=$(VIEW_DB) VCP_VIEWS=$(VIEWS_DIR) $(3) \
		$(PNR) -threads $(FLOW_THREADS) -exit flow/$(1).tcl > $(VIEWS_DIR)/logs/$(2).log 2>&1 \
		|| { rm -f $(4); tail -20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }
endef

# GDS that sign-off judges, copied unchanged
$(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).gds.sha256 &: $(VIEW_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $(VIEW_GDS) $(VIEWS_DIR)/$(TOP).gds
	sha256sum $(VIEW_GDS) $(VIEWS_DIR)/$(TOP).gds > $(VIEWS_DIR)/$(TOP).gds.sha256
	test $$(cut -d ' ' -f 1 $(VIEWS_DIR)/$(TOP).gds.sha256 | sort -u | wc -l) -eq 1 \
		|| { echo "views: the copy differs from $(VIEW_GDS)"; rm -f $(VIEWS_DIR)/$(TOP).gds*; exit 1; }

# Netlists
$(VIEWS_DIR)/$(TOP).v: $(VIEW_NETLIST)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).pg.v &: $(VIEW_DB) $(FLOW_SETTINGS) flow/views_layout.tcl
	$(call views_session,views_layout,layout,,$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).pg.v)

# Chain order for the tester, as stitched
$(VIEWS_DIR)/scan_chains.txt: $(SCAN_CHAINS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Extraction and timing model, one session a corner so that no corner's
# delays leak into another's model
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEW_DB) $(CONSTRAINTS) $(FLOW_SETTINGS) flow/views_corner.tcl
	$(call views_session,views_corner,corner_$*,VCP_CORNER=$*,$(VIEWS_DIR)/$(TOP)_$*.lib $(VIEWS_DIR)/$(TOP)_$*.spef)

# Constraints by mode
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_DB) $(CONSTRAINTS) $(FLOW_SETTINGS) flow/views_mode.tcl
	$(call views_session,views_mode,mode_$*,VCP_MODE=$* VCP_SDC=constraints/vcp_$*.sdc,$@)
