source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

load_stage_corners 11_detail_route

# FILL CELLS
# Plain fill takes the sites that decap left, after routing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_cell_figures 12_fill

save_stage 12_fill
