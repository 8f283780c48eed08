# Four-state simulation of a netlist with the kit's cell models: $(1) file
# list, $(2) top module, $(3) log, $(4) plusargs. Timing checks and specify
# paths are off, so the netlist runs in zero delay from X.
SIM_THREADS ?= 4
gate_sim = $(SIM) sim -f $(1) -DFUNCTIONAL -nospecify --top $(2) --threads $(SIM_THREADS) $(4) > $(3) 2>&1

# The same with the kit's specify blocks and delays from SDF on the
# testbench's instance dut: $(5) SDF file, $(6) min or max delays, $(7) the
# list of timing violations. A violated timing check puts X on its register,
# as in a sign-off simulator, instead of only reporting it.
timed_sim = $(SIM) sim -f $(1) -DFUNCTIONAL --top $(2) --threads $(SIM_THREADS) -neg_tchk -tchk_xgen -tchk_report $(7) \
	-sdf_mtm $(6) -sdf $(6):$(2).dut=$(5) $(4) > $(3) 2>&1
# Annotation figures and timing violations of a timed run: $(1) log, $(2)
# SDF, $(3) violations. Fails on a partial annotation or any violation.
timed_sim_report = tools/timed_sim_report.sh $(1) $(2) $(3)
