source $::env(FLOW_DIR)/common.tcl

load_stage 3_scan_swap
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join TopMetal1 straps directly, since Metal5 runs the same way
# as the rails. The straps carry the block's supply pins for the top.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.48 -offset 15.12
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# WINDOW BUFFERS
# The macros' supply pins run upright on Metal4. Metal5 straps cross them
# every 10 um, alternating nets, so that both the periphery pins (VDD!, low
# third) and the array pins (VDDARRAY!, upper two thirds) are met in either
# orientation, and TopMetal1 crosses the Metal5 straps.
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend buffers [[$inst getMaster] getName]
  }
}
define_pdn_grid -name buffers -macro -cells [lsort -unique $buffers] -grid_over_boundary \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid buffers -layer Metal5 -width 2.2 -pitch 20.0 -offset 4.0
add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}

pdngen

# CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 4_grid
