# STAGES
# The flow's own synthesis script runs unchanged, and synthesize also writes
# the inner stages that guide eqcheck's search.
rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist {*}$args -stages $::env(EQUIV_STAGES)
}

source $::env(SYNTHESIS_SCRIPT)
