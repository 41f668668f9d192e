source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

load_stage_corners 10_global_route
set_macro_hold_margin
source $::env(FLOW_DIR)/decap.tcl

# DETAILED ROUTE
# Metal1 takes only the way into the cells' pins; the guides keep signals on
# Metal2 and above.
set top_layer [lindex [split $::signal_layers -] 1]
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -output_drc $::env(RESULTS_DIR)/11_detail_route_drc.rpt -verbose 1

# ROUTED REPAIR
# The last slew, capacitance and hold misses are mended on the extracted
# routes, since a few nets route longer than their global routes promised.
repair_routed $::env(RCX_RULES) $hold_margin

# CHECKS
set antennas [check_antennas]
report_to 11_detail_route.rpt "antenna violations: $antennas"
report_cell_figures 11_detail_route

save_stage 11_detail_route
