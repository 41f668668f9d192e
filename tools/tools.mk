# SYNTHESIS
# gatesyn builds the same netlist at any thread count, so the count is not
# part of a stage's stamp.
SYNTHESIS_TOOL := gatesyn
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTHESIS_THREADS := 4
SYNTHESIS_SCRIPT := tools/synth.tcl
run_synthesis = gatesyn $(SYNTHESIS_SCRIPT)

# LAYOUT
# laypnr takes OpenROAD's commands, so the scripts in flow/ run unchanged.
LAYOUT_TOOL := laypnr
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
LAYOUT_THREADS := 8
run_layout = laypnr -exit -no_init -no_splash

# HOOKS
# Scans a stage's log for constraints that matched nothing.
check_layout_log = tools/check_log.sh

# Procedures that the layout stages from the clock tree on call for steps
# that take laypnr's own commands or options.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# CI EQUIVALENCE
include tools/equiv.mk
