# The 512-step derivative: revision 2's RTL and bench with the derivative's
# own patches on a copy, its bench, its synthesis and its CI checks

P512 := vcp_chip_p512
P512_BUILD := build/$(P512)
P512_SRC := $(P512_BUILD)/src
P512_DESIGN := p512/design.json
P512_CONFIG := signoff/$(P512).toml
P512_PATCHES := $(ECO_PATCHES) $(wildcard p512/rtl.patch p512/tb.patch) $(EDGES_OWN_PATCHES)
P512_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
P512_RTL_FILES = $(call design_files,$(P512_DESIGN))

.PHONY: p512-src p512-bench p512-synth p512-signoff-ci

# rtl/ and tb/ stay as they are; revision 2's patches, the derivative's and
# then the self-test edge fix go onto a copy
p512-src: $(P512_SRC)/applied

$(P512_SRC).inputs: FORCE
	@$(call content_stamp,$(wildcard rtl/*.sv tb/*.sv) $(P512_PATCHES) $(P512_DESIGN))

$(P512_SRC)/applied: $(P512_SRC).inputs
	$(call patched_copy,$(P512_SRC),$(P512_PATCHES))

# every run of the derivative's bench
p512-bench: p512-src
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(P512_DESIGN) BENCH_BUILD=$(P512_BUILD)/bench MACROS="$(P512_MACROS)"

# The self-test with a stuck cell planted in a 512-row SRAM's model, once in
# reference row 300 and once in program row 511. Sign-off's bench may not
# reach inside the design, so this run is the project's own and the fault
# binds come in as one more bench file.
P512_FAULT_BENCH_FILES := $(P512_SRC)/tb/vcp_output_monitor.sv $(P512_SRC)/tb/vcp_sram_fault.sv $(P512_SRC)/tb/vcp_tb.sv
.PHONY: p512-bench-faults
p512-bench-faults: p512-src
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(P512_DESIGN) BENCH_BUILD=$(P512_BUILD)/bench_faults MACROS="$(P512_MACROS)" \
		BENCH_FILES="$(P512_FAULT_BENCH_FILES)" BENCH_RUNS='"+test=mbist +sram_fault"'

p512-synth: $(P512_BUILD)/synth.v

$(P512_BUILD)/synth.inputs: $(P512_SRC)/applied FORCE
	@$(call content_stamp,$(P512_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl)

$(P512_BUILD)/synth.v: $(P512_BUILD)/synth.inputs
	$(call synth_run,$(P512_BUILD),constraints/vcp_func.sdc,$(P512_RTL_FILES),$(P512_MACROS)) \
		|| { tail -20 $(P512_BUILD)/synth.log; exit 1; }
	grep "FLOW-040\|PROOF-001" $(P512_BUILD)/synth.log

# lock, design, bench, mutants and coverage of the derivative
P512_CI_CHECKS := lock,design,bench,mutants,coverage
p512-signoff-ci: $(P512_BUILD)/signoff_ci/passed

$(P512_BUILD)/signoff_ci/passed: $(BUILD)/signoff_ci.inputs $(P512_SRC)/applied
	rm -f $@
	signoff run $(P512_CONFIG) --only $(P512_CI_CHECKS) --out $(P512_BUILD)/signoff_ci
	touch $@
