# Run as: tclsh scripts/power_ratio.tcl, with the inputs named in the
# POWER_* variables (make power-ratio sets them). Each power figure and each
# IR map comes from a layout tool session of its own, which runs this file
# again with POWER_SESSION set.
source [file join [file dirname [info script]] check_results.tcl]

set idle_limit 0.15
set partial_limit 0.40
set coverage_least 0.95
set run_cycles_limit 50000
set runs {idle partial full}
set supply_volts 1.2
set lane_feed_pitch 60.48

# The bench idles 200 cycles after a run's load window before it ends.
set window_tail [expr {300 * 8.695}]

# ACTIVITY
# The simulator's SAIF names the nets of each module instance, which
# read_saif cannot match to pins, so every leaf pin of each net gets the
# net's toggle density and duty here. Only the nets below scope are taken,
# and with inner set to 0 only those right at it.
proc apply_activity {saif scope inner} {
  set channel [open $saif]
  set path {}
  set in_net 0
  set duration 0.0
  set unit 1e-12
  set found 0
  set missing 0
  set depth [llength [split $scope /]]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend path [string map {\\ {}} $name]
    } elseif {$line eq "(NET"} {
      set in_net 1
    } elseif {$line eq ")"} {
      if {$in_net} {
        set in_net 0
      } else {
        set path [lrange $path 0 end-1]
      }
    } elseif {[regexp {^\(TIMESCALE (\d+) (\w+)\)$} $line -> number unit_name]} {
      set unit [expr {$number * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit_name]}]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> ticks]} {
      set duration [expr {$ticks * $unit / 1e-9}]
    } elseif {$in_net && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TZ \d+\))? \(TC (\d+)\)} $line -> name low high unknown toggles]} {
      set here [join $path /]
      if {$here ne $scope && ![string match $scope/* $here]} {
        continue
      }
      set inside [lrange $path $depth end]
      if {!$inner && [llength $inside]} {
        continue
      }
      set net [get_nets -quiet [join [concat $inside [list [string map {\\ {}} $name]]] /]]
      if {$net eq ""} {
        incr missing
        continue
      }
      incr found
      set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == false"]
      if {[llength $pins] && $duration > 0} {
        set_power_activity -pins $pins -density [expr {$toggles / $duration}] \
          -duty [expr {double($high) / max(1, $low + $high + $unknown)}]
      }
    }
  }
  close $channel
  if {$duration <= 0 || !$found} {
    error "$saif gives no activity below $scope"
  }
  with_output_to_variable annotation report_activity_annotation
  set counts [dict create]
  foreach line [split $annotation \n] {
    if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> source count]} {
      dict set counts $source $count
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  set annotated [expr {$total - ([dict exists $counts unannotated] ? [dict get $counts unannotated] : 0)}]
  list $found $missing [expr {$total ? double($annotated) / $total : 0.0}] $duration
}

proc read_libraries {lefs libs} {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# Total of each group, each group's internal, switching, leakage and total,
# and the report.
proc power_groups {} {
  with_output_to_variable text {report_power -digits 4}
  set groups [dict create]
  set components [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total] && [string is double -strict $total]} {
      dict set groups $group $total
      dict set components $group [list $internal $switching $leakage $total]
    }
  }
  list $groups $text $components
}

# Standard cells by group and macros apart, in mW. The kit's pads are none
# here, and any would count with the macros.
proc group_table {components} {
  set rows {}
  set cells {0.0 0.0 0.0 0.0}
  foreach {group label} {Sequential Sequential Combinational Combinational Clock "Clock network"} {
    set values [dict get $components $group]
    lappend rows [list $label $values]
    set cells [lmap sum $cells value $values { expr {$sum + $value} }]
  }
  lappend rows [list "Standard cells" $cells]
  lappend rows [list "Macros" [lmap macro [dict get $components Macro] pad [dict get $components Pad] { expr {$macro + $pad} }]]
  lappend rows [list "Total" [dict get $components Total]]
  set lines [list [format "%-16s %10s %10s %10s %10s" "Power (mW)" Internal Switching Leakage Total]]
  foreach row $rows {
    lassign $row label values
    lappend lines [format "%-16s %10.3f %10.3f %10.4f %10.3f" $label {*}[lmap value $values { expr {1e3 * $value} }]]
  }
  join $lines \n
}

proc write_components {channel components} {
  dict for {group values} $components {
    puts $channel [list component $group {*}$values]
  }
}

# Each group's internal, switching, leakage and total power of the leaf
# cells below an instance, sorted as the power report sorts them.
proc instance_tree_components {instance {components {}}} {
  if {![dict size $components]} {
    foreach group {Sequential Combinational Clock Macro Pad Total} {
      dict set components $group {0.0 0.0 0.0 0.0}
    }
  }
  foreach cell [get_cells -quiet $instance/*] {
    if {[get_property $cell is_hierarchical]} {
      set components [instance_tree_components [get_full_name $cell] $components]
      continue
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      set group Macro
    } elseif {[llength [lmap pin [get_pins -of_objects $cell -filter "direction == output"] { expr {[sta::is_clock $pin] ? 1 : [continue]} }]]} {
      set group Clock
    } elseif {[get_property $cell is_sequential]} {
      set group Sequential
    } else {
      set group Combinational
    }
    set power [lrange [sta::instance_power $cell [sta::cmd_corner]] 0 3]
    foreach name [list $group Total] {
      dict set components $name [lmap sum [dict get $components $name] value $power { expr {$sum + $value} }]
    }
  }
  return $components
}

# SESSION: POWER OF A RUN
# The top's netlist with the lane's netlist linked into each lane, both
# levels' parasitics and the run's activity, at the typical corner.
proc power_session {run saif figures_file report_file} {
  set_thread_count [input POWER_THREADS]
  set lanes [link_flat_design [input POWER_LIBS] [input POWER_TOP_NETLIST] [input POWER_LANE_NETLIST]]
  read_sdc [input POWER_TOP_SDC]
  read_flat_parasitics $lanes [input POWER_TOP_SPEF] [input POWER_LANE_SPEF]
  lassign [apply_activity $saif ste_tb/dut 1] found missing coverage duration
  lassign [input POWER_EXTRA] extra_run extra_file
  if {$extra_run eq $run} {
    source $extra_file
  }
  lassign [power_groups] groups text components

  set channel [open $report_file w]
  puts $channel [format "%s run, typical corner: power of the final netlists %s and %s, fill and decap included, with the simulator's activity over %.0f ns of %s\n" \
    $run [input POWER_TOP_NETLIST] [input POWER_LANE_NETLIST] $duration $saif]
  puts $channel $text
  puts $channel [group_table $components]\n
  close $channel

  set channel [open $figures_file w]
  puts $channel [list groups $groups]
  write_components $channel $components
  puts $channel [list nets $found $missing]
  puts $channel [list coverage $coverage]
  puts $channel [list duration $duration]
  set lane_components [dict create]
  foreach lane $lanes {
    dict set lane_components $lane [instance_tree_components $lane]
    puts $channel [list lane $lane [lindex [dict get $lane_components $lane Total] 3]]
  }
  close $channel

  # The lane that draws most, by group, and the others' totals
  set busiest [lindex [lsort -real -decreasing -stride 2 -index 1 \
    [concat {*}[lmap lane $lanes { list $lane [lindex [dict get $lane_components $lane Total] 3] }]]] 0]
  set channel [open [file rootname $report_file]_ste_lane.rpt w]
  puts $channel [format "%s run, typical corner: lane %s, the one that draws most, within the flat analysis of the whole design\n" $run $busiest]
  puts $channel [group_table [dict get $lane_components $busiest]]\n
  foreach lane $lanes {
    puts $channel [format "%s total %.3f mW" $lane [expr {1e3 * [lindex [dict get $lane_components $lane Total] 3]}]]
  }
  close $channel
  set channel [open [file rootname $figures_file]_ste_lane.figures w]
  puts $channel [list lane $busiest]
  write_components $channel [dict get $lane_components $busiest]
  close $channel
}

# SESSION: IR MAPS
# A level's final database with its own cells' activity from the full run.
# At the top each lane draws the power that the flat analysis gave it.
proc ir_session {level saif figures_file map_prefix} {
  set_thread_count [input POWER_THREADS]
  set inputs [expr {$level eq "ste_top" ? "POWER_TOP" : "POWER_LANE"}]
  read_libraries [input ${inputs}_LEFS] [concat [input POWER_LIBS] [input ${inputs}_BLOCK_LIBS]]
  read_db [input ${inputs}_DATABASE]
  read_sdc [input ${inputs}_SDC]
  read_spef [input ${inputs}_SPEF]
  if {$level eq "ste_top"} {
    lassign [apply_activity $saif ste_tb/dut 0] found missing coverage
    foreach {lane power} [input POWER_LANE_POWERS] {
      set_pdnsim_inst_power -inst $lane -power $power
    }
  } else {
    lassign [apply_activity $saif ste_tb/dut/[input POWER_LANE] 1] found missing coverage
  }
  lassign [power_groups] groups

  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set channel [open $figures_file w]
  puts $channel [list coverage $coverage]
  puts $channel [list groups $groups]
  foreach rail {VDD VSS} {
    set bterm [$block findBTerm $rail]
    if {$bterm eq "NULL"} {
      error "no $rail pin"
    }

    # SOURCES
    # The top is fed at its six TopMetal2 taps a rail. A lane is fed where
    # the top's TopMetal2 straps cross its TopMetal1 pins, once a strap
    # pitch along each pin.
    set volts [expr {$rail eq "VDD" ? $::supply_volts : 0.0}]
    set sources {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set size [expr {min([$box getDX], [$box getDY]) / $units}]
        if {$level eq "ste_top"} {
          lappend sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
          continue
        }
        set bottom [expr {[$box yMin] / $units}]
        set top [expr {[$box yMax] / $units}]
        for {set y [expr {$bottom + $::lane_feed_pitch / 2}]} {$y < $top} {set y [expr {$y + $::lane_feed_pitch}]} {
          lappend sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        }
      }
    }
    if {$level eq "ste_top" && [llength $sources] != 6} {
      error "$rail has [llength $sources] taps, not 6"
    }
    set vsrc $map_prefix$rail.vsrc
    set source_channel [open $vsrc w]
    puts $source_channel [join $sources \n]
    close $source_channel

    with_output_to_variable report {
      analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $map_prefix$rail.csv
    }
    puts $report
    if {![regexp {Worstcase IR drop: (\S+) V} $report -> drop] || ![regexp {Percentage drop\s*: (\S+) %} $report -> percent]} {
      error "no IR figures for $rail"
    }
    puts $channel [list ir $rail $drop $percent [llength $sources]]
  }
  close $channel
}

session_main POWER_SESSION power_ratio

# RESULTS
set check_dir [input POWER_CHECK_DIR]
set work_dir [input POWER_WORK_DIR]
file mkdir $check_dir $work_dir
# INPUTS
set missing [missing_inputs {POWER_TOP_NETLIST POWER_LANE_NETLIST POWER_TOP_SPEF POWER_LANE_SPEF POWER_LIBS POWER_TOP_SDC
  POWER_LANE_SDC POWER_TOP_DATABASE POWER_LANE_DATABASE POWER_TOP_LEFS POWER_LANE_LEFS POWER_TOP_BLOCK_LIBS}]
if {[input POWER_TOOL] eq ""} {
  lappend missing "POWER_TOOL is not set"
}
result [verdict [expr {![llength $missing]}]] inputs \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "netlists, databases, parasitics, libraries and constraints present"}]
if {[llength $missing]} {
  finish_results power_ratio [input POWER_RESULT]
}

# RUNS
# Each run's bench log must end in a pass within the cycle limit, and its
# activity must cover the netlist.
set standard_cell [dict create]
set lane_powers {}
foreach run $runs {
  set saif [input POWER_SAIF_[string toupper $run]]
  set log [input POWER_LOG_[string toupper $run]]
  if {![file isfile $saif] || ![file isfile $log]} {
    result FAIL run_$run "no activity or log ($saif, $log)"
    continue
  }
  set bench [read_bench_log $log]
  set cycles [bench_figure $bench cycles]
  set window_start [bench_figure $bench load_start_ns]
  set window_end [bench_figure $bench load_end_ns]
  set passed [dict get $bench passed]
  result [verdict [expr {$passed && $cycles ne "" && $cycles < $run_cycles_limit}]] run_$run \
    [format "%s, %s clk_core cycles against %d (%s)" [expr {$passed ? "bench passes" : "bench fails"}] \
      [expr {$cycles eq "" ? "no count of" : $cycles}] $run_cycles_limit [file tail $log]]

  set figures_file $work_dir/power_$run.figures
  file delete -force $figures_file
  set session_log $work_dir/power_$run.log
  if {![run_session [input POWER_TOOL] POWER_SESSION [list power_session $run $saif $figures_file $check_dir/power_$run.rpt] $session_log] || ![file exists $figures_file]} {
    result FAIL power_$run "the power session failed, see $session_log"
    continue
  }
  set figures [read_figures $figures_file]
  set groups [lindex [figure $figures groups] 0]
  set macro [expr {[dict get $groups Macro] + [dict get $groups Pad]}]
  set cells [expr {[dict get $groups Total] - $macro}]
  dict set standard_cell $run $cells
  lassign [figure $figures coverage] coverage
  lassign [figure $figures nets] found missing
  lassign [figure $figures duration] duration
  if {$window_start eq "" || $window_end eq ""} {
    set window_start 0.0
    set window_end 0.0
  }
  set window [expr {$window_end - $window_start}]
  set in_window [expr {$window > 0 && $duration >= $window - 1.0 && $duration <= $window + $window_tail}]
  result [verdict [expr {$coverage >= $coverage_least && !$missing && $in_window}]] activity_$run \
    [format "netlist simulation from %.0f ns over %.0f ns, load window %.0f ns; %.1f%% of pins annotated from %d nets, %d nets of the run not in the netlist" \
      $window_start $duration $window [expr {100 * $coverage}] $found $missing]
  set channel [open $check_dir/power_$run.rpt a]
  puts $channel [format "standard cells %.3f mW, macros %.3f mW, total %.3f mW" [expr {1e3 * $cells}] [expr {1e3 * $macro}] [expr {1e3 * [dict get $groups Total]}]]
  close $channel
  if {$run eq "full"} {
    foreach lane [dict get $figures lane] {
      lappend lane_powers {*}$lane
    }
  }
}

# RATIOS
if {[dict exists $standard_cell full] && [dict get $standard_cell full] > 0} {
  set full [dict get $standard_cell full]
  foreach {run limit} [list idle $idle_limit partial $partial_limit] {
    if {![dict exists $standard_cell $run]} {
      continue
    }
    set ratio [expr {[dict get $standard_cell $run] / $full}]
    result [verdict [expr {$ratio <= $limit}]] ratio_$run \
      [format "standard cells %.3f mW against %.3f mW at full load, %.1f%% against %.0f%%" \
        [expr {1e3 * [dict get $standard_cell $run]}] [expr {1e3 * $full}] [expr {100 * $ratio}] [expr {100 * $limit}]]
  }
} else {
  result FAIL ratios "no standard-cell power at full load"
}

# IR MAPS
# Full load at both levels. The lane is the one that draws most in the flat
# analysis.
if {[llength $lane_powers] == 8} {
  set busiest [lindex [lsort -stride 2 -index 1 -real -decreasing $lane_powers] 0]
  foreach level {ste_top ste_lane} {
    set figures_file $work_dir/ir_$level.figures
    file delete -force $figures_file
    set ::env(POWER_LANE) $busiest
    set ::env(POWER_LANE_POWERS) $lane_powers
    set session_log $work_dir/ir_$level.log
    set prefix $check_dir/ir_${level}_
    if {![run_session [input POWER_TOOL] POWER_SESSION [list ir_session $level [input POWER_SAIF_FULL] $figures_file $prefix] $session_log] || ![file exists $figures_file]} {
      result FAIL ir_$level "the IR session failed, see $session_log"
      continue
    }
    set figures [read_figures $figures_file]
    foreach entry [dict get $figures ir] {
      lassign $entry rail drop percent sources
      set map $prefix$rail.csv
      result [verdict [file isfile $map]] ir_${level}_$rail \
        [format "map %s, worst drop %.2f mV (%.3f%% of %.2f V) at full load, fed at %d sources%s" $map [expr {1e3 * $drop}] $percent \
          $supply_volts $sources [expr {$level eq "ste_lane" ? ", lane $busiest" : ""}]]
    }
  }
} else {
  result FAIL ir "no lane powers at full load, so no IR maps"
}

finish_results power_ratio [input POWER_RESULT]
