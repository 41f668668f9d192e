# INPUTS
proc input {name} {
  if {![info exists ::env($name)]} {
    return ""
  }
  return $::env($name)
}

# Each missing or empty file that the named variables list, and each
# variable that is not set.
proc missing_inputs {names} {
  set missing {}
  foreach name $names {
    if {[input $name] eq ""} {
      lappend missing "$name is not set"
    }
    foreach path [input $name] {
      if {![file isfile $path] || [file size $path] == 0} {
        lappend missing $path
      }
    }
  }
  return $missing
}

# SESSIONS
# A session writes one figure a line, its name first; a name may repeat.
proc read_figures {path} {
  set figures [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[llength $line]} {
      dict lappend figures [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
  return $figures
}

proc figure {figures name} {
  lindex [dict get $figures $name] 0
}

# Runs this script again in the tool, with the session's command in the
# variable given, and tells whether it ended well.
proc run_session {tool variable command log} {
  set ::env($variable) $command
  set status [catch {exec {*}$tool $::argv0 > $log 2>@1}]
  unset ::env($variable)
  return [expr {!$status}]
}

# In the tool, runs the session's command and ends there.
proc session_main {variable name} {
  set command [input $variable]
  if {$command eq ""} {
    return
  }
  if {[catch {{*}$command} message]} {
    puts "$name [lrange $command 1 2]: $message"
    exit 1
  }
  exit 0
}

# FLAT DESIGN
# The top's netlist with the lane's netlist linked into each lane instance.
# Gives the lane instances.
proc link_flat_design {libs top_netlist lane_netlist} {
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design ste_top
  set lanes [lmap cell [get_cells -filter "ref_name == ste_lane"] { get_full_name $cell }]
  if {[llength $lanes] != 4} {
    error "the top holds [llength $lanes] lanes, not 4"
  }
  return $lanes
}

proc read_flat_parasitics {lanes top_spef lane_spef} {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}

# BENCH LOGS
# A run's FIGURE lines by name, and whether it ended in BENCH PASS.
proc read_bench_log {path} {
  set log [dict create passed 0 figures {}]
  if {![file isfile $path]} {
    return $log
  }
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^FIGURE (\w+) (\S+)$} $line -> name value]} {
      dict set log figures $name $value
    } elseif {$line eq "BENCH PASS"} {
      dict set log passed 1
    }
  }
  close $channel
  return $log
}

proc bench_figure {log name} {
  if {[dict exists $log figures $name]} {
    return [dict get $log figures $name]
  }
  return ""
}

# RESULTS
# PASS and FAIL, and MISS for a target that is reported without failing
# the check.
set result_lines {}
set result_counts {PASS 0 FAIL 0 MISS 0}

proc verdict {ok} {
  expr {$ok ? "PASS" : "FAIL"}
}

proc result {verdict item text} {
  dict incr ::result_counts $verdict
  set line "$verdict $item: $text"
  lappend ::result_lines $line
  puts $line
}

proc finish_results {name path} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel [join $::result_lines \n]
  close $channel
  set failed [dict get $::result_counts FAIL]
  set missed [dict get $::result_counts MISS]
  puts [format "%s: %d of %d items met, %d missed, %d failed" $name \
    [dict get $::result_counts PASS] [llength $::result_lines] $missed $failed]
  exit [expr {$failed ? 1 : 0}]
}
