source [file join [file dirname [info script]] check_results.tcl]

# DESIGN
# A level's routed netlist with the libraries and parasitics of one corner.
# The top takes the lane by its abstract and timing view, as sign-off does.
proc load_level_design {} {
  foreach lef [input HANDOFF_LEFS] {
    read_lef $lef
  }
  foreach lib [input HANDOFF_LIBS] {
    read_liberty $lib
  }
  read_verilog [input HANDOFF_NETLIST]
  link_design [input HANDOFF_LEVEL]
  read_spef [input HANDOFF_SPEF]
}

# TIMING FIGURES
# Worst setup and hold slack over the design, from its inputs, to its
# outputs and at each port, in ns.
proc worst_path_slack {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return none
  }
  set worst {}
  foreach end $ends {
    set slack [expr {[get_property $end slack]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  format %.4f $worst
}

# Early and late clock arrival at every register and macro clock pin, in ns.
proc clock_insertion {clock} {
  set early {}
  set late {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path eq "NULL" || $path eq ""} {
        continue
      }
      lappend [expr {$side eq "min" ? "early" : "late"}] [expr {[$path arrival] * 1e9}]
    }
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  list [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
}

proc write_timing_figures {path} {
  set channel [open $path w]
  puts $channel [list setup [format %.4f [worst_slack -max]]]
  puts $channel [list hold [format %.4f [worst_slack -min]]]
  puts $channel [list setup_from_inputs [worst_path_slack max -from [all_inputs]]]
  puts $channel [list hold_from_inputs [worst_path_slack min -from [all_inputs]]]
  puts $channel [list setup_to_outputs [worst_path_slack max -to [all_outputs]]]
  puts $channel [list hold_to_outputs [worst_path_slack min -to [all_outputs]]]
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $channel [list port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set insertion [clock_insertion $name]
    if {[llength $insertion]} {
      puts $channel [list insertion $name {*}[lmap value $insertion { expr {[string is integer $value] ? $value : [format %.4f $value]} }]]
    }
  }
  close $channel
}
