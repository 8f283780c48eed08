# Scan chain stitching of vcp_chip, the scan target check and the scan shift simulation

SCAN_CHAINS := $(BUILD)/scan_chains.txt
STITCHED_DEF := $(BUILD)/7_stitch.def
STITCHED_NETLIST := $(BUILD)/7_stitch.v
SCAN_SIM_BUILD := $(BUILD)/scan_sim
CHECK_TARGETS += scan-check

include tools/gate_sim.mk

.PHONY: stitch scan-check scan-sim

stitch: $(BUILD)/7_stitch.odb

$(BUILD)/7_stitch.odb: $(BUILD)/6_place.odb $(FLOW_SETTINGS) flow/scan_stitch.tcl
	$(call flow_stage,scan_stitch,7_stitch)

$(STITCHED_DEF) $(STITCHED_NETLIST) $(SCAN_CHAINS): $(BUILD)/7_stitch.odb

scan-check: $(STITCHED_DEF) $(SCAN_CHAINS)
	VCP_RESULTS=$(BUILD) VCP_DEF=$(STITCHED_DEF) VCP_SCAN_CHAINS=$(SCAN_CHAINS) \
		$(PNR) -exit scripts/check_scan.tcl

scan-sim: $(SCAN_SIM_BUILD)/passed

$(SCAN_SIM_BUILD)/passed: $(STITCHED_NETLIST) $(SCAN_CHAINS) tests/scan/scan_shift_tb.sv scripts/scan_shift_sim.sh
	scripts/scan_shift_sim.sh prepare $(STITCHED_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_BUILD) $(KIT_MODELS)
	status=0; \
	timeout 1200 $(call gate_sim,$(SCAN_SIM_BUILD)/files.f,scan_shift_tb,$(SCAN_SIM_BUILD)/sim.log,$$(cat $(SCAN_SIM_BUILD)/plusargs)) \
		< /dev/null || status=$$?; \
	scripts/scan_shift_sim.sh judge $(SCAN_SIM_BUILD) $$status
