source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# ANTENNA ECO
# The stricter reading of the kit's antenna deck counts a diode on a layer
# only where it joins the gate's net at that layer or below. It reads each
# gate's cumulative ratio from this level's own GDS, the top's with the
# lanes merged in. A gate at or over the limit gets a diode beside its pin
# (the deck prints a tenth, so 180.0 may lie just over), the touched nets
# are routed again by an incremental round, the slew, capacitance and hold
# misses of the new routes are repaired, and the ratios are read again.
# Gates inside a lane are the lane's stage's and are only listed here. No
# repair or hold fix may follow this stage.

load_stage_corners 12_fill
set_macro_hold_margin
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit $::env(ANTENNA_LIMIT)
set max_rounds 3
set eco_dir $::env(RESULTS_DIR)/13_antenna_eco
file delete -force $eco_dir
file mkdir $eco_dir
set report 13_antenna_eco.rpt
file delete -force $::env(RESULTS_DIR)/$report
set top_layer [lindex [split $::signal_layers -] 1]

# RATIOS FROM THE GDS
# The database is written as DEF, merged with the cells', memories' and
# lanes' layouts as the flow's GDS step does, and run through the stricter
# deck, which lists every gate at or over the floor. A run that writes no
# table stops the stage.
set gate_floor 100
proc measure_ratios {name} {
  set def $::eco_dir/$name.def
  set gds $::eco_dir/$name.gds
  write_def $def
  set start [clock seconds]
  exec klayout -zz -r $::env(FLOW_DIR)/gds_merge.py -rd def_file=$def -rd gds_out=$gds \
    -rd design=$::env(DESIGN) -rd technology=$::env(KLAYOUT_TECH) -rd layer_map=$::env(GDS_LAYER_MAP) \
    -rd lefs=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)]] \
    -rd cell_gds=$::env(CELL_GDS_FILES) -rd block_gds=$::env(BLOCK_GDS_FILES) \
    -rd allow_empty=$::env(SRAM_EMPTY_CELLS) > $::eco_dir/${name}_gds.log 2>@1
  set table $::eco_dir/${name}_gates.tsv
  file delete -force $table
  # The check exits 1 when a gate is over the limit, which is what this
  # stage reads; only a missing table is an error here.
  catch {
    exec python3 $::env(ANTENNA_SCRIPT) --limit $::limit --kit-deck $::env(KIT_ANTENNA_DECK) \
      --gds $gds --top $::env(DESIGN) --out-dir $::eco_dir/${name}_deck --threads $::env(THREADS) \
      --gates $table --gate-floor $::gate_floor > $::eco_dir/${name}_deck.out 2>@1
  }
  if {![file exists $table]} {
    error "the antenna deck wrote no gate table for $name, see $::eco_dir/${name}_deck.out"
  }
  set gates {}
  set channel [open $table]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string match "ratio*" $line]} {
      continue
    }
    lassign [split $line \t] ratio layer layer_ratio x1 y1 x2 y2
    lappend gates [list $ratio $layer $layer_ratio $x1 $y1 $x2 $y2]
  }
  close $channel
  file delete -force $gds
  report_to $::report "$name: [llength $gates] gates at or over $::gate_floor,\
    worst [expr {[llength $gates] ? [lindex $gates 0 0] : {under the floor}}],\
    deck and merge [expr {[clock seconds] - $start}] s"
  return $gates
}

# GATES TO PINS
# A gate of the table is the channel under a polysilicon finger, in
# microns. Its cell is the instance whose outline holds the gate's centre.
# The kit's cell and memory layouts give each input pin's channels, and the
# centre, taken back into the cell's own frame, falls in one of them.
# Instances are binned on a 20 um grid for the look-up.
set macro_gds [lsearch -all -inline -not -exact $::env(CELL_GDS_FILES) $::env(CELL_GDS)]
exec klayout -zz -r $::env(CELL_GATES_SCRIPT) -rd gds=$::env(CELL_GDS) -rd macro_gds=$macro_gds \
  -rd out=$eco_dir/cell_gates.tsv \
  > $eco_dir/cell_gates.log 2>@1
array set channels {}
set channel [open $eco_dir/cell_gates.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] master pin x1 y1 x2 y2
  lappend channels($master) [list $pin [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
    [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
}
close $channel

set bin [expr {20 * $units}]
array set bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      lappend bins($bx,$by) $inst
    }
  }
}

