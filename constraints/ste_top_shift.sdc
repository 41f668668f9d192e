# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# The tester holds test_mode high through the whole test, which opens every
# clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift alone: scan_en stays high, and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

set scan_port_delay 16.0
source [file join [file dirname [info script]] ste_top_common.sdc]

# RESETS
# With the synchronizers bypassed, the tester drives both resets straight to
# the flops as timed inputs of their own domains.
set_input_delay {*}$core_outside -max 16.0 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$bus_outside -max 16.0 [get_ports hresetn]
set_input_delay {*}$bus_outside -min 0.0 [get_ports hresetn]
