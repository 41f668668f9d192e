source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

load_stage_corners 14_limit_eco

# DECAP COUNT
# Every decap cell inserted ahead of detailed routing must reach the GDS.
set channel [open $::env(RESULTS_DIR)/decap_count.txt]
set inserted [string trim [read $channel]]
close $channel
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $::env(DECAP_CELLS)} {
    incr decaps
  }
}
if {$decaps != $inserted} {
  error "$decaps decap cells in the final database, $inserted inserted before detailed routing"
}
report_to final.rpt "decap cells: $decaps, as inserted"

# The database and DEF are written ahead of extraction, which drops the
# router's patches from the database it works on.
save_stage final

# EXTRACTED TIMING
extract_for_timing $::env(RCX_RULES)
report_corner_figures final
report_cell_figures final
foreach corner {slow fast} {
  with_output_to_variable latency {report_clock_latency -include_internal_latency -corner $corner -digits 3}
  report_to final.rpt "clock latency at the $corner corner:\n$latency"
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
report_to final.rpt "limit violations:\n$limits"
with_output_to_variable paths {
  report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
report_to final.rpt $paths

# Sign-off's electrical check holds the same limits an hour later, so a pin
# over its limit stops the flow here.
set over [regexp -all -line {\(VIOLATED\)} $limits]
if {$over} {
  error "$over pins over their slew, capacitance or fanout limit in the final database, see final.rpt"
}
