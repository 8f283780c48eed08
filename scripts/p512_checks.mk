# Project checks of the 512-step derivative on its final layout

P512_FINAL_DEF := $(P512_BUILD)/final.def
P512_FINAL_NETLIST := $(P512_BUILD)/final.v
P512_SCAN_CHAINS := $(P512_BUILD)/scan_chains.txt

# ECO 2's list, with the derivative's self-test bench in place of release
# 1.1's, on the final netlist and DEF in the derivative's own make. The scan
# check follows each chain through its hold gate on the final DEF.
P512_CHECK_TARGETS := check-xprop check-mbist-p512 check-r8 check-hold-buffers check-skew check-scan-enable scan-sim-timed check-utilization \
	check-spares scan-sim check-shift-ir check-groute check-fill-density

.PHONY: p512-check p512-check-bad-inputs check-mbist-p512

p512-check: p512-gds
	status=0; \
	$(p512_make) -k $(P512_CHECK_TARGETS) CHECK_NETLIST=$(P512_FINAL_NETLIST) CHECK_DEF=$(P512_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory p512-final-scan-check || status=1; \
	exit $$status

# Self-test on the derivative's netlist: 512 rows on port A of the program
# and reference SRAMs, 256 on both ports of the variable SRAMs, and the
# cycle count of the interface. MACROS must name the derivative's SRAMs, so
# that their models are read.
MBIST_P512_BENCH := tests/mbist/vcp_bist_row_monitor.sv tests/mbist/vcp_mbist_p512_tb.sv

check-mbist-p512: | $(CHECK_BUILD)
	@test -f $(CHECK_NETLIST) || { echo "check-mbist-sim: FAIL no netlist $(CHECK_NETLIST)"; exit 1; }
	@$(call sim_files,$(CHECK_NETLIST),$(MBIST_P512_BENCH),$(CHECK_BUILD)/mbist_p512.f)
	@timeout $(CHECK_TIMEOUT_S) $(call gate_sim,$(CHECK_BUILD)/mbist_p512.f,vcp_mbist_p512_tb,$(CHECK_BUILD)/mbist_p512.log,$(MBIST_PLUSARGS)); \
	status=$$?; grep -q 'check-mbist-sim: PASS' $(CHECK_BUILD)/mbist_p512.log || status=1; \
	grep -h 'check-mbist-sim\|^MISS\|^bad input' $(CHECK_BUILD)/mbist_p512.log || tail -5 $(CHECK_BUILD)/mbist_p512.log; \
	echo "check-mbist-sim: netlist $(CHECK_NETLIST)"; exit $$status

# Each check that only the derivative has must fail on its own bad input.
# The self-test runs on the latest netlist of the derivative, which is the
# synthesized one before any layout.
P512_BAD_BUILD := $(P512_CHECK_BUILD)/bad
P512_BAD_NETLIST ?= $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES) synth,$(P512_BUILD)/$(stage).v)) $(P512_BUILD)/synth.v)
p512_bad_mbist = check-mbist-p512 MBIST_PLUSARGS=$(1) CHECK_NETLIST=$(P512_BAD_NETLIST) MACROS="$(P512_MACROS)" \
	CHECK_BUILD=$(P512_BAD_BUILD) > $(P512_BAD_BUILD)/mbist_p512_make.log 2>&1

# The chain whose end the scan check's bad inputs change, and its gate as
# the stitch names it
P512_BAD_CHAIN := 5
P512_BAD_GATE := scan_hold_gate_$(P512_BAD_CHAIN)

# $(1) with the connection $(2) (instance and pin) taken off its net and put
# on the net of $(3), into $(4)
move_pin = awk -v moved="$(2)" -v target="$(3)" ' \
	/^NETS/ { nets = 1 } /^END NETS/ { nets = 0 } \
	nets { for (field = 1; field + 3 <= NF; field++) if ($$field == "(") { \
		key = $$(field + 1) " " $$(field + 2); gsub(/\\/, "", key); \
		if (key == moved) { $$field = $$(field + 1) = $$(field + 2) = $$(field + 3) = ""; taken++ } \
		else if (key == target) { $$(field + 3) = ") ( " moved " )"; put++ } } } \
	{ print } \
	END { if (taken != 1 || put != 1) { print "move_pin: " moved " or " target " is not in $(1) once" > "/dev/stderr"; exit 1 } }' \
	$(1) > $(4)

