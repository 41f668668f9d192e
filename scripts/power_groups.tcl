# Run as: tclsh scripts/power_groups.tcl, with the build folder in
# GROUPS_BUILD (make power-groups sets it and the other inputs). The power
# session sources the power ratio check for its procedures and runs the
# full-load analysis that check makes.
source [file join [file dirname [info script]] check_results.tcl]

# GROUPS
# Each flop of the busiest lane and of the top's own cells belongs to
# exactly one group, matched on its instance name below the lane or the top.
set lane_groups {
  u_engine.staged_row   {^g_engine\[\d\]\.u_engine\.staged_row\[}
  u_engine.search_row   {^g_engine\[\d\]\.u_engine\.search_row\[}
  u_engine.control      {^g_engine\[\d\]\.u_engine\.(restart|last_accumulate|capture)\$}
  u_pe.sad              {^g_engine\[\d\]\.u_engine\.g_pe\[\d+\]\.u_pe\.sad\[}
  u_pe.magnitude        {^g_engine\[\d\]\.u_engine\.g_pe\[\d+\]\.u_pe\.magnitude\[}
  u_pe.negative         {^g_engine\[\d\]\.u_engine\.g_pe\[\d+\]\.u_pe\.negative\$}
  u_tree.stage_one      {^g_engine\[\d\]\.u_engine\.u_tree\.stage_one\[}
  u_tree.stage_two      {^g_engine\[\d\]\.u_engine\.u_tree\.stage_two\[}
  u_tree.result         {^g_engine\[\d\]\.u_engine\.u_tree\.result_(sad|column|distance)\[}
  u_tree.control        {^g_engine\[\d\]\.u_engine\.u_tree\.(stage_one_valid|stage_two_valid|result_valid)\$}
  u_kernel.next_row     {^g_kernel\[\d\]\.u_kernel\.next_row\[}
  u_kernel.current_row  {^g_kernel\[\d\]\.u_kernel\.current_row\[}
  u_kernel.round_offset {^g_kernel\[\d\]\.u_kernel\.round_offset\[}
  u_merge.round_key     {^u_merge\.round_key\[}
  u_merge.best          {^u_merge\.best\[}
  u_merge.context       {^u_merge\.(context_\w+|column_low|column_high)[\[$]}
  u_merge.control       {^u_merge\.(end_pipe|round_valid|round_merged|forward_final|forward_final_buffer|point_final)[\[$]}
  win_data_q            {^win_data_q\[}
  port_inputs           {^(win_valid_q|win_first_q|win_point_q|win_pair_q|res_ack_q|bist_run_q|bist_run_seen)[\[$]}
  buffer_din            {^buffer_din\[}
  buffer_control        {^buffer_(men|wen|ren|addr)\[}
  res_fields            {^res_(point|pair|forward_dx|forward_dy|backward_dx|backward_dy|forward_sad|backward_sad)[\[$]}
  port_outputs          {^(result_full|res_valid|win_ready|win_work|res_idle_engines|bist_done|bist_fail)[\[$]}
  u_sram.dout           {^g_buffer\[\d\]\.u_sram\.dout\[}
  u_sram.bist_compare   {^g_buffer\[\d\]\.u_sram\.(compare_pipe|value_pipe|checker_pipe|parity_pipe|bist_mismatch)[\[$]}
  u_schedule            {^u_schedule\.}
  u_reader              {^u_reader\.}
  u_bist                {^u_bist\.}
}
set top_groups {
  u_frame_store   {^u_frame_store\.}
  u_gather        {^u_gather\.}
  u_drift         {^u_drift\.}
  u_accumulator   {^u_accumulator\.}
  u_control       {^u_control\.}
  u_formatter     {^u_formatter\.}
  u_frame_writer  {^u_frame_writer\.}
  u_point_table   {^u_point_table\.}
  u_sequencer     {^u_sequencer\.}
  u_ahb_slave     {^u_ahb_slave\.}
  u_top_bist      {^u_top_bist\.}
  u_clock_control {^u_clock_control\.}
  reset_sync      {^u_(core|bus)_reset_sync\.}
}

# SESSION: GROUP POWER
# Runs inside the power ratio check's file, after its procedures.
proc group_session {figures_file} {
  set_thread_count [input POWER_THREADS]
  set lanes [link_flat_design [input POWER_LIBS] [input POWER_TOP_NETLIST] [input POWER_LANE_NETLIST]]
  read_sdc [input POWER_TOP_SDC]
  read_flat_parasitics $lanes [input POWER_TOP_SPEF] [input POWER_LANE_SPEF]
  apply_activity [input POWER_SAIF_FULL] ste_tb/dut 1
  lassign [power_groups] groups text components

  set channel [open $figures_file w]
  write_components $channel $components
  set busiest ""
  set most -1.0
  foreach lane $lanes {
    set lane_components [instance_tree_components $lane]
    set total [lindex [dict get $lane_components Total] 3]
    if {$total > $most} {
      set most $total
      set busiest $lane
      set busiest_components $lane_components
    }
  }
  puts $channel [list busiest $busiest]
  dict for {group values} $busiest_components {
    puts $channel [list lane_component $group {*}$values]
  }
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || ![get_property $cell is_sequential]
        || [get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    if {[llength [lmap pin [get_pins -of_objects $cell -filter "direction == output"] { expr {[sta::is_clock $pin] ? 1 : [continue]} }]]} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[regexp {^(u_lane\d)/(.*)$} $name -> lane inside]} {
      if {$lane ne $busiest} {
        continue
      }
      set level lane
      set name $inside
    } else {
      set level top
    }
    puts $channel [list flop $level $name {*}[lrange [sta::instance_power $cell [sta::cmd_corner]] 0 3]]
  }
  close $channel
}

if {[input GROUPS_SESSION] ne ""} {
  set ::env(POWER_SESSION) [input GROUPS_SESSION]
  source [file join [file dirname [info script]] power_ratio.tcl]
}

# INPUTS
set build [input GROUPS_BUILD]
set ::env(POWER_TOP_NETLIST) $build/flow/ste_top/ste_top.v
set ::env(POWER_LANE_NETLIST) $build/flow/ste_lane/ste_lane.v
set ::env(POWER_TOP_SPEF) $build/flow/ste_top/ste_top_typ.spef
set ::env(POWER_LANE_SPEF) $build/flow/ste_lane/ste_lane_typ.spef
set ::env(POWER_SAIF_FULL) $build/checks/bench_runs/workload.saif
if {[input GROUPS_EXTRA] ne ""} {
  source [input GROUPS_EXTRA]
}
set missing [missing_inputs {POWER_TOP_NETLIST POWER_LANE_NETLIST POWER_TOP_SPEF POWER_LANE_SPEF POWER_SAIF_FULL
  POWER_LIBS POWER_TOP_SDC}]
if {[input POWER_TOOL] eq ""} {
  lappend missing "POWER_TOOL is not set"
}
if {![file isdirectory $build]} {
  lappend missing "the build folder $build"
}
result [verdict [expr {![llength $missing]}]] inputs \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "netlists, parasitics, activity and libraries of $build present"}]
if {[llength $missing]} {
  finish_results power_groups [input GROUPS_RESULT]
}

# POWER SESSION
set work_dir [file dirname [input GROUPS_RESULT]]
file mkdir $work_dir
set figures_file $work_dir/power_groups.figures
file delete -force $figures_file
if {![run_session [input POWER_TOOL] GROUPS_SESSION [list group_session $figures_file] $work_dir/power_groups.log] || ![file exists $figures_file]} {
  result FAIL session "the power session failed, see $work_dir/power_groups.log"
  finish_results power_groups [input GROUPS_RESULT]
}
set figures [read_figures $figures_file]

# MATCHING
set sums [dict create]
set counts [dict create]
foreach level {lane top} {
  foreach {group pattern} [set ${level}_groups] {
    dict set sums $level $group {0.0 0.0 0.0 0.0}
    dict set counts $level $group 0
  }
}
set unmatched {}
set doubled {}
foreach entry [dict get $figures flop] {
  lassign $entry level name internal switching leakage total
  set hits {}
  foreach {group pattern} [set ${level}_groups] {
    if {[regexp $pattern $name]} {
      lappend hits $group
    }
  }
  if {[llength $hits] == 0} {
    lappend unmatched "$level $name"
    continue
  }
  if {[llength $hits] > 1} {
    lappend doubled "$level $name ([join $hits {, }])"
    continue
  }
  set group [lindex $hits 0]
  dict set sums $level $group [lmap sum [dict get $sums $level $group] value [list $internal $switching $leakage $total] { expr {$sum + $value} }]
  dict set counts $level $group [expr {[dict get $counts $level $group] + 1}]
}
result [verdict [expr {![llength $unmatched]}]] flops_unmatched \
  [expr {[llength $unmatched] ? "[llength $unmatched] flops in no group, first [lrange $unmatched 0 4]" : "every flop is in a group"}]
result [verdict [expr {![llength $doubled]}]] flops_doubled \
  [expr {[llength $doubled] ? "[llength $doubled] flops in two groups, first [lrange $doubled 0 4]" : "no flop is in two groups"}]
set empty {}
dict for {level groups} $counts {
  dict for {group count} $groups {
    if {!$count} {
      lappend empty "$level $group"
    }
  }
}
result [verdict [expr {![llength $empty]}]] groups_empty \
  [expr {[llength $empty] ? "groups that match no flop: [join $empty {, }]" : "every group matches a flop"}]

# TOTALS
set components [dict create]
set lane_components [dict create]
foreach entry [dict get $figures component] {
  dict set components [lindex $entry 0] [lrange $entry 1 end]
}
foreach entry [dict get $figures lane_component] {
  dict set lane_components [lindex $entry 0] [lrange $entry 1 end]
}
set busiest [lindex [dict get $figures busiest] 0]
set standard_cell [expr {[lindex [dict get $components Total] 3] - [lindex [dict get $components Macro] 3] - [lindex [dict get $components Pad] 3]}]
set lane_sum [tcl::mathop::+ {*}[lmap {group values} [dict get $sums lane] { lindex $values 3 }]]
set lane_sequential [lindex [dict get $lane_components Sequential] 3]
result [verdict [expr {abs($lane_sum - $lane_sequential) <= 5e-6}]] lane_sum \
  [format "groups of %s %.3f mW against its sequential %.3f mW" $busiest [expr {1e3 * $lane_sum}] [expr {1e3 * $lane_sequential}]]
set top_sum [tcl::mathop::+ {*}[lmap {group values} [dict get $sums top] { lindex $values 3 }]]
set all_sequential [lindex [dict get $components Sequential] 3]
result [verdict [expr {$top_sum > 0 && $top_sum <= $all_sequential}]] top_sum \
  [format "groups of the top's own flops %.3f mW, design sequential %.3f mW" [expr {1e3 * $top_sum}] [expr {1e3 * $all_sequential}]]

# TABLE
set channel [open [file rootname [input GROUPS_RESULT]].table w]
puts $channel [format "full-load run, typical corner, %s, standard cells %.3f mW, busiest lane %s" $build [expr {1e3 * $standard_cell}] $busiest]
foreach level {lane top} {
  puts $channel ""
  puts $channel [format "%-22s %6s %9s %9s %9s %9s %7s" "$level group" flops internal switching leakage total share]
  set rows [lmap {group values} [dict get $sums $level] { list $group $values }]
  foreach row [lsort -real -decreasing -index {1 3} $rows] {
    lassign $row group values
    puts $channel [format "%-22s %6d %9.3f %9.3f %9.4f %9.3f %6.2f%%" $group [dict get $counts $level $group] \
      {*}[lmap value $values { expr {1e3 * $value} }] [expr {100 * [lindex $values 3] / $standard_cell}]]
  }
}
puts $channel ""
foreach {label group} {"lane clock network" Clock "lane combinational" Combinational "lane sequential" Sequential} {
  puts $channel [format "%-22s %9.3f mW" $label [expr {1e3 * [lindex [dict get $lane_components $group] 3]}]]
}
foreach {label group} {"design clock network" Clock "design combinational" Combinational "design sequential" Sequential} {
  puts $channel [format "%-22s %9.3f mW" $label [expr {1e3 * [lindex [dict get $components $group] 3]}]]
}
close $channel
finish_results power_groups [input GROUPS_RESULT]
