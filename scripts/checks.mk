# Project checks on the netlist and the layout, beyond the sign-off command

include tools/gate_sim.mk

CHECK_BUILD := build/checks
CHECK_THREADS := 4
# A check that hangs, crashes or ends without its result line fails
CHECK_TIMEOUT_S := 1800

# The latest layout stage that exists, so the checks follow the flow from
# placement to the final database.
CHECK_STAGES := final 10_final 9_route 8_cts 7_spares 7_stitch 6_place
CHECK_NETLIST ?= $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(BUILD)/$(stage).v)) $(BUILD)/final.v)
CHECK_DEF ?= $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(BUILD)/$(stage).def)) $(BUILD)/final.def)
# Routed parasitics where the layout has them, else estimates from placement
CHECK_SPEF ?= $(if $(filter %/final.def %/10_final.def %/9_route.def,$(CHECK_DEF)),$(wildcard $(BUILD)/9_route.spef))

# Hold repair and the clock tree arrive together in the clock tree stage
CHECK_TREE_BUILT ?= $(if $(filter %/6_place.def %/7_stitch.def %/7_spares.def,$(CHECK_DEF)),0,1)
CHECK_SPARES_ADDED ?= $(if $(filter %/6_place.def %/7_stitch.def,$(CHECK_DEF)),0,1)
# Spares that a metal-only change took, listed by its stage; none by default
CHECK_SPARES_USED ?=

check_run = VCP_RESULTS=$(BUILD) VCP_CHECK_DIR=$(CHECK_BUILD) VCP_CHECK_TREE_BUILT=$(CHECK_TREE_BUILT) \
	VCP_CHECK_SPARES_ADDED=$(CHECK_SPARES_ADDED) VCP_CHECK_SPARES_USED=$(CHECK_SPARES_USED) VCP_CHECK_SPEF=$(CHECK_SPEF)
check_tcl = timeout $(CHECK_TIMEOUT_S) $(PNR) -threads $(CHECK_THREADS) -exit scripts/$(1).tcl > $(CHECK_BUILD)/$(2).log 2>&1; \
	status=$$?; grep -h '^check-\|^MISS\|^tck_g' $(CHECK_BUILD)/$(2).log; \
	grep -q '^check-[a-z0-9-]*: \(PASS\|N/A\)' $(CHECK_BUILD)/$(2).log || { tail -5 $(CHECK_BUILD)/$(2).log; status=1; }; exit $$status

# Simulation inputs: kit models, the netlist and a testbench
sim_files = printf '%s\n' $(KIT_MODELS) $(1) $(2) > $(3)

CHECK_TARGETS += check-xprop check-mbist-sim check-r8 check-hold-buffers check-skew check-scan-enable check-utilization check-spares scan-sim check-shift-ir check-groute check-fill-density
.PHONY: check-xprop check-mbist-sim check-r8 check-hold-buffers check-skew check-scan-enable check-utilization check-spares check-shift-ir check-groute check-fill-density check-bad-inputs

$(CHECK_BUILD):
	mkdir -p $@

# No control output unknown after the shortest reset, four-state, with tck
# running and with tck stopped as functional operation allows
check-xprop: | $(CHECK_BUILD)
	@test -f $(CHECK_NETLIST) || { echo "check-xprop: FAIL no netlist $(CHECK_NETLIST)"; exit 1; }
	@$(call sim_files,$(CHECK_NETLIST),tests/xprop/vcp_xprop_tb.sv,$(CHECK_BUILD)/xprop.f)
	@echo "check-xprop: netlist $(CHECK_NETLIST)"
	@status=0; for run in tck_running tck_stopped; do \
		timeout $(CHECK_TIMEOUT_S) $(call gate_sim,$(CHECK_BUILD)/xprop.f,vcp_xprop_tb,$(CHECK_BUILD)/xprop_$$run.log,+$$run) || status=1; \
		grep -q 'check-xprop: PASS' $(CHECK_BUILD)/xprop_$$run.log || status=1; \
		grep -h 'check-xprop\|reset:' $(CHECK_BUILD)/xprop_$$run.log || tail -5 $(CHECK_BUILD)/xprop_$$run.log; \
	done; exit $$status

