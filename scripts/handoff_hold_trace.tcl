# Run in OpenROAD with the HANDOFF_* variables that scripts/handoff.mk sets:
# the top's worst hold path from an input port at the fast corner in the
# func mode, under the project's constraints on the hand-off's netlist and
# parasitics, with every clock buffer of both clock paths. Beside it, the
# same endpoint's path from the sign-off command's fast-corner hold report.
# A missing report or path is written into the file and fails the session.
source [file join [file dirname [info script]] handoff_common.tcl]

set out [open [input HANDOFF_OUT] w]
load_level_design
set ::clock_tree_built 1
read_sdc [input HANDOFF_PROJECT_SDC]

set paths [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1 -endpoint_path_count 1]
if {![llength $paths]} {
  error "no hold path from an input"
}
set worst ""
foreach path $paths {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
set endpoint_pin [get_property $worst endpoint]
set start_pin [get_property $worst startpoint]
set endpoint [get_full_name $endpoint_pin]
set start [get_full_name $start_pin]
# Reports name a register endpoint by its instance.
set endpoint_instance [get_full_name [$endpoint_pin instance]]
puts $out "hand-off session: worst hold from an input, [format %.4f [get_property $worst slack]] ns, $start to $endpoint"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set comma [string first , $key]
  puts $out "reference pin of [string range $key 0 $comma-1]: [string range $key $comma+1 end]"
}
# The report goes to the file by the timer's own redirection.
close $out
report_checks -path_delay min -from $start_pin -to $endpoint_pin -format full_clock_expanded \
  -fields {cap slew} -digits 4 >> [input HANDOFF_OUT]
set out [open [input HANDOFF_OUT] a]

set signoff_report [input HANDOFF_SIGNOFF_HOLD]
puts $out "sign-off's fast-corner hold report: $signoff_report"
set found 0
if {![file exists $signoff_report]} {
  puts $out "MISSING: no such report"
} else {
  set channel [open $signoff_report]
  set text [read $channel]
  close $channel
  foreach block [lrange [split [string map [list "Startpoint: " "\x01"] $text] "\x01"] 1 end] {
    if {[string first "$start " $block] == 0 && [string first "Endpoint: $endpoint_instance\n" $block] >= 0} {
      puts $out "Startpoint: [string trimright $block]"
      set found 1
      break
    }
  }
  if {!$found} {
    puts $out "MISSING: sign-off's report holds no path from $start to $endpoint_instance"
  }
}
close $out
if {!$found} {
  error "no path in sign-off's report to set beside the hand-off's, see [input HANDOFF_OUT]"
}
