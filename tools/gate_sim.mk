# Four-state simulation of a netlist with the kit's cell models: $(1) file
# list, $(2) top module, $(3) log, $(4) plusargs. Timing checks and specify
# paths are off, so the netlist runs in zero delay from X.
SIM_THREADS ?= 4
gate_sim = $(SIM) sim -f $(1) -DFUNCTIONAL -nospecify --top $(2) --threads $(SIM_THREADS) $(4) > $(3) 2>&1
