source $::env(FLOW_DIR)/common.tcl

load_stage 4_grid

# GLOBAL PLACEMENT
# The lane's cells fill about 45% of the rows beside its macros, the top's far
# less. A target density of 0.6 keeps connected logic together without
# crowding the routing.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# CHECKS
# Constraints that name nothing are caught in the stage's log. Here the
# design must have no unconstrained endpoint, legal fixed macros and every
# supply pin on its net.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros_at_fault {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macros_at_fault "[$inst getName] outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend macros_at_fault "[$inst getName] off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend macros_at_fault "[$inst getName] not fixed"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macros_at_fault "[$inst getName] overlaps $other"
    }
  }
  lappend macro_boxes [$inst getName] $box
}

set loose_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set use [[$iterm getMTerm] getSigType]
    if {$use in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

with_output_to_variable setup_report {check_setup -unconstrained_endpoints}
report_to 5_global_place.rpt $setup_report
foreach fault $macros_at_fault {
  report_to 5_global_place.rpt "macro: $fault"
}
foreach pin [lrange $loose_supplies 0 19] {
  report_to 5_global_place.rpt "supply pin on no net: $pin"
}
if {[string trim $setup_report] ne "" || [llength $macros_at_fault] || [llength $loose_supplies]} {
  error "global placement checks failed, see 5_global_place.rpt"
}

# TIMING
estimate_parasitics -placement
report_to 5_global_place.rpt [format "wns %.3f ns, tns %.3f ns" [worst_slack -max] [total_negative_slack -max]]

save_stage 5_global_place
