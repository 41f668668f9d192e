# Run as: tclsh scripts/flat_timing.tcl, with the inputs named in the
# FLAT_* variables (make flat-timing sets them). Each mode and corner is
# timed in a layout tool session of its own, which runs this file again
# with FLAT_SESSION set.
source [file join [file dirname [info script]] check_results.tcl]

set insertion_limit 5.1
set skew_limit 0.7
set corners {slow fast}
set modes {func shift mbist}

# SESSION
# One mode at one corner on the flat design, with each level's SPEF.
proc time_session {mode corner figures_file report_file} {
  set_thread_count [input FLAT_THREADS]
  set corner_name [string toupper $corner]
  set lanes [link_flat_design [input FLAT_LIBS_$corner_name] [input FLAT_TOP_NETLIST] [input FLAT_LANE_NETLIST]]
  set parasitics [list $lanes [input FLAT_TOP_SPEF_$corner_name] [input FLAT_LANE_SPEF_$corner_name]]

  # The constraints' port budgets count from the mean clock arrival, so the
  # parasitics come first. They are read again after the constraints, whose
  # output loads are timed only from the next read.
  set ::clock_tree_built 1
  read_flat_parasitics {*}$parasitics
  read_sdc [input FLAT_SDC_[string toupper $mode]]
  read_flat_parasitics {*}$parasitics
  if {[input FLAT_EXTRA] ne ""} {
    source [input FLAT_EXTRA]
  }

  # PARASITICS
  # A driver that loads nothing, such as the output of an unused spare
  # cell, has no wire to annotate; every other unannotated driver counts.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> found]} {
    error "no parasitic annotation report"
  }
  set unannotated 0
  set open_outputs 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^(Found|Unannotated|Partially)} $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr unannotated
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr open_outputs
    } else {
      incr unannotated
    }
  }
  if {$unannotated + $open_outputs != $found} {
    error "read [expr {$unannotated + $open_outputs}] of $found unannotated drivers from the report"
  }

  # CLOCK SINKS
  # Every clk_core register clock pin in both levels, and every clock pin of
  # the macros, whose BIST clock pins carry no timing check. Skew is the
  # spread of the late arrivals, so that the early and late derates do not
  # count into it.
  set sinks [all_registers -clock clk_core -clock_pins]
  foreach pin [get_pins -hierarchical */A_BIST_CLK] {
    lappend sinks $pin
  }
  set port_arrival [get_property [get_ports clk_core] arrival_max_rise]
  set latest -1e9
  set earliest 1e9
  set unclocked {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if {[llength $unclocked] == [llength $sinks]} {
    error "no clk_core sink has a clock arrival"
  }

  # BRANCHES
  # The latest arrival behind each of the top's root clock gates, found by
  # tracing the gate's output through the tree's buffers and inverters, and
  # behind each lane's gate by the lane's instance name. The rest of the
  # top's sinks hang on the ungated branch.
  set branch_of [dict create]
  foreach gate [get_cells u_clock_control.*u_gate] {
    set name [lindex [split [get_full_name $gate] .] end-1]
    set frontier [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $frontier]} {
      set next {}
      foreach driver $frontier {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
            lappend next [get_pins -of_objects $cell -filter "direction == output"]
          } else {
            dict set branch_of [get_full_name $load] $name
          }
        }
      }
      set frontier [concat {*}$next]
    }
  }
  set branch_latest [dict create]
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set full [get_full_name $pin]
    if {[regexp {^(u_lane\d+)/} $full -> lane]} {
      set branch $lane
    } elseif {[dict exists $branch_of $full]} {
      set branch [dict get $branch_of $full]
    } else {
      set branch ungated
    }
    if {![dict exists $branch_latest $branch] || $arrival > [dict get $branch_latest $branch]} {
      dict set branch_latest $branch $arrival
    }
  }

  set channel [open $figures_file w]
  puts $channel [list branches [lsort -stride 2 -index 0 $branch_latest]]
  puts $channel [list setup [worst_slack -max] [total_negative_slack -max]]
  puts $channel [list hold [worst_slack -min] [total_negative_slack -min]]
  puts $channel [list sinks [llength $sinks] [llength $unclocked] [lrange $unclocked 0 4]]
  puts $channel [list insertion [expr {$latest - $port_arrival}] $latest_pin]
  puts $channel [list skew [expr {$latest - $earliest}] $earliest_pin $latest_pin]
  puts $channel [list unannotated $unannotated $open_outputs]
  close $channel

  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
    report_clock_latency -digits 3
  }
  set channel [open $report_file w]
  puts $channel "flat timing, $mode mode, $corner corner\n"
  puts $channel $annotation
  puts $channel $paths
  close $channel
}

session_main FLAT_SESSION flat_timing

# INPUTS
set reports [input FLAT_REPORTS]
file mkdir $reports
set needed {FLAT_TOP_NETLIST FLAT_LANE_NETLIST}
foreach corner $corners {
  lappend needed FLAT_TOP_SPEF_[string toupper $corner] FLAT_LANE_SPEF_[string toupper $corner] FLAT_LIBS_[string toupper $corner]
}
foreach mode $modes {
  lappend needed FLAT_SDC_[string toupper $mode]
}
set missing [missing_inputs $needed]
if {[input FLAT_TOOL] eq ""} {
  lappend missing "FLAT_TOOL is not set"
}
result [verdict [expr {![llength $missing]}]] inputs \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "netlists, parasitics, libraries and constraints present"}]
if {[llength $missing]} {
  finish_results flat_timing [input FLAT_RESULT]
}

# SESSIONS
foreach corner $corners {
  foreach mode $modes {
    set session ${mode}_$corner
    set figures_file $reports/$session.figures
    set log $reports/$session.log
    file delete -force $figures_file
    if {![run_session [input FLAT_TOOL] FLAT_SESSION [list time_session $mode $corner $figures_file $reports/$session.rpt] $log]
        || ![file exists $figures_file]} {
      result FAIL session_$session "$mode mode at the $corner corner did not finish, see $log"
      continue
    }
    set figures [read_figures $figures_file]

    lassign [figure $figures unannotated] unannotated open_outputs
    result [verdict [expr {$unannotated == 0}]] parasitics_$session \
      "$unannotated loaded nets without parasitics, $open_outputs drivers that load nothing left out"
    foreach check {setup hold} {
      lassign [figure $figures $check] wns tns
      result [verdict [expr {$wns >= 0}]] ${check}_$session [format "wns %.3f ns, tns %.3f ns" $wns $tns]
    }
    lassign [figure $figures sinks] sinks count names
    result [verdict [expr {$count == 0}]] sinks_$session \
      [expr {$count ? "$count of $sinks clk_core sinks without a clock arrival: [join $names {, }]" : "$sinks clk_core sinks clocked"}]
    lassign [figure $figures insertion] insertion pin
    result [verdict [expr {$insertion <= $insertion_limit}]] insertion_$session \
      [format "%.3f ns at %s against %.1f ns" $insertion $pin $insertion_limit]
    lassign [figure $figures skew] skew early late
    set latest_by_branch [lmap {branch arrival} [lindex [figure $figures branches] 0] {format "%s %.3f" $branch $arrival}]
    result [verdict [expr {$skew <= $skew_limit}]] skew_$session \
      [format "%.3f ns, from %s to %s, against %.1f ns; latest by branch: %s" $skew $early $late $skew_limit \
        [join $latest_by_branch {, }]]
  }
}

finish_results flat_timing [input FLAT_RESULT]
