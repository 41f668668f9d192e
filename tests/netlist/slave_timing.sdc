# CLOCKS
# clk_core reaches this netlist only through the handshake ports.
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name clk_core -period 8.695
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# AHB-LITE
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay -clock hclk -max 9.0 $bus_inputs
set_input_delay -clock hclk -min 0.0 $bus_inputs
set_output_delay -clock hclk -max 8.0 $bus_outputs
set_output_delay -clock hclk -min 0.0 $bus_outputs

# HANDSHAKE WITH THE CORE
set core_inputs [get_ports {acknowledge read_data* core_ready}]
set core_outputs [get_ports {request request_address* request_write request_data*}]
set_input_delay -clock clk_core 0.0 $core_inputs
set_output_delay -clock clk_core 0.0 $core_outputs
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# RESETS AND TEST
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_core_n hresetn test_mode}]
set_false_path -hold -from [get_ports {rst_core_n hresetn test_mode}]
