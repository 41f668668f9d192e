# ENVIRONMENT
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# LANE PORTS
# Every port is registered next to its pin, so the top spends most of the
# period on the spine and the lane keeps the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set test_ports [get_ports {test_mode scan_en scan_in* scan_out*}]
set lane_inputs [delete_from_list [all_inputs] [concat [get_ports clk_core] $test_ports]]
set lane_outputs [delete_from_list [all_outputs] $test_ports]

set_input_delay {*}$outside -max 5.5 $lane_inputs
set_input_delay {*}$outside -min 0.2 $lane_inputs
set_output_delay {*}$outside -max 6.0 $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs
