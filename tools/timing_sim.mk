# BUS SLAVE TIMING SWEEP
# gatesyn builds the slave's netlist with the flow's synthesis script,
# laypnr places it, builds its hclk tree and writes the slow corner's SDF,
# and poppy runs the sweep with those delays.
SLAVE_TIMING_THREADS := 4
slave_timing_synthesis = gatesyn $(SYNTHESIS_SCRIPT)
slave_timing_layout = laypnr -exit -no_init -no_splash -threads $(SLAVE_TIMING_THREADS)

# laypnr writes 0 for the reset-to-output arcs of flops unless it is asked
# to compute them (STA-3199), and the fall of rst_core_n reaches the slave
# through exactly such an arc in the copy's synchronizer.
SLAVE_TIMING_SDF_OPTIONS := -divider . -compute_unused_arcs

# Timing checks are off. A violated check makes a flop's output unknown for
# good, while a real flop settles to one value, and the 5 ps steps reach each
# sampling flop's threshold from both sides. The bench annotates the SDF
# itself, with the maximum values.
run_slave_timing_sim = poppy sim --threads 1 +notimingchecks --top "$$SIM_TOP" -f "$$SIM_ARGS"

# poppy says so when SDF entries match no cell, port or arc, and a sweep with
# part of its delays counts as one that could not run.
SLAVE_TIMING_SIM_REFUSALS := 'entries were not applied'