# Memory self-test on the netlist, every port of all ten SRAMs
check-mbist-sim: | $(CHECK_BUILD)
	@test -f $(CHECK_NETLIST) || { echo "check-mbist-sim: FAIL no netlist $(CHECK_NETLIST)"; exit 1; }
	@$(call sim_files,$(CHECK_NETLIST),tests/mbist/vcp_bist_port_monitor.sv tests/mbist/vcp_mbist_tb.sv,$(CHECK_BUILD)/mbist.f)
	@timeout $(CHECK_TIMEOUT_S) $(call gate_sim,$(CHECK_BUILD)/mbist.f,vcp_mbist_tb,$(CHECK_BUILD)/mbist.log,$(MBIST_PLUSARGS)); \
	status=$$?; grep -q 'check-mbist-sim: PASS' $(CHECK_BUILD)/mbist.log || status=1; grep -h 'check-mbist-sim\|^MISS' $(CHECK_BUILD)/mbist.log || tail -5 $(CHECK_BUILD)/mbist.log; \
	echo "check-mbist-sim: netlist $(CHECK_NETLIST)"; exit $$status

# No live asynchronous reset on a register that drives an SRAM input
check-r8: | $(CHECK_BUILD)
	@$(check_run) VCP_CHECK_NETLIST=$(CHECK_NETLIST) VCP_CHECK_REPORT=$(CHECK_BUILD)/r8_registers.txt \
		$(call check_tcl,check_sram_input_resets,r8)

check-hold-buffers: | $(CHECK_BUILD)
	@$(check_run) VCP_CHECK_NETLIST=$(CHECK_NETLIST) $(call check_tcl,check_hold_buffers,hold_buffers)

# Shift skew in each group at the slow and fast corners
check-skew: | $(CHECK_BUILD)
	@$(check_run) VCP_CHECK_DEF=$(CHECK_DEF) VCP_CHECK_CORNER=slow $(call check_tcl,check_shift_skew,skew_slow)
	@$(check_run) VCP_CHECK_DEF=$(CHECK_DEF) VCP_CHECK_CORNER=fast $(call check_tcl,check_shift_skew,skew_fast)

# Sampled scan enable to every SCE pin in shift and capture at the three
# corners, from the constraints in SCAN_ENABLE_SDC_DIR
SCAN_ENABLE_SDC_DIR ?= constraints
check-scan-enable: | $(CHECK_BUILD)
	@status=0; for mode in shift capture; do for corner in slow typ fast; do \
		( $(check_run) VCP_CHECK_DEF=$(CHECK_DEF) VCP_CHECK_SDC_DIR=$(abspath $(SCAN_ENABLE_SDC_DIR)) \
			VCP_CHECK_MODE=$$mode VCP_CHECK_CORNER=$$corner \
			$(call check_tcl,check_scan_enable,scan_enable_$${mode}_$$corner) ) || status=1; \
	done; done; exit $$status

# Scan shift, capture and shift again on the netlist with the routed layout's
# delays, minimum at the fast corner and maximum at the slow one, so the new
# scan enable races the group clocks by delay and not by event order.
# SCAN_SIM_TIMED_SDF replaces the SDF written from the layout.
CHECK_TARGETS += scan-sim-timed
.PHONY: scan-sim-timed
SCAN_SIM_TIMED_BUILD ?= $(CHECK_BUILD)/scan_sim_timed
SCAN_SIM_TIMED_CORNERS ?= fast slow
SCAN_SIM_TIMED_SDF ?=
# The frame marker settles up to 7.7 ns after its tck edge at the slow corner.
# Scan outputs are compared at the end of their 18 ns output budget.
SCAN_SIM_STROBE_PS ?= 9500
SCAN_SIM_COMPARE_PS ?= 22000
# SDF of the check layout at corner $(1) into $(2), the scan enable tree's pins into $(3)
write_sdf = $(check_run) VCP_CHECK_DEF=$(CHECK_DEF) VCP_CHECK_CORNER=$(1) VCP_SDF=$(2) VCP_ENABLE_PINS=$(3) \
	timeout $(CHECK_TIMEOUT_S) $(PNR) -threads $(CHECK_THREADS) -exit scripts/write_sdf.tcl > $(2).log 2>&1 \
	&& grep -q '^write-sdf: PASS' $(2).log
