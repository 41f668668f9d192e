# Lane 3's clock arrives 3 ns late: the wire from the top's last clock
# buffer to the lane's clock root gets an assigned delay, which flat timing
# must report as a miss of insertion delay and skew.
set lane_clock [get_nets -of_objects [get_pins u_lane3/clk_core]]
set driver [lindex [get_pins -of_objects $lane_clock -filter "direction == output"] 0]
foreach load [get_pins -of_objects [get_nets u_lane3/clk_core] -filter "direction == input"] {
  set_assigned_delay -net -from $driver -to $load 3.0
}
