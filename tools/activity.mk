# SWITCHING ACTIVITY
# The netlist simulation of tools/sim.mk, which also writes the toggle counts
# of every net below the instance SIM_SCOPE to the SAIF file SIM_ACTIVITY,
# counted from SIM_ACTIVITY_FROM and ended at SIM_ACTIVITY_TO, both in ticks
# of the bench's time precision. poppy's -timeout ends the run there and
# writes the file; its exit status is then 1.
run_activity_sim = $(run_netlist_sim) --activity "$$SIM_ACTIVITY" --activity-scope "$$SIM_SCOPE" \
  --activity-from "$$SIM_ACTIVITY_FROM" -timeout "$$SIM_ACTIVITY_TO"