scan-sim-timed: | $(CHECK_BUILD)
	@for input in $(CHECK_NETLIST) $(CHECK_DEF) $(SCAN_CHAINS) $(SCAN_SIM_TIMED_SDF); do \
		test -s $$input || { echo "scan-sim-timed: FAIL missing input $$input"; exit 1; }; done
	@test -s "$(CHECK_SPEF)" || { echo "scan-sim-timed: FAIL no routed parasitics '$(CHECK_SPEF)' for $(CHECK_DEF)"; exit 1; }
	@status=0; for corner in $(SCAN_SIM_TIMED_CORNERS); do \
		work=$(SCAN_SIM_TIMED_BUILD)/$$corner; start=$$(date +%s); \
		case $$corner in fast) delays=min ;; slow) delays=max ;; *) echo "scan-sim-timed: FAIL unknown corner $$corner"; exit 1 ;; esac; \
		scripts/scan_shift_sim.sh prepare $(CHECK_NETLIST) $(SCAN_CHAINS) $$work $(KIT_MODELS) || { status=1; continue; }; \
		sdf=$(or $(SCAN_SIM_TIMED_SDF),$$work/vcp_chip.sdf); \
		$(if $(SCAN_SIM_TIMED_SDF),true,$(call write_sdf,$$corner,$$sdf,$$work/enable_pins.txt)) \
			|| { echo "scan-sim-timed: FAIL no SDF at the $$corner corner, see $$sdf.log"; status=1; continue; }; \
		grep -v '^+shift_vcd=' $$work/plusargs > $$work/plusargs_timed; echo "+strobe_ps=$(SCAN_SIM_STROBE_PS)" >> $$work/plusargs_timed; \
		echo "+compare_ps=$(SCAN_SIM_COMPARE_PS)" >> $$work/plusargs_timed; \
		timeout $(CHECK_TIMEOUT_S) $(call timed_sim,$$work/files.f,scan_shift_tb,$$work/sim.log,$$(cat $$work/plusargs_timed),$$sdf,$$delays,$$work/violations.tsv) \
			< /dev/null; sim_status=$$?; \
		$(call timed_sim_report,$$work/sim.log,$$sdf,$$work/violations.tsv) > $$work/annotation.txt; report_status=$$?; \
		cat $$work/annotation.txt; grep -h '^chain [0-9]\|^latest output\|^SCAN\|ERROR' $$work/sim.log | head -30; \
		seconds=$$(( $$(date +%s) - start )); \
		if [ $$sim_status -eq 0 ] && [ $$report_status -eq 0 ] && grep -q '^SCAN PASS' $$work/sim.log; then \
			echo "scan-sim-timed: PASS $$corner corner, $$delays delays of $$sdf, $$seconds s ($(CHECK_NETLIST))"; \
		else echo "scan-sim-timed: FAIL $$corner corner, simulator exit $$sim_status, report exit $$report_status, $$seconds s, see $$work/sim.log"; \
			status=1; fi; \
	done; exit $$status

check-utilization: | $(CHECK_BUILD)
	@$(check_run) VCP_CHECK_DEF=$(CHECK_DEF) $(call check_tcl,check_utilization,utilization)

# Every spare cell still placed, with open outputs and tied inputs
check-spares: | $(CHECK_BUILD)
	@$(check_run) VCP_CHECK_DEF=$(CHECK_DEF) $(call check_tcl,check_spares,spares)

