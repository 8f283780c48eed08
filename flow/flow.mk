# Floorplan, pad ring, power grid, scan swap and global placement of vcp_chip

PNR ?= openroad
OPENROAD ?= openroad
FLOW_THREADS ?= 4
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

# Each stage reads the database of the one before, so any stage can be
# rerun alone: $(1) script, $(2) stage name.
define flow_stage
	mkdir -p $(BUILD)/logs
	VCP_RESULTS=$(BUILD) VCP_NETLIST=$(FLOW_NETLIST) VCP_SDC=$(FLOW_SDC) \
		$(PNR) -threads $(FLOW_THREADS) -exit flow/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1 \
		|| { tail -20 $(BUILD)/logs/$(2).log; exit 1; }
endef

floorplan: $(BUILD)/1_floorplan.odb
pads: $(BUILD)/2_pads.odb
macros: $(BUILD)/3_macros.odb
pdn: $(BUILD)/4_pdn.odb
scan: $(BUILD)/5_scan.odb
place: $(BUILD)/6_place.odb place-timing
layout-picture: $(BUILD)/layout.png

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

# The place-and-route tool draws no picture, so OpenROAD reads the DEF
$(BUILD)/layout.png: $(PLACED_DEF) flow/picture.tcl
	VCP_RESULTS=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/picture.log; exit 1; }
	test -s $@

floorplan-check: $(PLACED_DEF)
	VCP_RESULTS=$(BUILD) VCP_DEF=$(PLACED_DEF) $(PNR) -exit scripts/check_floorplan.tcl
