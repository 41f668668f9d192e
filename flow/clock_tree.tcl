source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

load_stage_corners 7_detail_place
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Every port that switches meets a buffer of its own, so that the other level
# sees one known load or driver at each pin. Timing repair would fold some of
# these buffers into trees of its own, so the port nets are held. The lane's
# outputs drive the top's wires along the spine, so their buffers are
# buf_4 and held too: repair inside the lane sees only the 10 fF of the SDC.
buffer_ports -inputs
if {$::env(LEVEL) eq "lane"} {
  buffer_ports -outputs -buffer_cell sg13g2_buf_4
} else {
  buffer_ports -outputs
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [[$block findBTerm [get_name $port]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  $net setDoNotTouch 1
  if {$::env(LEVEL) eq "lane" && [get_property $port direction] eq "output"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}
detailed_placement

# CLOCK ROOT
# The top's root clock gates form the tree's first branch. The port drives
# them through a root buffer and one more level, since the seven gates and
# the ungated branch exceed the fanout of 8: one branch buffer for the lanes'
# gates, one for the other gates and the ungated sinks. The trunk is held, so
# that the tree balances the branches below the gates rather than above.
if {$::env(LEVEL) eq "top"} {
  set root_gate_cell sg13g2_slgcp_1
  set trunk_cell sg13g2_buf_16
  set clock_port [$block findBTerm clk_core]
  set port_net [$clock_port getNet]

  set gates {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $root_gate_cell} {
      lappend gates [$iterm getInst]
    }
  }
  set lane_gate_pins {}
  set other_gate_pins {}
  set lane_clock_pins {}
  foreach gate $gates {
    set lane_pin NULL
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::env(LANE_MASTER)} {
        set lane_pin $iterm
      }
    }
    set pin [get_pins "[get_full_name [get_cells [$gate getName]]]/CLK"]
    if {$lane_pin ne "NULL"} {
      lappend lane_gate_pins $pin
      lappend lane_clock_pins $lane_pin
    } else {
      lappend other_gate_pins $pin
    }
  }

  # The root lies midway between the lanes' clock pins, so that the four
  # lane branches, which carry each lane's own latency on top, are equal,
  # and the top's own branches take up the difference.
  set x 0.0
  set y 0.0
  foreach iterm $lane_clock_pins {
    set box [$iterm getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set x [expr {$x / [llength $lane_clock_pins]}]
  set y [expr {$y / [llength $lane_clock_pins]}]
  set root [list [expr {$x / $units}] [expr {$y / $units}]]
  # A gate whose registers lie over 1 mm away on average moves halfway
  # towards them. The gather's banks span the west column, 2.5 mm from the
  # root, and its tree built from the root ended 0.03 ns after the latest
  # lane, the flat design's latest arrival in release 1.3.
  set gate_reach [expr {1000 * $units}]
  foreach gate $gates {
    set gate_x $x
    set gate_y $y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set sum_x [expr {$sum_x + $sink_x}]
        set sum_y [expr {$sum_y + $sink_y}]
        incr count
      }
    }
    if {$count && hypot($sum_x / $count - $x, $sum_y / $count - $y) > $gate_reach} {
      set gate_x [expr {($x + $sum_x / $count) / 2}]
      set gate_y [expr {($y + $sum_y / $count) / 2}]
      report_to 9_clock_tree.rpt [format "%s moved to (%.1f, %.1f) um, halfway to its registers" \
        [$gate getName] [expr {$gate_x / $units}] [expr {$gate_y / $units}]]
    }
    $gate setLocation [expr {int($gate_x)}] [expr {int($gate_y)}]
    $gate setPlacementStatus PLACED
  }

  set ungated_pins {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $gates} {
      lappend ungated_pins [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
    }
  }

  set ungated [insert_buffer -buffer_cell $trunk_cell -load_pins $ungated_pins -location $root \
    -buffer_name clock_ungated -net_name clock_ungated]
  set root_buffer [insert_buffer -buffer_cell $trunk_cell -net [get_nets [$port_net getName]] -location $root \
    -buffer_name clock_root -net_name clock_root]
  set lane_branch [insert_buffer -buffer_cell $trunk_cell -load_pins $lane_gate_pins -location $root \
    -buffer_name clock_branch -net_name clock_branch]
  set other_branch [insert_buffer -buffer_cell $trunk_cell \
    -load_pins [concat $other_gate_pins [get_pins [get_full_name $ungated]/A]] -location $root \
    -buffer_name clock_branch -net_name clock_branch]
  detailed_placement

  set trunk_nets {}
  foreach cell [list $root_buffer $lane_branch $other_branch] {
    lappend trunk_nets [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
  }
  foreach cell [concat [list $root_buffer $lane_branch $other_branch $ungated] [get_cells -of_objects [concat $lane_gate_pins $other_gate_pins]]] {
    set_dont_touch $cell
  }
  foreach gate $gates {
    $gate setPlacementStatus FIRM
  }
  foreach net $trunk_nets {
    set_dont_touch $net
  }
  report_to 9_clock_tree.rpt [format "clock root at (%.1f, %.1f) um: %d lane gates, %d other gates, %d ungated sinks" \
    {*}$root [llength $lane_gate_pins] [llength $other_gate_pins] [llength $ungated_pins]]
}

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so no cluster of sinks is
# larger. The skew bound keeps the tree from spending skew on data paths,
# since the port registers must stay near the mean arrival. The tree takes
# each lane's own latency from its timing view.
estimate_parasitics -placement
build_clock_tree 8 $::env(CLOCK_MAX_SKEW)
set ::clock_tree_built 1
if {$::env(LEVEL) eq "top"} {
  foreach net $trunk_nets {
    unset_dont_touch $net
  }
}

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival, so the constraints are
# read again now that the tree is built.
read_sdc $::env(SDC_FILE)
set_macro_hold_margin
estimate_parasitics -placement
report_to 9_clock_tree.rpt "after the tree, before repair"
report_corner_figures 9_clock_tree

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_to 9_clock_tree.rpt "after repair"
report_corner_figures 9_clock_tree
report_cell_figures 9_clock_tree
foreach corner {slow fast} {
  with_output_to_variable latency {report_clock_latency -include_internal_latency -corner $corner -digits 3}
  report_to 9_clock_tree.rpt "clock latency at the $corner corner:\n$latency"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_register_clock]} {
      report_to 9_clock_tree.rpt [format "clock pin %s: %.3f to %.3f ns" [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
}

save_stage 9_clock_tree