# No gcell over the reduced capacity on the global routes that detailed
# routing starts from, as the route stage counts them
ROUTE_OVERFLOW_REPORT ?= $(BUILD)/reports/9_route_overflow.rpt
check-groute:
	@report=$(ROUTE_OVERFLOW_REPORT); \
	total=$$(awk '$$1 == "total" {print $$2}' $$report 2>/dev/null); \
	if [ -z "$$total" ]; then echo "check-groute: FAIL no total in $$report"; exit 1; fi; \
	layers=$$(awk '$$1 != "total" {printf "%s %s, ", $$1, $$2}' $$report); \
	if [ "$$total" -eq 0 ]; then echo "check-groute: PASS no gcell over the reduced capacity ($$layers$$report)"; \
	else echo "check-groute: FAIL $$total gcells over the reduced capacity ($$layers$$report)"; exit 1; fi

# Density of every filled layer at least two points inside the deck's bounds
check-fill-density: | $(CHECK_BUILD)
	@test -s $(FINAL_GDS) || { echo "check-fill-density: FAIL no GDS $(FINAL_GDS)"; exit 1; }
	@timeout $(CHECK_TIMEOUT_S) $(PYTHON_EXE) scripts/fill_density.py $(FINAL_GDS) --report $(CHECK_BUILD)/fill_density.txt \
		> $(CHECK_BUILD)/fill_density.log 2>&1; status=$$?; cat $(CHECK_BUILD)/fill_density.log; \
	if [ $$status -eq 0 ]; then echo "check-fill-density: PASS $(FINAL_GDS)"; else echo "check-fill-density: FAIL $(FINAL_GDS)"; fi; exit $$status

# Static IR drop at 1.25 times shift power, fed from the core pads, with the
# activity of the scan shift simulation on the same netlist
IR_SCALE ?= 1.25
check-shift-ir: scan-sim | $(CHECK_BUILD)
	@$(check_run) VCP_CHECK_DEF=$(CHECK_DEF) VCP_IR_SCALE=$(IR_SCALE) VCP_SHIFT_VCD=$(SHIFT_VCD) \
		VCP_SCAN_CHAINS=$(SCAN_CHAINS) $(call check_tcl,check_shift_ir,shift_ir)

# Every check above must fail on its own bad input. Each bad input is made
# in the build folder from the current netlist or DEF.
BAD_BUILD := $(CHECK_BUILD)/bad
# the output pad that takes the antenna bad input's second gate
ANTENNA_BAD_PAD := u_pad_mbist_done
# $(1) with its first placed cell moved one site (480 nm) to the right, into $(2)
move_first_cell = awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} inside && !moved { \
	for (field = 1; field < NF; field++) if ($$field == "PLACED") { $$(field + 2) += 480; moved = 1; break } } { print }' \
	$(1) > $(2)
expect_fail = if $(MAKE) --no-print-directory $(1); then echo "$(2): passed a bad input"; exit 1; \
	else echo "$(2): failed on its bad input, as it must"; fi

check-bad-inputs:
	mkdir -p $(BAD_BUILD)
	scripts/rewire_reset.sh $(CHECK_NETLIST) 'u_core.u_vital_out.vital_out[0]$$_DFFE_PN0P_' "1'b1" > $(BAD_BUILD)/no_output_reset.v
	$(call expect_fail,check-xprop CHECK_NETLIST=$(BAD_BUILD)/no_output_reset.v CHECK_BUILD=$(BAD_BUILD),check-xprop)
	$(call expect_fail,check-mbist-sim MBIST_PLUSARGS=+stuck_bit CHECK_BUILD=$(BAD_BUILD),check-mbist-sim)
	scripts/rewire_reset.sh $(CHECK_NETLIST) 'u_core.gen_lane[0].u_lane.program_address[7]$$_DFF_P_' \
		'@u_core.gen_lane[0].u_lane.date[0]$$_DFFE_PN0P_' > $(BAD_BUILD)/sram_register_reset.v
	$(call expect_fail,check-r8 CHECK_NETLIST=$(BAD_BUILD)/sram_register_reset.v CHECK_BUILD=$(BAD_BUILD),check-r8)
	sed -E 's/^ sg13g2_buf_[0-9]+ / sg13g2_dlygate4sd3_1 /' $(CHECK_NETLIST) > $(BAD_BUILD)/delay_cells.v
	$(call expect_fail,check-hold-buffers CHECK_NETLIST=$(BAD_BUILD)/delay_cells.v CHECK_TREE_BUILT=1 CHECK_BUILD=$(BAD_BUILD),check-hold-buffers)
	$(call expect_fail,check-skew CHECK_DEF=$(PLACED_DEF) CHECK_TREE_BUILT=1 CHECK_BUILD=$(BAD_BUILD),check-skew)
