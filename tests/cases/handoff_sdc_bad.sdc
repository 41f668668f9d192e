# Appended to a copy of the lane's hand-off SDC for the func mode at the slow
# corner by make handoff-sdc-check-bad. The check must find both faults.

# The inputs' budget from the ideal clock edge, without the clock's arrival
# at the lane's registers
set_input_delay 5.5 -clock [get_clocks clk_core] -max [get_ports {win_data* win_valid win_first win_point* win_pair res_ack bist_run rst_core_n}]

# A constraint that leans on a file outside the hand-off
source /opt/signoff/sdc.tcl
