# CLOCK
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

source [file join [file dirname [info script]] ste_lane_common.sdc]

# TEST PORTS
# test_mode and scan_en stay free here, so that placement and the tree also
# repair the shift paths. They are timed at the functional period with 1.0 ns
# outside, because the top carries them up to 3 mm from the south edge and
# needs the rest of the period. A path that meets this meets the 40 ns shift
# clock with its 16 ns budgets.
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 1.0 $test_inputs
set_input_delay {*}$outside -min 0.2 $test_inputs
set_output_delay {*}$outside -max 1.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
