source $::env(FLOW_DIR)/common.tcl

load_stage 5_global_place
set block [ord::get_db_block]
set database [ord::get_db]
set units [$block getDbUnitsPerMicron]

# CHAINS
# Every chain of the lane runs on clk_core, one for each scan input. The top
# keeps chain 7 for the hclk registers and chains 0 to 6 for clk_core, and
# its other scan ports belong to the lanes.
if {$::env(LEVEL) eq "lane"} {
  set numbers {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${scan_input_port}\\\[(\\d+)\\\]\$" [$bterm getName] -> number]} {
      lappend numbers $number
    }
  }
  set chains [dict create clk_core [lsort -integer $numbers]]
} else {
  set chains {clk_core {0 1 2 3 4 5 6} hclk {7}}
}

# FLOPS BY CLOCK
set domain {}
foreach clock [dict keys $chains] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    if {[dict exists $domain $inst]} {
      error "[$inst getName] is clocked by [dict get $domain $inst] and $clock"
    }
    dict set domain $inst $clock
  }
}
set unclocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $domain $inst]} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] scan flops on no chain clock, such as [lindex $unclocked 0]"
}

# ORDER BY LOCATION
# The flops of a clock are read in a snake of horizontal bands, each band
# once from west to east and the next back, and the snake is cut into equal
# chains. A band height of sqrt(3 A / n) keeps the wire per flop near its
# least for n flops spread over an area A.
proc snake {insts units} {
  set points {}
  set x_min 1e30
  set y_min 1e30
  set x_max -1e30
  set y_max -1e30
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $units}]
    set y [expr {double($y) / $units}]
    lappend points [list $inst $x $y]
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set area [expr {max(1.0, ($x_max - $x_min) * ($y_max - $y_min))}]
  set band [expr {max(3.78, sqrt(3.0 * $area / max(1, [llength $insts])))}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set row [expr {int(($y - $y_min) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc distance {inst x y units} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs(double($inst_x) / $units - $x) + abs(double($inst_y) / $units - $y)}
}

proc port_location {bterm units} {
  set box [$bterm getBBox]
  list [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]
}

# A synchronizer's first stage may go metastable, so its output must feed
# its second stage alone. Each first stage is therefore followed on its
# chain by that second stage, as one unit that no cut or turn separates.
proc synchronizer_units {order patterns} {
  set follower {}
  foreach inst $order {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {![string match $pattern $name]} {
        continue
      }
      set net [[$inst findITerm Q] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        error "synchronizer first stage $name does not feed one second stage"
      }
      dict set follower $inst [[lindex $loads 0] getInst]
    }
  }
  set placed {}
  foreach second [dict values $follower] {
    dict set placed $second 1
  }
  set units {}
  foreach inst $order {
    if {[dict exists $placed $inst]} {
      continue
    }
    if {[dict exists $follower $inst]} {
      lappend units [list $inst [dict get $follower $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc output_net {inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
  }
  $output getNet
}

# Removes the tie cells and buffers that only fed a scan output or a scan
# input before.
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|tie)} [[$driver getMaster] getName]]} {
      return
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# STITCH
set test_mode_port [$block findBTerm test_mode]
if {$test_mode_port eq "NULL" || [$test_mode_port getNet] eq "NULL"} {
  error "no test_mode net to gate the scan outputs"
}
set test_mode_net [$test_mode_port getNet]
set table [open $::env(RESULTS_DIR)/6_scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tclock"
set longest 0
dict for {clock numbers} $chains {
  set members {}
  dict for {inst inst_clock} $domain {
    if {$inst_clock eq $clock} {
      lappend members $inst
    }
  }
  set order [synchronizer_units [snake $members $units] $scan_synchronizer_first_stages]
  set count [llength $numbers]
  set total 0
  foreach unit $order {
    incr total [llength $unit]
  }
  set part 0
  set next_unit 0
  set flops_before 0
  foreach number $numbers {
    set goal [expr {$total * ($part + 1) / $count}]
    set chain_units {}
    while {$next_unit < [llength $order] && ($flops_before < $goal || $part == $count - 1)} {
      set unit [lindex $order $next_unit]
      lappend chain_units $unit
      incr flops_before [llength $unit]
      incr next_unit
    }
    set in_port [$block findBTerm "$scan_input_port\[$number\]"]
    set out_port [$block findBTerm "$scan_output_port\[$number\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "no scan ports for chain $number"
    }

    # The chain starts at whichever end lies nearer its scan input.
    lassign [port_location $in_port $units] port_x port_y
    set head [lindex $chain_units 0 0]
    set tail [lindex $chain_units end end]
    if {[distance $tail $port_x $port_y $units] < [distance $head $port_x $port_y $units]} {
      set chain_units [lreverse $chain_units]
    }
    set chain [concat {*}$chain_units]

    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "$scan_input_port\[$number\]"]
      $in_port connect $in_net
    }
    set previous $in_net
    set position 0
    foreach inst $chain {
      set scan_data [$inst findITerm SCD]
      set old_scan_net [$scan_data getNet]
      $scan_data disconnect
      $scan_data connect $previous
      # Placement may have buffered a flop's output for its own scan input.
      if {$old_scan_net ne "NULL" && $old_scan_net ne $previous} {
        remove_dangling $old_scan_net
      }
      set previous [output_net $inst]
      puts $table "$number\t$position\t[string map {\\ {}} [$inst getName]]\t$clock"
      incr position
    }

    # The scan output is the last flop gated by test_mode, so that it reads 0
    # in function mode as the RTL's tie does, whatever that flop holds.
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
    }
    set new_net [odb::dbNet_create $block "scan_out_chain_$number"]
    $out_port connect $new_net
    set gate [odb::dbInst_create $block [$database findMaster sg13g2_and2_1] "scan_out_gate_$number"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $new_net
    lassign [[lindex $chain end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    if {$old_net ne "NULL"} {
      remove_dangling $old_net
    }

    incr part
    set longest [expr {max($longest, [llength $chain])}]
    report_to 6_scan_stitch.rpt "chain $number on $clock: [llength $chain] flops"
  }
}
close $table

if {$longest > $scan_max_length} {
  report_to 6_scan_stitch.rpt "longest chain $longest flops, over $scan_max_length"
}

save_stage 6_scan_stitch
