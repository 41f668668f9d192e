# CLOCKS
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow times scan ports at the functional period, so they get 1.0 ns
# outside in place of the tester's 16 of 40.
set scan_port_delay 1.0
source [file join [file dirname [info script]] ste_top_common.sdc]

# FRAME STREAM
# Flat timing counts the frame stream's budget from the lanes' mean clock
# arrival, 0.16 ns after the top's own in release 1.3, and the path from
# s_axis_frame_tvalid to the clock control crosses the die from the west
# pins. Once the tree is built, the flow gives the frame inputs 1.0 ns less
# than sign-off, so that repair leaves that path 0.7 ns on the flat design.
# Placement keeps sign-off's budget: weighted from the start, the path drew
# logic into the column gap, which then overflowed at its mouth.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_input_delay {*}$core_outside -max 5.0 $frame_inputs
}

# RESETS
# rst_core_n is asserted asynchronously and reaches only its two-flop reset
# synchronizers, one on each clock, or the flops straight through the bypass in
# test mode, so its delay is bounded to one clk_core period.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_core_n]
# Its removal against either clock is random by nature and the synchronizers absorb it.
set_false_path -hold -from [get_ports rst_core_n]
# hresetn is asserted asynchronously and reaches only its two-flop reset
# synchronizer, or the flops straight through the bypass in test mode, so its
# delay is bounded to one clk_core period.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports hresetn]
# Its removal against hclk is random by nature and the synchronizer absorbs it.
set_false_path -hold -from [get_ports hresetn]

# TEST PORTS
# test_mode and scan_en stay free here, so that placement and the tree also
# repair the shift paths. The flow times them at the functional periods with
# 0.5 ns outside, because they cross the whole die to the lanes.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max 0.5 $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls
set_input_delay {*}$bus_outside -max 0.5 -add_delay $test_controls
set_input_delay {*}$bus_outside -min 0.0 -add_delay $test_controls
