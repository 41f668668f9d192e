# The idle run with every clock gate held open: each register clock pin, in
# the lanes and the top, toggles with clk_core as it would if no gate ever
# closed. The idle ratio must then miss its limit.
set_power_activity -pins [all_registers -clock_pins] -density [expr {2.0 / 8.695}] -duty 0.5
