# mahonia-VCP build and checks

TOP := vcp_chip
BUILD := build/$(TOP)
SIGNOFF_CONFIG := signoff/$(TOP).toml
# the design file that the configuration names, and the copy that it reads
SIGNOFF_DESIGN ?= $(RELEASE_FIX_DESIGN)
SIGNOFF_DESIGN_SRC ?= $(RELEASE_FIX_SRC)/applied
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# design.json holds the source list in dependency order, and the bench.
# DESIGN_JSON=eco/design.json selects the patched copy of revision 2.
DESIGN_JSON ?= design.json
design_value = $(shell python3 -c 'import json,sys; v=json.load(open(sys.argv[1])); [v := v[k] for k in sys.argv[2:]]; print(" ".join(v) if isinstance(v, list) else v)' $(DESIGN_JSON) $(1))
RTL_FILES := $(call design_value,files)
# the source list of any design file $(1)
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
BENCH_TOP := $(call design_value,bench top)
BENCH_FILES := $(call design_value,bench files)
BENCH_DATA := $(call design_value,bench data)
CONSTRAINTS := $(wildcard constraints/*.sdc)

# layout outputs; the flow include may name others
PLACED_DEF ?= $(BUILD)/place.def
PLACED_NETLIST ?= $(BUILD)/place.v
FINAL_DEF ?= $(BUILD)/final.def
FINAL_GDS ?= $(BUILD)/$(TOP).gds

.DEFAULT_GOAL := test
.PHONY: model bench synth equivalence early early-synth check test ci signoff signoff-release signoff-ci eco-signoff-ci FORCE

# Rewrites the stamp $@ only when the hash of its inputs changes, so every
# stage behind it is redone on content and never on dates. Each make writes
# its own temporary file, so makes side by side cannot meet on it.
content_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# A copy of rtl/ and tb/ in the folder $(1) with the patches $(2) applied in
# order, marked done by $(1)/applied
patched_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb $(1)/ && \
	for patch_file in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch --forward < $$patch_file || exit 1; done && \
	touch $(1)/applied

include tools/tools.mk
-include flow/flow.mk
-include flow/scan.mk
-include scripts/checks.mk
-include scripts/masks.mk
-include scripts/reports.mk
-include flow/views.mk
-include flow/eco.mk
-include flow/compact.mk
-include flow/eco2.mk
-include flow/bist_edges.mk
-include flow/p512_src.mk
-include flow/p512.mk
-include scripts/p512_checks.mk
-include scripts/antenna.mk

# reference model
model:
	@test -n "$(wildcard model/check_*.py)" || { echo "model: no check script in model/"; exit 1; }
	set -e; for script in $(wildcard model/check_*.py); do python3 $$script; done
	cd model && python3 -m pytest -q -p no:cacheprovider

# testbench on the RTL, every run of design.json, or the runs that
# BENCH_RUNS gives, one quoted string a run
# The kit's pad models drive their pad pin as an inout, which Verilator reports
# as an assignment to an input at the top ports.
BENCH_BUILD := $(BUILD)/bench
KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
	sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	sg13g2_io/verilog/sg13g2_io.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(MACROS),sg13g2_sram/verilog/$(macro).v))
bench: $(BENCH_BUILD)/passed

$(BENCH_BUILD)/inputs: FORCE
	@$(call content_stamp,$(RTL_FILES) $(BENCH_FILES) $(shell find $(BENCH_DATA) -type f 2>/dev/null) $(DESIGN_JSON))

$(BENCH_BUILD)/passed: $(BENCH_BUILD)/inputs
	rm -f $@
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ASSIGNIN -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
		--top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/obj $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) \
		> $(BENCH_BUILD)/build.log 2>&1 || { tail -20 $(BENCH_BUILD)/build.log; exit 1; }
	$(if $(BENCH_RUNS),printf '%s\n' $(BENCH_RUNS),python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(DESIGN_JSON)) \
		> $(BENCH_BUILD)/runs
	set -e; failed=0; count=0; \
	while read -r plusargs; do \
		count=$$((count + 1)); \
		log=$(BENCH_BUILD)/run_$$count.log; \
		timeout 120 $(BENCH_BUILD)/obj/V$(BENCH_TOP) $$plusargs +period_ns=7.45 > $$log 2>&1 < /dev/null || true; \
		if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then echo "pass  $$plusargs"; \
		else echo "FAIL  $$plusargs ($$log)"; failed=$$((failed + 1)); fi; \
	done < $(BENCH_BUILD)/runs; \
	echo "$$((count - failed)) passed, $$failed failed"; \
	test $$count -gt 0 && test $$failed -eq 0
	touch $@

# synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.inputs: FORCE
	@$(call content_stamp,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl)

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call synth_run,$(BUILD),constraints/vcp_func.sdc,$(RTL_FILES)) || { tail -20 $(BUILD)/synth.log; exit 1; }
	grep "FLOW-040\|PROOF-001" $(BUILD)/synth.log

# equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/equivalence/passed

$(BUILD)/equivalence.inputs: $(PLACED_NETLIST) FORCE
	@$(call content_stamp,$(PLACED_NETLIST) $(RTL_FILES) tools/tools.mk)

$(BUILD)/equivalence/passed: $(BUILD)/equivalence.inputs
	$(call equiv_run,$(BUILD)/equivalence,$(PLACED_NETLIST))
	touch $@

# early sign-off of the constraints and taps, on the placed DEF with its
# chains stitched and its spare cells added, so that the scan ports have
# their paths and the spares are seen
EARLY_DEF := $(BUILD)/7_spares.def
early: $(BUILD)/early/passed

$(BUILD)/early.inputs: $(EARLY_DEF) FORCE
	@$(call content_stamp,$(EARLY_DEF) $(CONSTRAINTS) $(SIGNOFF_CONFIG) signoff/pending design.json $(SIGNOFF_DESIGN))

$(BUILD)/early/passed: $(BUILD)/early.inputs $(SIGNOFF_DESIGN_SRC)
	rm -f $@
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(BUILD)/early
	touch $@

# the same on the synthesized netlist, before any layout
early-synth: $(BUILD)/synth.v
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/synth.v --out $(BUILD)/early_synth

# sign-off checks that need only the sources, on release 1.1 with the
# self-test edge fix
CI_CHECKS := lock,design,bench,mutants,coverage
signoff-ci: $(BUILD)/signoff_ci/passed

$(BUILD)/signoff_ci.inputs: FORCE
	@$(call content_stamp,$(RTL_FILES) $(BENCH_FILES) $(shell find $(BENCH_DATA) -type f 2>/dev/null) $(SIGNOFF_CONFIG) signoff/*.toml signoff/pending $(wildcard tb/pending) design.json)

$(BUILD)/signoff_ci/passed: $(BUILD)/signoff_ci.inputs $(RELEASE_FIX_SRC)/applied
	rm -f $@
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff_ci
	touch $@

# the same checks for revision 2, on its patched copy
ECO_CI_CHECKS := lock,design,bench,mutants,coverage
eco-signoff-ci: $(ECO_BUILD)/signoff_ci/passed

$(ECO_BUILD)/signoff_ci/passed: $(BUILD)/signoff_ci.inputs $(EDGES_SRC)/applied
	rm -f $@
	signoff run $(ECO_CONFIG) --only $(ECO_CI_CHECKS) --out $(ECO_BUILD)/signoff_ci
	touch $@

# the project's own checks, which the flow include lists
check: $(CHECK_TARGETS)
	@test -n "$(CHECK_TARGETS)" || { echo "check: no project check is defined"; exit 1; }

# what CI runs on every landing
test: model signoff-ci eco-signoff-ci release-fix-bench-faults edges-bench-faults compact-lock-ci eco2-lock-ci synth place equivalence \
	early floorplan-check scan-check compact-ci \
	p512-signoff-ci p512-bench-faults p512-ci

ci: test

# everything outside CI, down to the GDS of release 1.1, of revision 2, of
# the compact die and of ECO 2, each with the self-test edge fix, and of the
# 512-step derivative
# The project checks run in a second make once the final database exists,
# because each check picks its netlist and DEF when make reads the rules. A
# failed check still lets the sign-off runs go ahead, and fails the target.
# The sign-off runs go side by side with the checks, each with its own log.
# The queue starts a run only when the memory available, less what the runs
# in progress may still take up to their peaks, holds its peak and the
# margin, and never more runs than the cores give at the command's four
# threads. A budget is the highest whole-tree peak of a run measured in the
# release runs of 46c0769, a220622 and d135de8 (13.9 GiB for release 1.1's
# die, 15.1 for revision 2, 12.7 for the compact die, 13.5 for ECO 2), plus
# 1 GiB because the samples are 5 s apart and whole runs of one level have
# peaked up to 0.7 GiB apart, rounded up to a whole GiB. The 512-step
# derivative's rests on its first whole run so far (13.8 GiB), taken the
# same way. The
# margin covers the project checks that run beside them (2.4 GiB). Each
# changed level's run follows its base's, and the runs are the kernel's
# first choice when memory runs out.
SIGNOFF_LEVELS := $(TOP) $(ECO):$(TOP) $(COMPACT) $(ECO2):$(COMPACT) $(P512)
SIGNOFF_THREADS := 4
SIGNOFF_PEAK_GIB := $(TOP)=15 $(ECO)=17 $(COMPACT)=14 $(ECO2)=15 $(P512)=15
SIGNOFF_DEFAULT_PEAK_GIB := 17
SIGNOFF_MARGIN_GIB := 4
SIGNOFF_QUEUE = python3 scripts/signoff_queue.py --threads $(SIGNOFF_THREADS) \
	$(foreach peak,$(SIGNOFF_PEAK_GIB),--peak-gib $(peak)) --default-peak-gib $(SIGNOFF_DEFAULT_PEAK_GIB) \
	--margin-gib $(SIGNOFF_MARGIN_GIB)

signoff: test $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) release-fix-gds eco eco-gds compact-fix-gds eco2-gds p512-gds
	status=0; \
	$(SIGNOFF_QUEUE) --out build/signoff --build-pid $$$$ $(SIGNOFF_LEVELS) > build/signoff_queue.log 2>&1 & queue=$$!; \
	$(MAKE) --no-print-directory -k release-fix-check release-fix-masks || status=1; \
	$(MAKE) --no-print-directory -k eco-check eco-masks || status=1; \
	$(MAKE) --no-print-directory -k compact-fix-check compact-fix-masks || status=1; \
	$(MAKE) --no-print-directory -k eco2-check eco2-masks || status=1; \
	$(MAKE) --no-print-directory -k p512-check || status=1; \
	wait $$queue || status=1; \
	for level in $(SIGNOFF_LEVELS); do cat build/signoff/$${level%%:*}.log; done; \
	cat build/signoff_queue.log; \
	exit $$status

# the release bars of the five levels, through the same queue
signoff-release:
	$(SIGNOFF_QUEUE) --release --out build/release $(SIGNOFF_LEVELS)

FORCE:
