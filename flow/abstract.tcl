source $::env(FLOW_DIR)/common.tcl

load_stage 7_detail_place

# VIEWS FOR THE TOP
# Every layer that the block uses is closed over its whole outline, so the top
# routes only to its pins.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN).lef
write_timing_model -library_name $::env(DESIGN)_slow $::env(RESULTS_DIR)/$::env(DESIGN)_slow.lib.partial
file rename -force $::env(RESULTS_DIR)/$::env(DESIGN)_slow.lib.partial $::env(RESULTS_DIR)/$::env(DESIGN)_slow.lib
