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

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set bus_outside [at_mean_arrival hclk]

# FRAME STREAM
set frame_inputs [get_ports {s_axis_frame_tdata* s_axis_frame_tvalid s_axis_frame_tlast s_axis_frame_tuser*}]
set_input_delay {*}$core_outside -max 4.0 $frame_inputs
set_input_delay {*}$core_outside -min 0.0 $frame_inputs
set_output_delay {*}$core_outside -max 4.0 [get_ports s_axis_frame_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_frame_tready]

# DISPLACEMENT STREAM
set disp_outputs [get_ports {m_axis_disp_tdata* m_axis_disp_tvalid m_axis_disp_tlast m_axis_disp_tuser*}]
set_output_delay {*}$core_outside -max 3.5 $disp_outputs
set_output_delay {*}$core_outside -min 0.0 $disp_outputs
set_input_delay {*}$core_outside -max 3.5 [get_ports m_axis_disp_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_disp_tready]

# AHB-LITE
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$bus_outside -max 9.0 $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_output_delay {*}$bus_outside -max 8.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# SCAN PORTS
# Chain 7 runs on hclk, every other chain on clk_core. The lanes' chains pass
# the top unregistered, so the ports are timed in every mode, at
# scan_port_delay of the mode that sources this file.
set bus_chain [get_ports {scan_in[7] scan_out[7]}]
set core_scan_in [delete_from_list [get_ports scan_in*] $bus_chain]
set core_scan_out [delete_from_list [get_ports scan_out*] $bus_chain]
set_input_delay {*}$core_outside -max $scan_port_delay $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_port_delay $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$bus_outside -max $scan_port_delay [get_ports {scan_in[7]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_outside -max $scan_port_delay [get_ports {scan_out[7]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[7]}]

# CLOCK DOMAIN CROSSINGS
# clk_core and hclk are asynchronous. Each path from clk_core to hclk ends in a
# two-flop synchronizer or in a register that loads held data only after one,
# so its delay is bounded to one clk_core period and its hold is not checked.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Hold has no meaning between the asynchronous clocks, as above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# Each path from hclk to clk_core ends in a two-flop synchronizer or carries
# held request data that clk_core loads only after the synchronized request,
# so it is bounded like the other direction.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# Hold has no meaning between the asynchronous clocks, as above.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
