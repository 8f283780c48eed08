# Layout stages of vcp_chip, from the floorplan to the GDS

PNR ?= openroad
OPENROAD ?= openroad
FLOW_THREADS ?= 4
ROUTE_THREADS ?= 8
FLOW_SDC ?= constraints/vcp_func.sdc
FLOW_NETLIST ?= $(BUILD)/synth.v
FLOW_SETTINGS := flow/settings.tcl
FLOW_STAGES := 1_floorplan 2_pads 3_macros 4_pdn 5_scan 6_place
FLOW_TIMING_MODES ?= func mbist
PLACE_TIMING := $(foreach mode,$(FLOW_TIMING_MODES),$(BUILD)/reports/6_place_$(mode)_timing.rpt)

PLACED_DEF := $(BUILD)/6_place.def
PLACED_NETLIST := $(BUILD)/6_place.v
CHECK_TARGETS += floorplan-check

.PHONY: floorplan pads macros pdn scan place place-timing layout-picture floorplan-check
.PHONY: spares cts cts-clocks route final gds

# Each stage reads the database of the one before, so any stage can be
# rerun alone: $(1) script, $(2) stage name.
define flow_stage
	mkdir -p $(BUILD)/logs
	VCP_RESULTS=$(BUILD) VCP_NETLIST=$(FLOW_NETLIST) VCP_SDC=$(FLOW_SDC) VCP_CTS_INPUT=$(CTS_INPUT) \
		$(PNR) -threads $(or $(3),$(FLOW_THREADS)) -exit flow/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1 \
		|| { tail -20 $(BUILD)/logs/$(2).log; exit 1; }
endef

floorplan: $(BUILD)/1_floorplan.odb
pads: $(BUILD)/2_pads.odb
macros: $(BUILD)/3_macros.odb
pdn: $(BUILD)/4_pdn.odb
scan: $(BUILD)/5_scan.odb
place: $(BUILD)/6_place.odb place-timing
layout-picture: $(BUILD)/layout.png $(BUILD)/floorplan.png

$(BUILD)/1_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SETTINGS) flow/floorplan.tcl
	$(call flow_stage,floorplan,1_floorplan)

$(BUILD)/2_pads.odb: $(BUILD)/1_floorplan.odb $(FLOW_SETTINGS) flow/pads.tcl
	$(call flow_stage,pads,2_pads)

$(BUILD)/3_macros.odb: $(BUILD)/2_pads.odb $(FLOW_SETTINGS) flow/macros.tcl
	$(call flow_stage,macros,3_macros)

$(BUILD)/4_pdn.odb: $(BUILD)/3_macros.odb $(FLOW_SETTINGS) flow/pdn.tcl
	$(call flow_stage,pdn,4_pdn)

$(BUILD)/5_scan.odb: $(BUILD)/4_pdn.odb $(FLOW_SETTINGS) flow/scan_swap.tcl
	$(call flow_stage,scan_swap,5_scan)

$(BUILD)/6_place.odb: $(BUILD)/5_scan.odb $(FLOW_SETTINGS) flow/place.tcl $(wildcard constraints/*.sdc)
	$(call flow_stage,place,6_place)

# Placed timing of each mode, from its own SDC
place-timing: $(PLACE_TIMING)
	@head -3 -q $(PLACE_TIMING)

$(BUILD)/reports/6_place_%_timing.rpt: $(BUILD)/6_place.odb constraints/vcp_%.sdc flow/timing.tcl
	VCP_RESULTS=$(BUILD) VCP_SDC=constraints/vcp_$*.sdc VCP_MODE=$* \
		$(PNR) -threads $(FLOW_THREADS) -exit flow/timing.tcl > $(BUILD)/logs/6_place_$*_timing.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/6_place_$*_timing.log; exit 1; }

$(PLACED_DEF) $(PLACED_NETLIST): $(BUILD)/6_place.odb

# The place-and-route tool draws no picture, so OpenROAD reads the DEF.
# Both pictures come from one run: layout.png for the README and
# floorplan.png for the specification.
$(BUILD)/layout.png $(BUILD)/floorplan.png &: $(FINAL_DEF) flow/picture.tcl
	mkdir -p $(BUILD)/logs
	rm -f $(BUILD)/layout.png $(BUILD)/floorplan.png
	VCP_RESULTS=$(BUILD) VCP_DEF=$(FINAL_DEF) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_init -threads 2 -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/picture.log; exit 1; }
	test -s $(BUILD)/layout.png
	test -s $(BUILD)/floorplan.png

floorplan-check: $(PLACED_DEF)
	VCP_RESULTS=$(BUILD) VCP_DEF=$(PLACED_DEF) $(PNR) -exit scripts/check_floorplan.tcl

# Spare cell clusters, added to the stitched placement
spares: $(BUILD)/7_spares.odb

$(BUILD)/7_spares.odb: $(BUILD)/7_stitch.odb $(FLOW_SETTINGS) flow/spares.tcl
	$(call flow_stage,spares,7_spares)

$(BUILD)/7_spares.def $(BUILD)/7_spares.v: $(BUILD)/7_spares.odb

# Global route of the stitched placement with its spares, before the clock
# trees, to judge a floorplan; on the flow's placement and on other seeds,
# each in a folder of its own that starts from this build's stage 5
GROUTE_SEEDS ?= 2 3 4 5
.PHONY: groute-trial groute-seeds
groute-trial: $(BUILD)/reports/7_groute_overflow.rpt place-timing
	@cat $(BUILD)/reports/7_groute_summary.rpt $(BUILD)/reports/7_groute_overflow.rpt $(BUILD)/reports/6_place_func_timing.rpt

$(BUILD)/reports/7_groute_overflow.rpt: $(BUILD)/7_spares.odb $(FLOW_SETTINGS) flow/groute_trial.tcl flow/gcell_overflow.tcl
	$(call flow_stage,groute_trial,7_groute)

groute-seeds: groute-trial $(foreach seed,$(GROUTE_SEEDS),groute-seed-$(seed))
	@for folder in $(BUILD) $(foreach seed,$(GROUTE_SEEDS),$(BUILD)/seed_$(seed)); do \
		echo "$$folder: $$(cat $$folder/reports/7_groute_summary.rpt), placed $$(sed -n 2p $$folder/reports/6_place_func_timing.rpt)"; \
	done

# Nets across lane 1's column on the stitched placement with its spares
.PHONY: net-cuts sram-read-paths
net-cuts: $(BUILD)/7_spares.odb flow/net_cuts.tcl
	VCP_RESULTS=$(BUILD) $(PNR) -exit flow/net_cuts.tcl > $(BUILD)/logs/net_cuts.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/net_cuts.log; exit 1; }
	@cat $(BUILD)/reports/net_cuts.rpt

# Worst read path of each SRAM at placement, with ideal clocks before and
# after the planned clock advance, and after the clock trees where they exist
sram-read-paths: $(BUILD)/6_place.odb flow/sram_read_paths.tcl
	VCP_RESULTS=$(BUILD) $(PNR) -exit flow/sram_read_paths.tcl > $(BUILD)/logs/sram_read_paths.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/sram_read_paths.log; exit 1; }
	@cat $(BUILD)/reports/6_place_sram_read_paths.rpt
	@if [ -e $(BUILD)/8_cts.odb ]; then \
		VCP_RESULTS=$(BUILD) VCP_STAGE=8_cts $(PNR) -exit flow/sram_read_paths.tcl > $(BUILD)/logs/sram_read_paths_cts.log 2>&1 \
			|| { tail -20 $(BUILD)/logs/sram_read_paths_cts.log; exit 1; }; \
		cat $(BUILD)/reports/8_cts_sram_read_paths.rpt; \
	fi

groute-seed-%: $(BUILD)/5_scan.odb
	mkdir -p $(BUILD)/seed_$*
	cp -p $(BUILD)/1_floorplan.odb $(BUILD)/2_pads.odb $(BUILD)/3_macros.odb $(BUILD)/4_pdn.odb $(BUILD)/5_scan.odb $(BUILD)/seed_$*/
	VCP_PLACE_SEED=$* $(MAKE) --no-print-directory BUILD=$(BUILD)/seed_$* groute-trial

# Clock trees, routing and the finished layout. The trees start from the
# stitched scan chains with the spare cells; CTS_INPUT=$(BUILD)/7_stitch.odb
# builds them without spares, and $(BUILD)/6_place.odb without chains too.
CTS_INPUT ?= $(BUILD)/7_spares.odb
CTS_CLOCK_REPORTS := $(foreach scene,func_slow func_fast shift_slow shift_fast,$(BUILD)/reports/8_cts_$(scene)_clocks.rpt)
FINAL_NETLIST := $(BUILD)/final.v

cts: $(BUILD)/8_cts.odb cts-clocks
cts-clocks: $(CTS_CLOCK_REPORTS)
	@cat $(BUILD)/reports/8_cts_slack.rpt
	@for report in $(CTS_CLOCK_REPORTS); do echo "$$report"; cat $$report; done
route: $(BUILD)/9_route.odb
	@cat $(BUILD)/reports/9_route_slack.rpt
final: $(FINAL_DEF) $(FINAL_NETLIST)
gds: $(FINAL_GDS)

$(BUILD)/8_cts.odb: $(CTS_INPUT) $(FLOW_SETTINGS) flow/cts.tcl flow/shift_scene.sdc $(wildcard constraints/*.sdc)
	$(call flow_stage,cts,8_cts)

# Group arrivals in one mode at one corner: the stem is MODE_CORNER
$(BUILD)/reports/8_cts_%_clocks.rpt: $(BUILD)/8_cts.odb flow/clock_report.tcl
	VCP_RESULTS=$(BUILD) VCP_SDC=constraints/vcp_$(firstword $(subst _, ,$*)).sdc \
		VCP_MODE=$(firstword $(subst _, ,$*)) VCP_CORNER=$(lastword $(subst _, ,$*)) VCP_STAGE=8_cts \
		$(PNR) -threads $(FLOW_THREADS) -exit flow/clock_report.tcl > $(BUILD)/logs/8_cts_$*_clocks.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/8_cts_$*_clocks.log; exit 1; }

$(BUILD)/9_route.odb: $(BUILD)/8_cts.odb $(FLOW_SETTINGS) flow/route.tcl flow/shift_scene.sdc $(wildcard constraints/*.sdc)
	$(call flow_stage,route,9_route,$(ROUTE_THREADS))

$(BUILD)/10_final.odb: $(BUILD)/9_route.odb $(FLOW_SETTINGS) flow/finish.tcl
	$(call flow_stage,finish,10_final)

$(FINAL_DEF) $(FINAL_NETLIST): $(BUILD)/10_final.odb

# GDS: the cells', pads' and SRAMs' layouts, bond pads, Activ and GatPoly
# fill and a dense Metal1 and Metal2 fill, then the kit's seal ring and its
# metal fill. The kit's seal ring cell takes the die's height as its width.
KIT_KLAYOUT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT_DIR) klayout -n sg13g2 -zz

# $(1) the DEF, $(2) its front-end fill tiles, $(3) the folder whose logs/
# takes the step's log
def_size_um = $$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$$(2) / unit; exit}' $(1))

define gds_merge
	$(PYTHON_EXE) flow/gds.py $(1) $@ $(2) > $(3)/logs/gds_merge.log 2>&1 \
		|| { tail -20 $(3)/logs/gds_merge.log; exit 1; }
endef

define gds_seal
	$(KIT_KLAYOUT) -r $(KIT_KLAYOUT_DIR)/tech/scripts/sealring.py \
		-rd width=$(call def_size_um,$(1),8) -rd height=$(call def_size_um,$(1),7) -rd input=$< -rd output=$@ \
		> $(3)/logs/gds_seal.log 2>&1 || { tail -20 $(3)/logs/gds_seal.log; exit 1; }
	test -s $@
endef

# Metal fill only: the kit's Activ and GatPoly step takes far too long on
# this die, and gds.py lays that fill.
define gds_fill
	$(KIT_KLAYOUT) -r $(KIT_KLAYOUT_DIR)/tech/scripts/filler.py -rd output_file=$@ -rd no_activ $< \
		> $(3)/logs/gds_fill.log 2>&1 || { tail -20 $(3)/logs/gds_fill.log; exit 1; }
	test -s $@
endef

# The three steps as rules: $(1) folder, $(2) DEF, $(3) GDS, $(4) the name of
# the variable that holds the front-end fill tiles, whose commas a value
# would split
define gds_rules
$(1)/merged.gds: $(2) flow/gds.py
	$$(call gds_merge,$(2),$$($(4)),$(1))

$(1)/sealed.gds: $(1)/merged.gds
	$$(call gds_seal,$(2),,$(1))

$(3): $(1)/sealed.gds
	$$(call gds_fill,$(2),,$(1))
endef

$(BUILD)/merged.gds: $(FINAL_DEF) $(BUILD)/10_final.odb flow/gds.py
	$(call gds_merge,$(FINAL_DEF),$(GDS_FRONT_END_TILES),$(BUILD))

$(BUILD)/sealed.gds: $(BUILD)/merged.gds
	$(call gds_seal,$(FINAL_DEF),,$(BUILD))

$(FINAL_GDS): $(BUILD)/sealed.gds
	$(call gds_fill,$(FINAL_DEF),,$(BUILD))
