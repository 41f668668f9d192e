# Run as: tclsh scripts/handoff_sdc_check.tcl, with the figures that each
# hand-off SDC was written with in HANDOFF_REFERENCES (make
# handoff-sdc-check sets them). Each SDC is read alone into an OpenROAD
# session of its own, on the design that the figures name, which runs this
# file again with HANDOFF_SESSION set. HANDOFF_SDC, where set, stands in for
# the SDC of the one reference given.
source [file join [file dirname [info script]] handoff_common.tcl]

set tolerance 0.0005

# SESSION: TIME ONE HAND-OFF SDC
proc check_session {reference sdc figures} {
  set design [read_figures $reference]
  foreach name {level lefs libs netlist spef} {
    set ::env(HANDOFF_[string toupper $name]) [lindex [figure $design $name] 0]
  }
  load_level_design
  read_sdc $sdc
  write_timing_figures $figures
}

session_main HANDOFF_SESSION handoff_sdc_check

# An unconstrained port reads infinite slack in both.
proc slack_differs {got want} {
  if {$got eq $want} {
    return 0
  }
  if {[catch {expr {abs($got - $want) > $::tolerance}} differs]} {
    return 1
  }
  return $differs
}

# Objects that the session's netlist or parasitics do not hold: the timer
# only warns of them (a constraint or a parasitic on a missing object), so
# the session fails here. The pattern is that of the flow's log check.
proc unmatched_objects {log} {
  set found {}
  set channel [open $log]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\[WARNING STA-[0-9]+\] .*( not found\.|does nothing)} $line]} {
      lappend found $line
    }
  }
  close $channel
  return $found
}

# STANDALONE TEXT
# A hand-off SDC holds plain constraints: no command that reads or runs
# another file, and no port delay that counts from a pin inside the block.
proc outside_reads {sdc} {
  set found {}
  set channel [open $sdc]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string match "#*" [string trim $line]]} {
      continue
    }
    if {[regexp {(^|[\s\[;])(source|read_sdc|read_\w+|open|exec|load|package|glob|file|include)(\s|$)} $line -> before word]} {
      lappend found "line $number: $word"
    }
    if {[string match "*-reference_pin*" $line]} {
      lappend found "line $number: -reference_pin"
    }
  }
  close $channel
  return $found
}

set work_dir [input HANDOFF_CHECK_DIR]
file mkdir $work_dir
set references [input HANDOFF_REFERENCES]
set missing [lmap path $references { expr {[file isfile $path] ? [continue] : $path} }]
set enough [expr {[llength $references] && ![llength $missing] && ([input HANDOFF_SDC] eq "" || [llength $references] == 1)}]
result [verdict $enough] inputs [expr {$enough ? "[llength $references] hand-off constraint files" : \
  "no usable list of reference figures ([llength $references] given, missing: [join $missing {, }])"}]
if {!$enough} {
  finish_results handoff_sdc_check [input HANDOFF_RESULT]
}

foreach reference $references {
  set design [read_figures $reference]
  lassign [figure $design case] level mode corner sdc
  if {[input HANDOFF_SDC] ne ""} {
    set sdc [input HANDOFF_SDC]
  }
  set item ${level}_${mode}_$corner
  if {![file isfile $sdc]} {
    result FAIL standalone_$item "no hand-off constraints $sdc"
    continue
  }
  set reads [outside_reads $sdc]
  result [verdict [expr {![llength $reads]}]] standalone_$item \
    [expr {[llength $reads] ? "[file tail $sdc] reaches outside itself: [join $reads {, }]" : "[file tail $sdc] reads no other file"}]

  set figures_file $work_dir/$item.figures
  file delete -force $figures_file
  set session_log $work_dir/$item.log
  if {![run_session [input HANDOFF_TOOL] HANDOFF_SESSION [list check_session $reference $sdc $figures_file] $session_log] || ![file exists $figures_file]} {
    result FAIL slack_$item "the session failed, see $session_log"
    continue
  }
  set unmatched [unmatched_objects $session_log]
  if {[llength $unmatched]} {
    result FAIL slack_$item "[llength $unmatched] warnings of objects not in the design, such as [lindex $unmatched 0] (see $session_log)"
    continue
  }

  # Same slack as the project's constraints
  set expected $design
  set measured [read_figures $figures_file]
  set differences {}
  foreach name {setup hold setup_from_inputs hold_from_inputs setup_to_outputs hold_to_outputs} {
    if {![dict exists $expected $name] || ![dict exists $measured $name]} {
      lappend differences "$name not measured"
      continue
    }
    set want [lindex [figure $expected $name] 0]
    set got [lindex [figure $measured $name] 0]
    if {[slack_differs $got $want]} {
      lappend differences "$name $got ns against $want ns"
    }
  }

  # Each port, setup and hold
  set ports [dict create]
  foreach entry [expr {[dict exists $expected port] ? [dict get $expected port] : {}}] {
    dict set ports [lindex $entry 0] [lrange $entry 1 2]
  }
  set port_misses {}
  set timed 0
  foreach entry [expr {[dict exists $measured port] ? [dict get $measured port] : {}}] {
    lassign $entry name got_max got_min
    incr timed
    if {![dict exists $ports $name]} {
      lappend port_misses "$name not in the reference"
      continue
    }
    lassign [dict get $ports $name] want_max want_min
    if {[slack_differs $got_max $want_max] || [slack_differs $got_min $want_min]} {
      lappend port_misses "$name $got_max/$got_min ns against $want_max/$want_min"
    }
    dict unset ports $name
  }
  if {[dict size $ports] || !$timed} {
    lappend port_misses "[dict size $ports] ports of the reference not timed"
  }
  if {[llength $port_misses]} {
    lappend differences "[llength $port_misses] ports off in setup/hold slack, such as [join [lrange $port_misses 0 2] {, }]"
  }
  result [verdict [expr {![llength $differences]}]] slack_$item \
    [expr {[llength $differences] ? [join $differences {, }] : [format "setup %.4f ns, hold %.4f ns, as the project's constraints give, and the same at each of %d ports" \
      [lindex [figure $measured setup] 0] [lindex [figure $measured hold] 0] $timed]}]
}

finish_results handoff_sdc_check [input HANDOFF_RESULT]
