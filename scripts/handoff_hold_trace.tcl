# Run in OpenROAD with the HANDOFF_* variables that scripts/handoff.mk sets:
# one session a set of parasitics. With HANDOFF_FROM and HANDOFF_TO empty,
# the top's worst hold path from an input port, at the fast corner under one
# mode's project constraints; with both set, that path. Either way the path
# is reported with every buffer of both clock paths, after the reference
# register that the constraints chose in this session. A missing file or
# path fails the session.
source [file join [file dirname [info script]] handoff_common.tcl]

set out_path [input HANDOFF_OUT]
load_level_design
set ::clock_tree_built 1
read_sdc [input HANDOFF_PROJECT_SDC]

set from $::env(HANDOFF_FROM)
set to $::env(HANDOFF_TO)
if {$from eq "" && $to eq ""} {
  set paths [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1 -endpoint_path_count 1]
  set title "worst hold from an input"
} else {
  set paths [find_timing_paths -path_delay min -from [get_ports $from] -through [get_pins $to]]
  set title "the same path"
}
if {![llength $paths]} {
  error "no hold path found ($title)"
}
set worst ""
foreach path $paths {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
set start_pin [get_property $worst startpoint]
set endpoint_pin [get_property $worst endpoint]

set out [open $out_path w]
puts $out [format "%s, parasitics %s: %.4f ns, %s to %s" $title [input HANDOFF_SPEF] [get_property $worst slack] \
  [get_full_name $start_pin] [get_full_name $endpoint_pin]]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set comma [string first , $key]
  puts $out "reference pin of [string range $key 0 $comma-1]: [string range $key $comma+1 end]"
}
close $out
# The timer's report goes to the file by its own redirection.
report_checks -path_delay min -from $start_pin -to $endpoint_pin -format full_clock_expanded \
  -fields {cap slew} -digits 4 >> $out_path
