# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design slave_timing_top
read_sdc $::env(SDC_FILE)

# PLACEMENT
# A small block of its own, so that each net gets a length and the delays
# see its wire load as well as its pins.
initialize_floorplan -utilization 40 -aspect_ratio 1.0 -core_space 10.0 -site CoreSite
source $::env(PLATFORM_DIR)/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.6
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_design
detailed_placement

# CLOCK TREE
# clk_core reaches this block only through its ports, so hclk alone gets a tree.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8}
set_propagated_clock [get_clocks hclk]
detailed_placement

# DELAYS
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -format end
report_checks -path_delay min -format end
write_sdf {*}$::env(SDF_OPTIONS) $::env(SDF_FILE)
write_verilog $::env(PLACED_NETLIST)