# check-scan-enable: the test constraints with the sampler's output held by
# case analysis
	mkdir -p $(BAD_BUILD)/held_enable_sdc
	cp constraints/*.sdc $(BAD_BUILD)/held_enable_sdc/
	echo 'set_case_analysis $$scan_shift [get_pins -hierarchical *u_clock_ctrl.scan_en_sampled*/Q]' \
		>> $(BAD_BUILD)/held_enable_sdc/vcp_test.sdc
	$(call expect_fail,check-scan-enable SCAN_ENABLE_SDC_DIR=$(BAD_BUILD)/held_enable_sdc CHECK_BUILD=$(BAD_BUILD),check-scan-enable)
# scan-sim-timed: copies of the fast corner's SDF with every delay from the
# scan_en sampler's clock pin to the SCE pins at 1 ps, which must end in
# timing violations, and with the tck phase gates 1 ns late, which must also
# fail the chain compare
	mkdir -p $(BAD_BUILD)/early_enable
	$(call write_sdf,fast,$(BAD_BUILD)/early_enable/layout.sdf,$(BAD_BUILD)/early_enable/enable_pins.txt)
	scripts/scan_shift_sim.sh early-enable $(BAD_BUILD)/early_enable/layout.sdf $(BAD_BUILD)/early_enable/enable_pins.txt \
		> $(BAD_BUILD)/early_enable/early_enable.sdf
	$(call expect_fail,scan-sim-timed SCAN_SIM_TIMED_CORNERS=fast SCAN_SIM_TIMED_SDF=$(BAD_BUILD)/early_enable/early_enable.sdf CHECK_BUILD=$(BAD_BUILD),scan-sim-timed)
	grep -q '^timing checks: FAIL [1-9]' $(BAD_BUILD)/scan_sim_timed/fast/annotation.txt
	scripts/scan_shift_sim.sh late-group-clocks $(BAD_BUILD)/early_enable/layout.sdf > $(BAD_BUILD)/early_enable/late_group_clocks.sdf
	$(call expect_fail,scan-sim-timed SCAN_SIM_TIMED_CORNERS=fast SCAN_SIM_TIMED_SDF=$(BAD_BUILD)/early_enable/late_group_clocks.sdf CHECK_BUILD=$(BAD_BUILD),scan-sim-timed)
	grep -q 'chain [0-7] after shift [0-9]*: scan_out' $(BAD_BUILD)/scan_sim_timed/fast/sim.log
	awk '!/^ROW /' $(CHECK_DEF) > $(BAD_BUILD)/no_rows.def
	$(call expect_fail,check-utilization CHECK_DEF=$(BAD_BUILD)/no_rows.def CHECK_BUILD=$(BAD_BUILD),check-utilization)
	sed 's/ ( spare_0_nand2_2_0 A )//' $(CHECK_DEF) > $(BAD_BUILD)/untied_spare.def
	$(call expect_fail,check-spares CHECK_DEF=$(BAD_BUILD)/untied_spare.def CHECK_BUILD=$(BAD_BUILD),check-spares)
