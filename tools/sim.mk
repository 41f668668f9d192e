# NETLIST SIMULATION
# poppy runs a netlist in four states from X with the kit's cell models. The
# models' timing paths and checks stay off, since the netlists carry no
# delays. FUNCTIONAL picks the SRAM models' behavioural view. The checks
# hand it the bench's top in SIM_TOP and a file of sources and plusargs in
# SIM_ARGS.
SIMULATION_TOOL := poppy
SIMULATION_VERSION := $(shell poppy --version 2>/dev/null | head -1)
SIMULATION_THREADS := 4
run_netlist_sim = poppy sim -nospecify -DFUNCTIONAL --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) --top "$$SIM_TOP" -f "$$SIM_ARGS"

# RTL SIMULATION
# The bench's runs outside sign-off, on the RTL with the same models.
run_rtl_sim = poppy sim -nospecify -DFUNCTIONAL --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) --top "$$SIM_TOP" -f "$$SIM_ARGS"
