# Scan chain stitching of vcp_chip, the scan target check and the scan shift simulation

SCAN_CHAINS := $(BUILD)/scan_chains.txt
STITCHED_DEF := $(BUILD)/7_stitch.def
STITCHED_NETLIST := $(BUILD)/7_stitch.v
CHECK_TARGETS += scan-check

# The shift simulation runs on the check netlist, the latest stage that
# exists, and leaves the shift power dump for the IR check.
SCAN_SIM_BUILD ?= $(CHECK_BUILD)/scan_sim
SHIFT_VCD ?= $(SCAN_SIM_BUILD)/shift.vcd

include tools/gate_sim.mk

.PHONY: stitch scan-check scan-sim

stitch: $(BUILD)/7_stitch.odb

$(BUILD)/7_stitch.odb: $(BUILD)/6_place.odb $(FLOW_SETTINGS) flow/scan_stitch.tcl
	$(call flow_stage,scan_stitch,7_stitch)

$(STITCHED_DEF) $(STITCHED_NETLIST) $(SCAN_CHAINS): $(BUILD)/7_stitch.odb

scan-check: $(STITCHED_DEF) $(SCAN_CHAINS)
	VCP_RESULTS=$(BUILD) VCP_DEF=$(STITCHED_DEF) VCP_SCAN_CHAINS=$(SCAN_CHAINS) \
		$(PNR) -exit scripts/check_scan.tcl

scan-sim:
	scripts/scan_shift_sim.sh prepare $(CHECK_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_BUILD) $(KIT_MODELS)
	@echo "scan-sim: netlist $(CHECK_NETLIST)"
	status=0; \
	timeout 1200 $(call gate_sim,$(SCAN_SIM_BUILD)/files.f,scan_shift_tb,$(SCAN_SIM_BUILD)/sim.log,$$(cat $(SCAN_SIM_BUILD)/plusargs)) \
		< /dev/null || status=$$?; \
	scripts/scan_shift_sim.sh judge $(SCAN_SIM_BUILD) $$status