# The scan check on DEF $(1), log $(2), with the derivative's settings. It
# runs without the derivative's make, so that no layout stage is remade for
# a bad input.
p512_scan_check = VCP_OUTLINE_SETTINGS=$(P512_SETTINGS) VCP_RESULTS=$(P512_BUILD) VCP_DEF=$(1) \
	VCP_SCAN_CHAINS=$(P512_SCAN_CHAINS) VCP_SCAN_HOLD_GATE=1 $(PNR) -exit scripts/check_scan.tcl > $(2) 2>&1
# $(1) bad DEF, $(2) the FAIL line it must give
p512_expect_scan_fail = if $(call p512_scan_check,$(1),$(1:.def=.log)); then \
		echo "p512-final-scan-check: passed a bad input $(1)"; exit 1; fi; \
	grep '^FAIL\|^scan check' $(1:.def=.log); \
	grep -q '^FAIL chain $(P512_BAD_CHAIN): scan_out\[$(P512_BAD_CHAIN)\] $(2)' $(1:.def=.log) \
		|| { echo "p512-final-scan-check: failed on $(1) without the expected reason"; exit 1; }; \
	echo "p512-final-scan-check: failed on its bad input $(1), as it must"

p512-check-bad-inputs:
	mkdir -p $(P512_BAD_BUILD)
# self-test: a cell stuck at 0 in row 256 of a program SRAM, the row that an
# 8-bit address would alias onto row 0, and in the reference SRAM's last row
	$(call expect_fail,$(call p512_bad_mbist,+program_fault_row=256),check-mbist-sim)
	grep -h '^bad input\|^MISS\|check-mbist-sim: FAIL' $(P512_BAD_BUILD)/mbist_p512.log
	grep -q '^MISS mbist_fail=1 at cycle' $(P512_BAD_BUILD)/mbist_p512.log
	$(call expect_fail,$(call p512_bad_mbist,+reference_fault_row=511),check-mbist-sim)
	grep -h '^bad input\|^MISS\|check-mbist-sim: FAIL' $(P512_BAD_BUILD)/mbist_p512.log
	grep -q '^MISS mbist_fail=1 at cycle' $(P512_BAD_BUILD)/mbist_p512.log
# scan check through the hold gate, on copies of the final DEF: the pad on
# the chain's last flop as if the gate were left out, the gate's select on
# scan_en, and its constant input on a scan input pad
	@test -s $(P512_FINAL_DEF) && test -s $(P512_SCAN_CHAINS) \
		|| { echo "p512-check-bad-inputs: FAIL no final DEF $(P512_FINAL_DEF) or chains $(P512_SCAN_CHAINS)"; exit 1; }
	last=$$(awk '$$1 == "chain" { chain = $$2; next } chain == $(P512_BAD_CHAIN) && $$1 !~ /^#/ { last = $$1 } END { print last }' \
		$(P512_SCAN_CHAINS)); \
	$(call move_pin,$(P512_FINAL_DEF),u_pad_scan_out_$(P512_BAD_CHAIN) c2p,$$last Q,$(P512_BAD_BUILD)/ungated.def)
	$(call p512_expect_scan_fail,$(P512_BAD_BUILD)/ungated.def,has no hold gate)
	$(call move_pin,$(P512_FINAL_DEF),$(P512_BAD_GATE) S,u_pad_scan_en p2c,$(P512_BAD_BUILD)/select_scan_en.def)
	$(call p512_expect_scan_fail,$(P512_BAD_BUILD)/select_scan_en.def,select is not test_mode)
	$(call move_pin,$(P512_FINAL_DEF),$(P512_BAD_GATE) A0,u_pad_scan_in_$(P512_BAD_CHAIN) p2c,$(P512_BAD_BUILD)/untied.def)
	$(call p512_expect_scan_fail,$(P512_BAD_BUILD)/untied.def,constant input A0 is not tied low)
