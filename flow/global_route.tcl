source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

load_stage_corners 9_clock_tree
set_macro_hold_margin
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# BOUNDARY DIODES
# Each level's antenna check sees the other level's part of a crossing net
# only through the abstract's figures, and the merged layout can break the
# rule where both pass. Each crossing net gets a diode: beside each input
# port, and in the top beside each gate that a lane drives too. A port net
# is held against repair since the clock tree, so the hold is lifted while
# the diode joins it.

# The top's own input ports get one too: sign-off's antenna check gives a
# port no diffusion, and a long TopMetal1 run from the south edge to a hold
# buffer on scan_in[0] broke the rule at a ratio of 2062 without it.
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  add_diode $net [$box xMin] [$box yMin]
  incr diodes
}
if {$::env(LEVEL) ne "lane"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(LANE_MASTER)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
          incr diodes
        }
      }
    }
  }
}

global_connect
detailed_placement
report_to 10_global_route.rpt "boundary diodes: $diodes"

# GLOBAL ROUTE
# Metal2 carries most pin access, so it keeps the most room in hand. Three
# shares in place of one flat figure halve the lane's detailed route. The
# top's cells are sparse and its detailed route takes seconds, so Metal2 and
# Metal3 keep less in hand there, for the wires that cross the spine and the
# column gap.
set_global_routing_layer_adjustment Metal2 [expr {$::env(LEVEL) eq "lane" ? 0.65 : 0.50}]
set_global_routing_layer_adjustment Metal3 [expr {$::env(LEVEL) eq "lane" ? 0.50 : 0.35}]
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The top's TopMetal1 keeps every track: over the bank column it is the only
# vertical layer, and the wires from the bank channels to the multiplexers
# in the column gap cross the banks on it.
if {$::env(LEVEL) ne "lane"} {
  set_global_routing_layer_adjustment TopMetal1 0.0
}

set congestion_file $::env(RESULTS_DIR)/10_congestion.rpt
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion -verbose

# The congestion report lists each gcell edge over its capacity, with the
# tracks it lacks; none is written when the routes fit.
proc read_overflow {file} {
  set overflow 0
  set edges 0
  if {[file exists $file]} {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
        incr overflow $tracks
        incr edges
      }
    }
    close $channel
  }
  list $overflow $edges
}
lassign [read_overflow $congestion_file] overflow edges
report_to 10_global_route.rpt "overflow: $overflow tracks on $edges gcell edges"

estimate_parasitics -global_routing
report_to 10_global_route.rpt "global routes, before repair"
report_corner_figures 10_global_route

# REPAIR ON GLOBAL ROUTES
# Sign-off times the slow corner with 12% more wire capacitance than the
# kit's extraction rules give, which the flow's single extraction cannot
# follow. Capacitance is repaired to 15% and slew to 20% inside their
# limits: with no margin two drivers of the top ended over the 300 fF limit
# and a bank's data pin over its slew limit. The top keeps 25% of the
# capacitance limit in hand, since its long nets from the bank registers to
# the multiplexers in the column gap routed up to 8% longer than their
# global routes, and one ended at 306 fF at sign-off.
set cap_margin [expr {$::env(LEVEL) eq "lane" ? 15 : 25}]
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin 20
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete -force $congestion_file
global_route -end_incremental
lassign [read_overflow $congestion_file] overflow edges
report_to 10_global_route.rpt "overflow after repair: $overflow tracks on $edges gcell edges"

# Detailed routing starts only from routes that fit, or, in the top, that
# miss by a few single tracks in gcells that a macro half covers, which it
# clears.
set overflow_allowed [expr {$::env(LEVEL) eq "lane" ? 0 : 4}]

# The incremental pass routes the repaired nets around all the others. Where
# it leaves more than the allowance, a whole second pass, with three times
# the default rounds of rip-up, spreads every net again. It runs only then,
# since in the top it can end with more tracks over than it started with.
if {$overflow > $overflow_allowed} {
  file delete -force $congestion_file
  global_route -congestion_report_file $congestion_file -allow_congestion -congestion_iterations 150 -verbose
  lassign [read_overflow $congestion_file] overflow edges
  report_to 10_global_route.rpt "overflow after a second whole pass: $overflow tracks on $edges gcell edges"
}

# ANTENNAS
repair_antennas $::env(ANTENNA_CELL)
global_connect
check_placement -verbose
set antennas [check_antennas]
report_to 10_global_route.rpt "antenna violations after repair: $antennas"

# REPORTS
estimate_parasitics -global_routing
report_to 10_global_route.rpt "global routes, after repair"
report_corner_figures 10_global_route
report_cell_figures 10_global_route

if {$overflow > $overflow_allowed} {
  write_db $::env(RESULTS_DIR)/10_global_route_overflow.odb
  error "global routes overflow by $overflow tracks after repair, see 10_congestion.rpt"
}

save_stage 10_global_route