proc channel_pin {inst x y} {
  set master [[$inst getMaster] getName]
  if {![info exists ::channels($master)]} {
    return ""
  }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {set cx [expr {$x - [$box xMin]}]; set cy [expr {$y - [$box yMin]}]}
    MX {set cx [expr {$x - [$box xMin]}]; set cy [expr {[$box yMax] - $y}]}
    MY {set cx [expr {[$box xMax] - $x}]; set cy [expr {$y - [$box yMin]}]}
    R180 {set cx [expr {[$box xMax] - $x}]; set cy [expr {[$box yMax] - $y}]}
    default {return ""}
  }
  foreach entry $::channels($master) {
    lassign $entry pin x1 y1 x2 y2
    if {$cx >= $x1 - 5 && $cx <= $x2 + 5 && $cy >= $y1 - 5 && $cy <= $y2 + 5} {
      return $pin
    }
  }
  return ""
}

proc layer_length {net layer} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set last ""
    }
    if {$op ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_POINT]} {
      if {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set last ""
      }
      continue
    }
    if {[catch {lassign [$decoder getPoint] x y}]} {
      set last ""
      continue
    }
    set current [$decoder getLayer]
    if {$last ne "" && $current ne "NULL" && [$current getName] eq $layer} {
      lassign $last lx ly
      set length [expr {$length + abs($x - $lx) + abs($y - $ly)}]
    }
    set last [list $x $y]
  }
  return $length
}

proc gate_pin {gate} {
  lassign $gate ratio layer layer_ratio x1 y1 x2 y2
  set x [expr {round(($x1 + $x2) / 2.0 * $::units)}]
  set y [expr {round(($y1 + $y2) / 2.0 * $::units)}]
  set key [expr {$x / $::bin}],[expr {$y / $::bin}]
  if {![info exists ::bins($key)]} {
    return [list NULL NULL none]
  }
  foreach inst $::bins($key) {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set pin [channel_pin $inst $x $y]
    if {$pin ne ""} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        return [list $inst NULL none]
      }
      return [list $inst $iterm channel]
    }
    if {[info exists ::channels([[$inst getMaster] getName])] && ![[$inst getMaster] isBlock]} {
      return [list $inst NULL none]
    }
    # A memory gate that its table does not hold is tried at the nearest input
    # pin first. Where a diode there left the gate's ratio as it was, the
    # next round takes, of the pins not tried, the one whose net carries the
    # most wire on the layer that the deck names as the gate's worst.
    set key "[$inst getName] $x1 $y1"
    set tried [expr {[info exists ::tried($key)] ? $::tried($key) : {}}]
    set best NULL
    if {![llength $tried]} {
      set best_distance 1e18
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [$iterm getBBox]
        set dx [expr {max([$pin xMin] - $x, $x - [$pin xMax], 0)}]
        set dy [expr {max([$pin yMin] - $y, $y - [$pin yMax], 0)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $best_distance} {
          set best $iterm
          set best_distance $distance
        }
      }
      set how nearest
    } else {
      set worst_layer [dict get {m1_ratio Metal1 m2_ratio Metal2 m3_ratio Metal3 m4_ratio Metal4 m5_ratio Metal5
        tm1_ratio TopMetal1 tm2_ratio TopMetal2} $layer]
      set best_length 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
            || [[$iterm getMTerm] getName] in $tried} {
          continue
        }
        set length [layer_length [$iterm getNet] $worst_layer]
        if {$length > $best_length} {
          set best $iterm
          set best_length $length
        }
      }
      set how "wire on $worst_layer"
    }
    if {$best ne "NULL"} {
      lappend ::tried($key) [[$best getMTerm] getName]
    }
    return [list $inst $best $how]
  }
  return [list NULL NULL none]
}

# LAYER OF A JOIN
# The lowest routing layer of the net's wire at an instance's pin: the
# layers of the wire's points that lie on the pin's outline, grown by
# 0.2 um, or none where the wire has no point there.
proc join_layer {net iterm} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set pin [$iterm getBBox]
  set grow [expr {round(0.2 * $::units)}]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lowest ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_POINT \
                  $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      continue
    }
    if {[catch {lassign [$decoder getPoint] x y}]} {
      continue
    }
    if {$x < [$pin xMin] - $grow || $x > [$pin xMax] + $grow || $y < [$pin yMin] - $grow || $y > [$pin yMax] + $grow} {
      continue
    }
    set layers [list [$decoder getLayer]]
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[$decoder getTechVia] getBottomLayer]
    }
    foreach layer $layers {
      if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        continue
      }
      if {$lowest eq "" || [$layer getRoutingLevel] < [$lowest getRoutingLevel]} {
        set lowest $layer
      }
    }
  }
  return [expr {$lowest eq "" ? "none" : [$lowest getName]}]
}

# PLAIN FILL
# Decap is LOCKED and stays; only the plain fill makes room for diodes.
proc remove_plain_fill {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
    }
  }
}

