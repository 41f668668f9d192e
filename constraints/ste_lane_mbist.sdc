# CLOCK
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# TEST CONTROLS
# The macros select their BIST port inside, with no timing arc on A_BIST_EN, so
# the BIST paths are timed alongside the functional ones and only the scan
# controls are held.

# The top holds test_mode low during memory BIST, which fixes the clock gates' test enables.
set_case_analysis 0 [get_ports test_mode]
# The top holds scan_en low during memory BIST, so every scan mux passes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ste_lane_common.sdc]

# SCAN PORTS
# Outside shift the scan ports only hold still. They get the flow's 1.0 ns,
# so that sign-off checks what the flow built.
set_input_delay {*}$outside -max 1.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.2 [get_ports scan_in*]
set_output_delay {*}$outside -max 1.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
