# Run in OpenROAD with the HANDOFF_* variables that scripts/handoff.mk sets:
# one level, mode and corner a session.
source [file join [file dirname [info script]] handoff_common.tcl]

set level [input HANDOFF_LEVEL]
set mode [input HANDOFF_MODE]
set corner [input HANDOFF_CORNER]
set project_sdc [input HANDOFF_PROJECT_SDC]
load_level_design

set ::clock_tree_built 1
read_sdc $project_sdc
write_timing_figures [input HANDOFF_FIGURES]

# WRITTEN CONSTRAINTS
set raw [input HANDOFF_OUT].raw
write_sdc -digits 4 $raw
set channel [open $raw]
set lines [split [string map [list "\\\n" " "] [read -nonewline $channel]] \n]
close $channel
file delete $raw

# CLOCK ARRIVAL AT THE REFERENCE PINS
# The mode's port delays count from the arrival at one register's clock pin.
# The timer takes its late arrival for -max delays and its early one for
# -min, so each delay gets that number added (inputs) or taken off
# (outputs) and the pin goes.
proc pin_arrival {pin edge side} {
  set key $pin,$edge,$side
  if {![info exists ::arrivals($key)]} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || $path eq ""} {
      error "no clock arrival at $pin"
    }
    set ::arrivals($key) [expr {[$path arrival] * 1e9}]
  }
  return $::arrivals($key)
}

set port_pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^{}]+)\}\] (\[get_ports .*\])$}
set kept {}
set references {}
set budgets [dict create]
foreach line $lines {
  regsub -all { +} [string trim $line] " " line
  if {[string match "#*" $line] || [string trim $line] eq "" || [string match "current_design *" $line]} {
    continue
  }
  if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> side factor]} {
    lappend kept "set_timing_derate $side $factor -cell_delay" "set_timing_derate $side $factor -net_delay"
    continue
  }
  if {[string match "*-reference_pin*" $line]} {
    if {![regexp $port_pattern $line -> command delay options pin ports]} {
      error "unparsed port delay: $line"
    }
    regexp {\[get_clocks \{([^{}]+)\}\]} $options -> clock
    set edge [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}]
    set sides {}
    foreach side {min max} {
      if {[string match "*-$side *" "$options "]} {
        lappend sides $side
      }
    }
    if {![llength $sides]} {
      set sides {min max}
    }
    dict set references $clock $pin 1
    foreach side $sides {
      set arrival [pin_arrival $pin $edge $side]
      set number [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      set rest [string map {" -min" "" " -max" ""} $options]
      set head [format "%s %.4f %s -%s" $command $number $rest $side]
      dict set budgets $head [format "%s budget %.4f ns %s the %s %s arrival" \
        [expr {$command eq "set_input_delay" ? "Input" : "Output"}] $delay \
        [expr {$command eq "set_input_delay" ? "plus" : "less"}] [expr {$side eq "max" ? "late" : "early"}] $clock]
      lappend kept "$head $ports"
    }
    continue
  }
  lappend kept $line
}

# GROUPED BY PORT LIST
# Lines that differ only in their port are joined into one command.
set order {}
set groups [dict create]
foreach line $kept {
  if {[regexp {^((?:set_input_delay|set_output_delay|set_load|set_driving_cell) .*) \[get_ports \{([^{}]+)\}\]$} $line -> head port]} {
    if {![dict exists $groups $head]} {
      lappend order [list group $head]
    }
    dict lappend groups $head $port
  } else {
    lappend order [list line $line]
  }
}

# EXCEPTION REASONS
# Each exception and case analysis of the project's constraints, with its
# reason in a line above it.
proc reason {line} {
  switch -regexp -- $line {
    {^set_case_analysis 0 \[get_ports \{test_mode\}\]} {return "test_mode is held low outside test, which fixes the clock gates' test enables and the reset bypasses."}
    {^set_case_analysis 1 \[get_ports \{test_mode\}\]} {return "test_mode is held high through the whole test, which opens every clock gate and bypasses the reset synchronizers."}
    {^set_case_analysis 0 \[get_ports \{scan_en\}\]} {return "scan_en is held low outside shift, so every scan mux passes its functional input."}
    {^set_case_analysis 1 \[get_ports \{scan_en\}\]} {return "Shift alone: scan_en stays high, and every flop takes its scan input."}
    {^set_max_delay .*-from \[get_clocks} {return "The clocks are asynchronous. Every path between them ends in a two-flop synchronizer or carries data held by the request and acknowledge handshake, so its delay is bounded to one clk_core period."}
    {^set_false_path -hold -from \[get_clocks} {return "Hold has no meaning between the asynchronous clocks."}
    {^set_max_delay .*-from (\[list )?\[get_ports} {return "Both resets are asserted asynchronously and reach only their two-flop reset synchronizers, so their delay is bounded to one clk_core period."}
    {^set_false_path -hold -from (\[list )?\[get_ports} {return "A reset's release is random against its clock, and the synchronizer absorbs it."}
  }
  return ""
}

proc comment {text} {
  set lines {}
  set line "#"
  foreach word $text {
    if {[string length "$line $word"] > 88} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
}

set body {}
foreach entry $order {
  lassign $entry kind text
  if {$kind eq "line"} {
    set why [reason $text]
    if {$why ne ""} {
      lappend body {*}[comment $why]
    }
    lappend body $text
    continue
  }
  if {[dict exists $budgets $text]} {
    lappend body "# [dict get $budgets $text]"
  }
  set ports [dict get $groups $text]
  set chunks {}
  for {set i 0} {$i < [llength $ports]} {incr i 8} {
    lappend chunks [join [lrange $ports $i [expr {$i + 7}]]]
  }
  lappend body "$text \[get_ports \{\\\n  [join $chunks " \\\n  "]\}\]"
}

# HEADER
# Generated file: it names its generator and the numbers that replace the
# project's helper.
set head [list \
  "# $level, $mode mode, $corner corner. Generated by scripts/handoff_sdc.tcl (make handoff) from" \
  "# $project_sdc on the routed netlist and its $corner parasitics; reads no other file." \
  "# Port budgets count from the clock's mean arrival at the block's registers. The" \
  "# project's constraints take it from the register nearest that mean, and here it is" \
  "# a number: an input delay is the budget plus the arrival and an output delay the" \
  "# budget less it, late arrival for -max and early for -min."]
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    lappend head [format "#   %s: late %.4f ns, early %.4f ns (%s)" $clock \
      [pin_arrival $pin rise max] [pin_arrival $pin rise min] $pin]
  }
}
if {![dict size $references]} {
  lappend head "#   no port delay counts from a clock arrival"
}

set channel [open [input HANDOFF_OUT] w]
puts $channel [join $head \n]
puts $channel "current_design $level"
puts $channel [join $body \n]
close $channel

set channel [open [input HANDOFF_FIGURES] a]
puts $channel [list case $level $mode $corner [input HANDOFF_OUT]]
foreach name {LEVEL LEFS LIBS NETLIST SPEF} {
  puts $channel [list [string tolower $name] [input HANDOFF_$name]]
}
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    puts $channel [list reference $clock $pin [pin_arrival $pin rise max] [pin_arrival $pin rise min]]
  }
}
close $channel