# ONE ROUND
# Fillers out, an incremental global route around the new diodes, the old
# cells held where they stand while the diodes are legalised, the touched
# nets' wires destroyed, a detailed route, and the fill back in. A diode is
# placed beside its gate's pin in the gate's row; one diode of a round serves
# every gate of its net within 10 um. The touched nets are routed from
# Metal2 up: a run of Metal1 joins the gate below the diode's join and kept
# a top gate at 184.4 through three rounds.
set lane_master [expr {[info exists ::env(LANE_MASTER)] ? $::env(LANE_MASTER) : ""}]
set diodes {}
proc repair_round {round gates} {
  set targets {}
  set touched {}
  set placed {}
  foreach gate $gates {
    if {[lindex $gate 0] < $::limit} {
      continue
    }
    lassign [gate_pin $gate] inst iterm how
    if {$inst eq "NULL" || $iterm eq "NULL"} {
      report_to $::report "round $round: no cell pin under the gate at [lrange $gate 3 6] um, ratio [lindex $gate 0]"
      continue
    }
    if {[[$inst getMaster] getName] eq $::lane_master} {
      report_to $::report "round $round: gate at [lrange $gate 3 6] um lies in lane [$inst getName],\
        ratio [lindex $gate 0]; the lane's own stage repairs it"
      continue
    }
    set net [$iterm getNet]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[info exists ::repaired($pin_name)] && $::repaired($pin_name) < $round} {
      report_to $::report "round $round: $pin_name has the diode of round $::repaired($pin_name)\
        and still reads [lindex $gate 0]; no second diode"
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set shared 0
    foreach entry $placed {
      lassign $entry other_net px py
      if {$other_net eq [$net getName] && abs($px - $x) + abs($py - $y) <= 10 * $::units} {
        set shared 1
        break
      }
    }
    if {$shared} {
      continue
    }
    lappend placed [list [$net getName] $x $y]
    set ::repaired($pin_name) $round
    lappend targets [list $inst $iterm $net $gate $x [lindex [$inst getLocation] 1] $how]
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
  if {![llength $targets]} {
    return 0
  }

  remove_plain_fill
  global_route -start_incremental
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set new {}
  foreach target $targets {
    lassign $target inst iterm net gate x y how
    set name [add_diode $net $x $y]
    lappend new $name
    lappend ::diodes [list $round $name $inst $iterm $net $gate $how]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer $::top_layer \
    -output_drc $::env(RESULTS_DIR)/13_antenna_eco_drc.rpt -verbose 1
  # A round's routes can run far from the ones they replace: in release 1.5's
  # top one net to three banks' A_BIST_WEN grew from 668 to 1,548 um and its
  # slew from 0.30 to 0.64 ns. The misses are mended on the extracted routes
  # before the fill goes back and the ratios are read again. The lane's
  # rounds have left no miss, and its layout stays as released.
  if {$::env(LEVEL) eq "top"} {
    repair_routed $::env(RCX_RULES) $::hold_margin
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  report_to $::report "round $round: [llength $new] diodes on [llength $touched] nets"
  return [llength $new]
}

# ROUNDS
set gates [measure_ratios before]
set history [list [list before $gates]]
for {set round 1} {$round <= $max_rounds} {incr round} {
  if {![repair_round $round $gates]} {
    break
  }
  set gates [measure_ratios round_$round]
  lappend history [list round_$round $gates]
}

# REPORT
# Each diode with its gate, net and the layers on which the net reaches the
# diode and the gate, and the gate's ratio before the diode and after the
# last round. A gate missing from the last table reads under the floor.
proc ratio_at {gates gate} {
  lassign $gate ratio layer layer_ratio x1 y1 x2 y2
  foreach other $gates {
    lassign $other r l lr ox1 oy1 ox2 oy2
    if {abs($ox1 - $x1) < 0.01 && abs($oy1 - $y1) < 0.01 && abs($ox2 - $x2) < 0.01 && abs($oy2 - $y2) < 0.01} {
      return $r
    }
  }
  return "<$::gate_floor"
}
report_to $report "diodes: [llength $diodes]"
report_to $report [join {round diode gate pin pin_from net worst_layer diode_join gate_join ratio_before ratio_after} \t]
foreach entry $diodes {
  lassign $entry round name inst iterm net gate how
  set diode [$block findInst $name]
  report_to $report [join [list $round $name [$inst getName] [[$iterm getMTerm] getName] $how [$net getName] \
    [lindex $gate 1] [join_layer $net [$diode findITerm A]] [join_layer $net $iterm] \
    [lindex $gate 0] [ratio_at $gates $gate]] \t]
}
set over 0
set worst 0
foreach gate $gates {
  if {[lindex $gate 0] >= $limit} {
    incr over
  }
  set worst [expr {max($worst, [lindex $gate 0])}]
}
report_to $report "gates at or over $limit after the last round: $over, worst ratio [format %.1f $worst]"
report_cell_figures 13_antenna_eco

# The database is saved ahead of extraction, which drops the router's
# patches from the database it works on.
save_stage 13_antenna_eco
extract_for_timing $::env(RCX_RULES)
report_corner_figures 13_antenna_eco