# scan-check: the first SPI flop of the description and the last flop of its
# chain change places, in copies of the stitched DEF and the description
	awk -v description=$(BAD_BUILD)/spi_end_chains.txt ' \
		FNR == 1 { file++ } \
		file == 1 { lines[FNR] = $$0; count = FNR } \
		file == 1 && $$1 == "chain" { chain = $$2 } \
		file == 1 && $$1 !~ /^(#|chain)/ { \
			if (spi != "" && chain == spi_chain) { last = $$1; if (next_flop == "") next_flop = $$1 } \
			if (spi == "" && $$1 ~ /^u_core\.u_spi\./) { spi = $$1; spi_chain = chain } } \
		file == 1 { next } \
		FNR == 1 { pad = "u_pad_scan_out_" spi_chain " c2p"; \
			swap[spi " SCD"] = last " SCD"; swap[last " SCD"] = spi " SCD"; swap[next_flop " SCD"] = pad; swap[pad] = next_flop " SCD"; \
			for (line = 1; line <= count; line++) print (lines[line] == spi ? last : lines[line] == last ? spi : lines[line]) > description } \
		{ for (field = 1; field + 2 <= NF; field++) if ($$field == "(") { \
			key = $$(field + 1) " " $$(field + 2); gsub(/\\/, "", key); \
			if (key in swap) { split(swap[key], pin, " "); gsub(/[][]/, "\\\\&", pin[1]); $$(field + 1) = pin[1]; $$(field + 2) = pin[2] } } \
		print }' $(SCAN_CHAINS) $(STITCHED_DEF) > $(BAD_BUILD)/spi_end.def
	$(call expect_fail,scan-check STITCHED_DEF=$(BAD_BUILD)/spi_end.def SCAN_CHAINS=$(BAD_BUILD)/spi_end_chains.txt,scan-check)
# The scan check in its hold gate mode, on the compact die's final DEF,
# which has no hold gates. Its output is kept, since a missing target would
# also fail.
	$(call expect_fail,eco2-scan-check ECO2_SCAN_DEF=$(COMPACT_FINAL_DEF) > $(BAD_BUILD)/eco2_scan.log 2>&1,eco2-scan-check)
	grep '^FAIL\|^scan check' $(BAD_BUILD)/eco2_scan.log
	grep -q '^FAIL chain [0-7]: scan_out\[[0-7]\] has no hold gate' $(BAD_BUILD)/eco2_scan.log
	scripts/scan_shift_sim.sh break $(CHECK_NETLIST) $(SCAN_CHAINS) > $(BAD_BUILD)/broken_chain.v
	$(call expect_fail,scan-sim CHECK_NETLIST=$(BAD_BUILD)/broken_chain.v CHECK_BUILD=$(BAD_BUILD) SCAN_SIM_BUILD=$(BAD_BUILD)/scan_sim,scan-sim)
	$(call expect_fail,check-shift-ir IR_SCALE=20 CHECK_BUILD=$(BAD_BUILD) SCAN_SIM_BUILD=$(BAD_BUILD)/scan_sim SHIFT_VCD=$(BAD_BUILD)/scan_sim/shift.vcd,check-shift-ir)
	awk '/^#/ { stamps++; last = $$0 } stamps < 2 { print } END { print last }' $(BAD_BUILD)/scan_sim/shift.vcd > $(BAD_BUILD)/no_activity.vcd
	$(call expect_fail,check-shift-ir SHIFT_VCD=$(BAD_BUILD)/no_activity.vcd CHECK_BUILD=$(BAD_BUILD) SCAN_SIM_BUILD=$(BAD_BUILD)/scan_sim,check-shift-ir)
	printf 'Metal2 1\ntotal 1\n' > $(BAD_BUILD)/overflow.rpt
	$(call expect_fail,check-groute ROUTE_OVERFLOW_REPORT=$(BAD_BUILD)/overflow.rpt,check-groute)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell("$(TOP)"); \
		[top.shapes(layout.layer(number, 22)).clear() for number in (1, 5)]; layout.write(sys.argv[2])' $(FINAL_GDS) $(BAD_BUILD)/no_fill.gds
	$(call expect_fail,check-fill-density FINAL_GDS=$(BAD_BUILD)/no_fill.gds CHECK_BUILD=$(BAD_BUILD),check-fill-density)
	$(call move_first_cell,$(BASE_DEF),$(BAD_BUILD)/moved_cell.def)
	$(call expect_fail,check-base BASE_DEF=$(BAD_BUILD)/moved_cell.def BASE_REFERENCE_DEF=$(BASE_DEF) CHECK_BUILD=$(BAD_BUILD),check-base)
	grep -q '^check-base: FAIL .* differ from ' $(BAD_BUILD)/base.log
