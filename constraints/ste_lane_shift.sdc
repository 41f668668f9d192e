# CLOCK
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# TEST CONTROLS
# The tester holds test_mode high through the whole test, so every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
# Shift alone: scan_en stays high, and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ste_lane_common.sdc]

# SCAN PORTS
set_input_delay {*}$outside -max 16.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
