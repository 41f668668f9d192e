source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# LIMIT ECO
# An antenna round routes its touched nets again, and the detailed router
# can then push a neighbour far round them: in release 1.6's top a net to
# bank 4's A_DIN[31] grew from 300 to 928 um, and its slew to 0.756 ns
# against the memory's 0.595 ns. The round's own repair weighed the fix
# against slack and undid it. Here each net with a pin over its library
# limit is routed again on its own, with every cell held in place, and the
# stage stops if a pin is still over. A level with no such pin keeps the
# antenna stage's database as it is.

load_stage_corners 13_antenna_eco
set_macro_hold_margin
set block [ord::get_db_block]
set report 14_limit_eco.rpt
file delete -force $::env(RESULTS_DIR)/$report

proc pins_over_limits {} {
  with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  }
  set pins {}
  foreach line [split $limits "\n"] {
    if {![string match {*(VIOLATED)*} $line]} {
      continue
    }
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst pin]} {
      error "not a cell pin, so its net can't be routed again: $line"
    }
    lappend pins [list $inst $pin]
  }
  return [list $pins $limits]
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / double([$::block getDbUnitsPerMicron])}]
}

# PINS OVER A LIMIT
extract_for_timing $::env(RCX_RULES)
lassign [pins_over_limits] pins limits
if {![llength $pins]} {
  report_to $report "pins over their library limits: 0, the antenna stage's database kept"
  # A copy keeps its source's date, which would leave it older than this
  # stage's stamp and make the stage run again at every call.
  set now [clock seconds]
  foreach suffix {odb def v} {
    file copy -force $::env(RESULTS_DIR)/13_antenna_eco.$suffix $::env(RESULTS_DIR)/14_limit_eco.$suffix
    file mtime $::env(RESULTS_DIR)/14_limit_eco.$suffix $now
  }
  exit
}
report_to $report "pins over their library limits: [llength $pins]\n$limits"

set nets {}
foreach pin $pins {
  lassign $pin inst_name pin_name
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the database"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {[lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}

# ROUTE AGAIN
set before {}
foreach net $nets {
  lappend before [routed_length $net]
}
global_route -start_incremental
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
set top_layer [lindex [split $::signal_layers -] 1]
detailed_route -bottom_routing_layer Metal2 -top_routing_layer $top_layer \
  -output_drc $::env(RESULTS_DIR)/14_limit_eco_drc.rpt -verbose 1
foreach net $nets length $before {
  report_to $report "[$net getName]: routed length [format %.1f $length] um, now [format %.1f [routed_length $net]] um"
}

# CHECK
extract_for_timing $::env(RCX_RULES)
lassign [pins_over_limits] pins limits
if {[llength $pins]} {
  error "[llength $pins] pins still over their library limits after the nets were routed again:\n$limits"
}
report_to $report "pins over their library limits after routing again: 0"
report_corner_figures 14_limit_eco
save_stage 14_limit_eco
