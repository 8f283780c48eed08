# Synthesis, layout, simulation and equivalence tools, and their command lines

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := \
	$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version

# synthesis: $(1) output folder, $(2) SDC, $(3) RTL files, $(4) the SRAM
# macros where they are not release 1.1's
synth_run = VCP_MACROS="$(4)" $(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1

# Equivalence of a netlist with the RTL: $(1) work folder, $(2) netlist.
# eqcheck refuses links and inputs in its own folder, so it runs in the real
# path with its inputs one folder below. The scan outputs are taken off both
# sides and scan_en is held low, so the functional logic alone is compared.
# Every pad stays in the reference, as the netlist keeps them all.
# A level whose scan insertion holds scan_out low while test_mode is low
# (EQUIV_SCAN_OUT_HELD=1) keeps scan_out on both sides and holds test_mode
# low too, so every scan output is compared with the RTL's constant.
EQUIV_WALL_S ?= 3000
EQUIV_SCAN_OUT_HELD ?= 0
EQUIV_CONSTANTS = $(if $(filter 1,$(EQUIV_SCAN_OUT_HELD)),{scan_en: 0$(comma) test_mode: 0},{scan_en: 0})
define equiv_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(if $(filter 1,$(EQUIV_SCAN_OUT_HELD)),,--remove-port scan_out) --all-boxes \
		-o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
	if [ "$(EQUIV_SCAN_OUT_HELD)" = 1 ]; then cp $(2) $(1)/in/netlist.v; \
	else sed -e '/^module $(TOP)/,/);/s/\bscan_out\b *,\?//' \
		-e 's/^\( *\)output\( *\[7:0\] *\)scan_out *;/\1wire\2scan_out;/' $(2) > $(1)/in/netlist.v; fi
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/netlist.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(TOP)'" \
		"verilog_design2_top: '$(TOP)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk, spi_sck, tck]" \
		"control_rule: off" \
		"constants: $(EQUIV_CONSTANTS)" \
		"threads: 4" \
		"budget_wall_s: $(EQUIV_WALL_S)" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml
endef

comma := ,
space := $(subst ,, )

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)

# CI stops early when a tool is missing, instead of failing in a later stage
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Registers whose next state differs between two netlists: $(1) work folder,
# $(2) and $(3) the netlists. Registers are paired by name, and the list of
# differing points goes to $(1)/registers.txt without the synthesis suffix.
# Exit 1 (not equivalent) is the expected answer; 0 means no change, and
# anything else is no answer.
define equiv_diff
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/before.v
	cp $(3) $(1)/in/after.v
	printf '%s\n' \
		"input_paths: ['in/before.v', 'in/after.v']" \
		"verilog_design1_top: '$(TOP)'" \
		"verilog_design2_top: '$(TOP)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
		"registers: paired" \
		"clock: [clk, spi_sck, tck]" \
		"control_rule: off" \
		"threads: 4" \
		"budget_wall_s: $(EQUIV_WALL_S)" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
		if [ $$status -ne 1 ]; then echo "netlist difference: exit $$status, not a list of differing registers"; tail -5 run.log; exit 1; fi; }
	python3 -c 'import json, re, sys; report = json.load(open(sys.argv[1])); \
		assert report["verdict"] == "NOT-EQUIVALENT" and not report["comparison"]["differences_truncated"]; \
		names = sorted({re.sub(r"(\$$_[A-Z0-9_]+_)?:[a-z]+$$", "", d["golden"]) for d in report["comparison"]["differences"]}); \
		print("\n".join(names))' $(1)/report.json > $(1)/registers.txt
endef
