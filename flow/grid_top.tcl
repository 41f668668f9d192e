source $::env(FLOW_DIR)/common.tcl

load_stage 3_scan_swap
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set block [ord::get_db_block]

# CORE GRID
# TopMetal2 runs east-west over the whole die and feeds the lanes' TopMetal1
# pins where it crosses them. TopMetal1 runs north-south in the top's own
# regions (bank column, strip, lane gaps, east edge) and carries the supply
# from the north and south taps to the TopMetal2 straps. A ring on both
# layers closes the grid at the core's edge: 10 um rails, VSS inside, VDD
# outside, 28 um from the core's edge to the outer edge of VDD. The kit's
# TopMetal2 rules recommend 5 um between lines wider than 5 um that run side
# by side for more than 50 um, which the north and south rails do over the
# whole width: TopMetal2 takes 5 um between its rails and 3 um from the core,
# TopMetal1, which has no such rule, 4 and 4. Both VDD rails and the
# TopMetal1 rails then stand where they stood with 4 um on both layers.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths {10.0 10.0} -spacings {5.0 4.0} \
  -core_offsets {4.0 3.0 4.0 3.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# The first grid of 6 um TopMetal1 and 10 um TopMetal2 straps dropped 1.25%
# from the six taps against the top's 1.0% share, and 16 um TopMetal2 still
# 1.06% at the east lanes, so TopMetal2 takes 24 um.
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 60.48 -offset 15.12 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 24.0 -pitch 60.48 -offset 15.12 -extend_to_core_ring
# A via stack as wide as the 10 um strap closed nearly every Metal2 and
# Metal4 track beneath it, and global routing ran short there. Four columns
# of cuts at each rail leave the rest of the strap's width to the signals.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# LANES
# The lanes bring their own grid up to TopMetal1 pins.
define_pdn_grid -name lanes -macro -cells ste_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# MEMORIES
# Metal5 straps cross the Metal4 supply pins of the banks and the point
# table, as in the lane, and meet the top's TopMetal1 straps.
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "ste_lane"} {
    lappend memories [$master getName]
  }
}
define_pdn_grid -name memories -macro -cells [lsort -unique $memories] -voltage_domains CORE \
  -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 20.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# SUPPLY TAPS
# Three taps a rail on the north edge and three on the south, each a pin on
# the rail's TopMetal2 ring segment at a sixth, a half and five sixths of
# the width.
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set tap_length [expr {int(30.0 * $units)}]
set taps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  set segments {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top_metal2 && [$box getDX] > [$die dx] / 2} {
        lappend segments $box
      }
    }
  }
  set north [lindex [lsort -command {apply {{a b} {expr {[$b yMax] - [$a yMax]}}}} $segments] 0]
  set south [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $segments] 0]
  foreach segment [list $north $south] {
    foreach share {1 3 5} {
      set x [expr {[$die xMin] + [$die dx] * $share / 6}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal2 [expr {$x - $tap_length / 2}] [$segment yMin] [expr {$x + $tap_length / 2}] [$segment yMax]
      $pin setPlacementStatus FIRM
      lappend taps [format "%s TopMetal2 %.2f %.2f" $net_name [expr {double($x) / $units}] \
        [expr {([$segment yMin] + [$segment yMax]) / 2.0 / $units}]]
    }
  }
}

# The sign-off configuration names the taps as IR sources, so they are
# written out for its check.
set channel [open $::env(RESULTS_DIR)/4_grid_taps.txt w]
puts $channel [join $taps \n]
close $channel

# CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 4_grid