# The same for the compact die's fingerprint, which ECO 2 starts from
	$(call move_first_cell,$(COMPACT_FINAL_DEF),$(BAD_BUILD)/compact_moved_cell.def)
	$(call expect_fail,check-base BASE_DEF=$(BAD_BUILD)/compact_moved_cell.def BASE_GDS=$(COMPACT_GDS) BASE_FINGERPRINT=$(COMPACT_FINGERPRINT) \
		BASE_REFERENCE_DEF=$(COMPACT_FINAL_DEF) CHECK_BUILD=$(BAD_BUILD),check-base)
	grep -q '^check-base: FAIL .* differ from $(COMPACT_FINGERPRINT)' $(BAD_BUILD)/base.log
# antenna: ECO 2's GDS with two gates that have only a long strip of Metal1
# on them, one outside every instance and one inside an output pad, so both
# forms of the deck must mark them and fail, and each report must place the
# second in that pad, at its c2p input, on the DEF's net of that pin
	$(PYTHON_EXE) scripts/antenna_bad_gds.py $(ECO2_GDS) $(BAD_BUILD)/antenna_strip.gds $(TOP) $(ECO2_DEF) \
		$(ANTENNA_BAD_PAD) $(BAD_BUILD)/antenna_pad_net.txt
	$(call expect_fail,antenna-one ANTENNA_ONE_GDS=$(BAD_BUILD)/antenna_strip.gds ANTENNA_ONE_DEF=$(ECO2_DEF) ANTENNA_ONE_BUILD=$(BAD_BUILD)/antenna,antenna)
	grep -q '^antenna one kit: FAIL [1-9][0-9]* markers on 2 nets' $(BAD_BUILD)/antenna/kit.txt
	grep -q '^antenna one strict: FAIL [1-9][0-9]* markers on 2 nets, [1-9][0-9]* failing' $(BAD_BUILD)/antenna/strict.txt
	net=$$(cat $(BAD_BUILD)/antenna_pad_net.txt); for form in kit strict; do \
		grep -q "^$$net .* output pad input $(ANTENNA_BAD_PAD)/c2p, fails$$" $(BAD_BUILD)/antenna/$$form.txt \
		|| { echo "check-bad-inputs: the $$form report does not place the pad's gate on $$net at $(ANTENNA_BAD_PAD)/c2p"; exit 1; }; \
		grep -q "^- .* outside every instance -/-, fails$$" $(BAD_BUILD)/antenna/$$form.txt \
		|| { echo "check-bad-inputs: the $$form report does not give the gate outside every instance"; exit 1; }; \
	done
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell("$(TOP)"); \
		centre = top.bbox().center(); top.shapes(layout.layer(1, 0)).insert(db.Box(centre, centre + db.Vector(1000, 200))); \
		layout.write(sys.argv[2])' $(FINAL_GDS) $(BAD_BUILD)/added_activ.gds
	$(call expect_fail,check-masks MASKS_GDS=$(BAD_BUILD)/added_activ.gds MASKS_REPORT=$(BAD_BUILD)/mask_layers.txt CHECK_BUILD=$(BAD_BUILD),check-masks)
	grep -q '^Layers outside Metal1 to Metal5 and Via1 to Via4 that differ: .*Activ.drawing (1/0)' $(BAD_BUILD)/mask_layers.txt
# the checks that only the 512-step derivative has
	$(MAKE) --no-print-directory p512-check-bad-inputs
