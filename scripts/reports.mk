# Timing and power reports on a routed layout and its sign-off run

OPENROAD ?= openroad
SIGNOFF_RUN ?= build/signoff/$(TOP)
REPORT_DIR ?= $(BUILD)/reports
REPORT_PARASITICS ?= $(SIGNOFF_RUN)/parasitics
REPORT_TIMEOUT_S := 900
TIMING_MODES := func mbist shift capture
TIMING_CHECKS := setup hold

.PHONY: worst-paths power-breakdown pad-power

# Ten worst setup paths at the slow corner and hold paths at the fast one, in
# each mode, one session per mode and corner. They run in OpenROAD's timer,
# which sign-off uses. The place-and-route tool's timer gave the group clock
# multiplexers a faster output slew and came out 8 ps (shift) and 21 ps
# (capture) more optimistic than sign-off.
worst-paths:
	@mkdir -p $(REPORT_DIR)/worst_paths
	@status=0; for mode in $(TIMING_MODES); do for check in $(TIMING_CHECKS); do \
		log=$(REPORT_DIR)/worst_paths/$${mode}_$$check.log; \
		rm -f $(REPORT_DIR)/worst_paths/$${mode}_$$check.txt; \
		VCP_REPORT_NETLIST=$(BUILD)/final.v VCP_REPORT_PARASITICS=$(REPORT_PARASITICS) \
		VCP_REPORT_SIGNOFF=$(SIGNOFF_RUN)/report.json VCP_REPORT_MODE=$$mode VCP_REPORT_CHECK=$$check \
		VCP_REPORT_OUT=$(REPORT_DIR)/worst_paths/$${mode}_$$check.txt \
		timeout $(REPORT_TIMEOUT_S) $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/worst_paths.tcl > $$log 2>&1 || status=1; \
		grep -q '^worst-paths: [a-z]* [a-z]* at ' $$log || status=1; \
		grep -h '^worst-paths:' $$log || tail -5 $$log; \
	done; done; \
	for mode in $(TIMING_MODES); do for check in $(TIMING_CHECKS); do \
		cat $(REPORT_DIR)/worst_paths/$${mode}_$$check.txt 2>/dev/null; \
	done; done > $(REPORT_DIR)/worst_paths.txt; \
	grep -v '^#' $(REPORT_DIR)/worst_paths.txt; \
	echo "worst paths in $(REPORT_DIR)/worst_paths.txt"; exit $$status

# Power by group and by SRAM, the SRAMs against their Liberty energy, and the
# worst drop on each rail with its straps and pads
REPORT_DEF ?= $(BUILD)/final.def
power-breakdown:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/power_breakdown.py --run $(SIGNOFF_RUN) --def $(REPORT_DEF) --out $(REPORT_DIR)/power_breakdown.txt

# Pad power of two sign-off runs, pad by pad: the power of each pad, the
# activity of its core-side net, and that net's driver, capacitance and slew
# from the run's own layout and typical parasitics
PAD_POWER_BASE ?= build/signoff/vcp_chip_eco1
PAD_POWER_RUN ?= build/signoff/vcp_chip_compact
PAD_POWER_DIR ?= $(REPORT_DIR)/pad_power
pad-power:
	@mkdir -p $(PAD_POWER_DIR)
	@status=0; for side in base:$(PAD_POWER_BASE) run:$(PAD_POWER_RUN); do \
		name=$${side%%:*}; run=$${side#*:}; rm -f $(PAD_POWER_DIR)/$$name.tsv; \
		VCP_PAD_RUN=$$run VCP_PAD_OUT=$(PAD_POWER_DIR)/$$name.tsv \
		timeout $(REPORT_TIMEOUT_S) $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/pad_nets.tcl \
			> $(PAD_POWER_DIR)/$$name.log 2>&1 || status=1; \
		grep -q '^pad-nets: [0-9]* signal pads' $(PAD_POWER_DIR)/$$name.log || status=1; \
		grep -h '^pad-nets:' $(PAD_POWER_DIR)/$$name.log || tail -5 $(PAD_POWER_DIR)/$$name.log; \
	done; test $$status = 0
	python3 scripts/pad_power.py --base $(PAD_POWER_BASE) --run $(PAD_POWER_RUN) \
		--base-nets $(PAD_POWER_DIR)/base.tsv --run-nets $(PAD_POWER_DIR)/run.tsv --out $(PAD_POWER_DIR)/pad_power.txt
