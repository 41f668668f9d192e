# CLOCKS
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# test_mode is tied low outside test, which fixes the reset bypasses and the
# clock gates' test enables.
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low outside shift, so every scan mux passes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Outside shift the scan ports only hold still. They get the flow's
# 1.0 ns, so that sign-off checks what the flow built.
set scan_port_delay 1.0
source [file join [file dirname [info script]] ste_top_common.sdc]

# RESETS
# rst_core_n is asserted asynchronously and reaches only its two-flop reset
# synchronizers, one on each clock, so its delay is bounded to one clk_core
# period.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_core_n]
# Its removal against either clock is random by nature and the synchronizers absorb it.
set_false_path -hold -from [get_ports rst_core_n]
# hresetn is asserted asynchronously and reaches only its two-flop reset
# synchronizer, so its delay is bounded to one clk_core period.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports hresetn]
# Its removal against hclk is random by nature and the synchronizer absorbs it.
set_false_path -hold -from [get_ports hresetn]
