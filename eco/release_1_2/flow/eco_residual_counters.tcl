source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# ECO 1: RESIDUAL COUNTERS
# The released top's routed database after its antenna stage takes the
# cones that the patched synthesis changed or added. Every start cell stays
# where it is: new cells are placed near their connections, the new flops
# get leaf buffers of their own and join the nearest chain, and only the
# touched nets are repaired and routed again. The antenna stage follows.

read_corner_libraries {slow fast}
read_db $::env(ECO_START_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_models
estimate_like_extraction $::env(RCX_RULES)
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::signal_layers
set_macro_hold_margin

set block [ord::get_db_block]
set database [ord::get_db]
set units [$block getDbUnitsPerMicron]
set patch_dir $::env(ECO_PATCH_DIR)
set report 12_eco.rpt
file delete -force $::env(RESULTS_DIR)/$report
set top_layer [lindex [split $::signal_layers -] 1]

proc read_table {file} {
  set channel [open $file]
  gets $channel header
  set columns [split $header \t]
  set rows {}
  while {[gets $channel line] >= 0} {
    if {$line eq ""} {
      continue
    }
    set row {}
    foreach column $columns value [split $line \t] {
      dict set row $column $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

# The database keeps the brackets of a flattened name escaped, as the
# release's own cells have them, so that DEF and netlist readers take the
# name whole.
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc location_um {inst} {
  lassign [$inst getLocation] x y
  list [expr {double($x) / $::units}] [expr {double($y) / $::units}]
}

# START STATE
# Each start cell's place and master, to count what moved, was resized or
# was removed at the end.
set start {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
report_to $report "start: [dict size $start] cells other than fill"

remove_fillers
global_route -start_incremental

# TOUCHED NETS
# Every net that gains or loses a pin is routed again.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# EQUIVALENT NETS
# A leaf of a copied cone is a net of the start database: a flop's or a
# memory's output, or an input port. Repair has since put buffer trees on
# many of them, and a port drives only its input buffer, so a new load joins
# the net of that tree whose driver is nearest to it.
set buffer_masters {}
foreach master_name {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  lappend buffer_masters $master_name
}

proc buffer_tree {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $::buffer_masters} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
        lappend nets $output
        lappend queue $output
      }
    }
  }
  return $nets
}

proc is_port_net {net} {
  expr {[llength [$net getBTerms]] > 0}
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        return [list $x $y]
      }
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  list [$box xMin] [$box yMin]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} {
      incr loads
    }
  }
  return $loads
}

proc nearest_equivalent {net x y} {
  set best ""
  set best_distance 1e30
  foreach candidate [buffer_tree $net] {
    if {[is_port_net $candidate] || [load_count $candidate] >= 8} {
      continue
    }
    lassign [driver_location $candidate] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set tree [buffer_tree $net]
    set best [lindex $tree end]
  }
  return $best
}

# PATCH TABLES
# Written from the two synthesized netlists by the cone comparison.
set cells [read_table $patch_dir/cells.tsv]
set nets [read_table $patch_dir/nets.tsv]
set reconnects [read_table $patch_dir/reconnect.tsv]

# NEW NETS AND LEAVES
# A cone net is created. A leaf stays a reference to its start net until
# the loads are placed, and is then joined to the nearest net of its tree.
set net_of [dict create]
set leaf_of [dict create]
foreach row $nets {
  set name [dict get $row net]
  switch [dict get $row kind] {
    cone - new_register {
      set net [odb::dbNet_create $block [database_name $name]]
      if {$net eq "NULL"} {
        error "net $name exists in the start database"
      }
      dict set net_of $name $net
      touch $net
    }
    register - macro {
      set inst [find_inst [dict get $row driver_instance]]
      set net [[$inst findITerm [dict get $row driver_pin]] getNet]
      if {$net eq "NULL"} {
        error "[dict get $row driver_instance]/[dict get $row driver_pin] drives no net"
      }
      dict set leaf_of $name $net
    }
    port {
      set bterm [$block findBTerm [dict get $row driver_instance]]
      if {$bterm eq "NULL"} {
        error "no port [dict get $row driver_instance]"
      }
      dict set leaf_of $name [$bterm getNet]
    }
    constant {
      dict set leaf_of $name [list constant [dict get $row driver_pin]]
    }
    default {
      error "net $name of unknown kind [dict get $row kind]"
    }
  }
}

# NEW CELLS
# New flops take their scan twins, as the release's swap stage gave every
# flop, with the scan enable of the control block's flops.
set new_cells {}
set new_flops {}
foreach row $cells {
  set master_name [dict get $row master]
  set source [dict get $row source]
  set name [dict get $row instance]
  set flop [dict exists $scan_twins $master_name]
  if {$flop} {
    set master_name [dict get $scan_twins $master_name]
    set name $source
  }
  set master [$database findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set name [database_name $name]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists in the start database"
  }
  lappend new_cells $inst
  set is_new($name) 1
  if {$flop} {
    lappend new_flops $inst
  }
  dict set pins_of $name [dict get $row connections]
}
report_to $report "new cells: [llength $new_cells], of which flops: [llength $new_flops]"

# CONE NETS FIRST
# Pins on cone nets connect now. Pins on leaves connect after placement, and
# the clock pins of the new flops get their own leaf buffers below.
set leaf_pins {}
foreach inst $new_cells {
  foreach connection [dict get $pins_of [$inst getName]] {
    lassign [split $connection =] pin name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    if {$pin eq "CLK"} {
      continue
    }
    if {[dict exists $net_of $name]} {
      connect $iterm [dict get $net_of $name]
    } elseif {[dict exists $leaf_of $name]} {
      lappend leaf_pins [list $iterm $name]
    } else {
      error "[$inst getName]/$pin: net $name is in no table"
    }
  }
}

# RECONNECTION
# Each changed endpoint of the start database leaves its old cone for the
# new one. Endpoints on leaves are joined after placement too.
set endpoint_pins {}
foreach row $reconnects {
  set inst [find_inst [dict get $row instance]]
  set iterm [$inst findITerm [dict get $row pin]]
  if {$iterm eq "NULL"} {
    error "[dict get $row instance] has no pin [dict get $row pin]"
  }
  set name [dict get $row net]
  if {[dict exists $net_of $name]} {
    connect $iterm [dict get $net_of $name]
  } elseif {[dict exists $leaf_of $name]} {
    lappend leaf_pins [list $iterm $name]
  } else {
    error "[dict get $row instance]/[dict get $row pin]: net $name is in no table"
  }
  lappend endpoint_pins $iterm
}
report_to $report "changed endpoints joined to new cones: [llength $reconnects]"

# PLACEMENT
# A new cell goes to the mean of the start pins on its nets, and a cell
# with none to the mean of its placed neighbours, over a few passes. Every
# start cell is locked while the new ones are legalised.
proc pin_points {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set nets {}
    if {$net ne "NULL"} {
      lappend nets $net
    }
    foreach entry $::leaf_pins {
      lassign $entry leaf_iterm name
      if {$leaf_iterm eq $iterm} {
        set leaf [dict get $::leaf_of $name]
        if {[lindex $leaf 0] ne "constant"} {
          lappend nets $leaf
        }
      }
    }
    foreach net $nets {
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $placed $other_inst]} {
          lappend points [dict get $placed $other_inst]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
  }
  return $points
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && [$inst isPlaced]} {
    dict set placed $inst [$inst getLocation]
  }
}
set anchor [[find_inst [dict get [lindex $reconnects 0] instance]] getLocation]
for {set pass 0} {$pass < 4} {incr pass} {
  set guesses [dict create]
  foreach inst $new_cells {
    set points [pin_points $inst $placed]
    if {![llength $points]} {
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    dict set guesses $inst [list [expr {int($sx / [llength $points])}] [expr {int($sy / [llength $points])}]]
  }
  foreach inst $new_cells {
    if {[dict exists $guesses $inst]} {
      dict set placed $inst [dict get $guesses $inst]
    } elseif {![dict exists $placed $inst]} {
      dict set placed $inst $anchor
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $placed $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# LEAVES
# Now that the new loads have places, each joins the nearest net of its
# leaf's buffer tree. A constant gets a tie cell of its own beside the load.
set ties 0
foreach entry $leaf_pins {
  lassign $entry iterm name
  set leaf [dict get $leaf_of $name]
  lassign [[$iterm getInst] getLocation] x y
  if {[lindex $leaf 0] eq "constant"} {
    set master_name [expr {[lindex $leaf 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [$database findMaster $master_name] eco1_tie_[incr ties]]
    set net [odb::dbNet_create $block eco1_tie_net_$ties]
    [$tie findITerm [expr {[lindex $leaf 1] ? "L_HI" : "L_LO"}]] connect $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend new_cells $tie
    set is_new([$tie getName]) 1
    connect $iterm $net
  } else {
    connect $iterm [nearest_equivalent $leaf $x $y]
  }
}

# RESET AND SCAN ENABLE OF THE NEW FLOPS
# The patched netlist joins each new flop's reset to the core reset
# synchronizer, which the leaves above have already resolved to the nearest
# net of its tree. The scan enable joins the tree of the scan_en port.
set enable_root [[$block findBTerm $scan_enable_port] getNet]
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  connect [$inst findITerm SCE] [nearest_equivalent $enable_root $x $y]
}

# SWEEP
# Once every new load has its net, a start cell whose outputs drive nothing
# served only the replaced logic, and goes, with its output nets. Diodes on
# such nets go too. Flops, memories, lanes and cells on a held port net stay.
proc live_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} {
      return 1
    }
  }
  return 0
}

set removed {}
set swept 1
while {$swept} {
  set dead_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [info exists is_new([$inst getName])]} {
      continue
    }
    set outputs 0
    set dead 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        set dead 0
        break
      }
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [live_loads $net]} {
        set dead 0
        break
      }
    }
    if {$dead && $outputs} {
      lappend dead_cells [$inst getName]
    }
  }
  set swept [llength $dead_cells]
  foreach name $dead_cells {
    set inst [$block findInst $name]
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        touch [$iterm getNet]
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      foreach iterm [$net getITerms] {
        set diode [$iterm getInst]
        lappend removed [list [$diode getName] [[$diode getMaster] getName]]
        odb::dbInst_destroy $diode
      }
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}
report_to $report "cells removed by the sweep: [llength $removed]"

# CLOCK LEAVES
# The tree's leaves hold eight sinks, the fanout limit, so the new flops
# get leaf buffers of their own, the master of their neighbours' leaves, in
# groups of eight at most. Each is driven from the nearest net one level
# above the leaves of the same tree, that of a changed flop of their block,
# that has a free load.
set block_prefix [lindex [split [[lindex $new_flops 0] getName] .] 0]
set reference ""
foreach row $reconnects {
  if {[string match $block_prefix.* [dict get $row instance]]} {
    set reference [find_inst [dict get $row instance]]
    break
  }
}
if {$reference eq ""} {
  error "no changed flop of $block_prefix to take the clock from"
}
set reference_clock [[$reference findITerm CLK] getNet]
set leaf_driver ""
foreach iterm [$reference_clock getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_driver [$iterm getInst]
  }
}
if {$leaf_driver eq ""} {
  error "the clock net [$reference_clock getName] has no driver"
}
set leaf_master [$leaf_driver getMaster]
set tree_root $reference_clock
while {1} {
  set driver ""
  foreach iterm [$tree_root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ni $buffer_masters} {
    break
  }
  set tree_root [[$driver findITerm A] getNet]
}

# Branch nets: nets of the tree that drive leaf buffers.
set branches {}
foreach net [buffer_tree $tree_root] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $buffer_masters} {
      continue
    }
    set below [[$inst findITerm X] getNet]
    set sinks 0
    foreach load [$below getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend branches $net
      break
    }
  }
}
report_to $report "clock tree from [$tree_root getName]: [llength $branches] branch nets above its leaves"

set order [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $new_flops]
set group_count [expr {([llength $order] + 7) / 8}]
set group_size [expr {([llength $order] + $group_count - 1) / $group_count}]
set clock_buffers {}
for {set group 0} {$group < $group_count} {incr group} {
  set members [lrange $order [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
  set sx 0.0
  set sy 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set x [expr {int($sx / [llength $members])}]
  set y [expr {int($sy / [llength $members])}]
  set best ""
  set best_distance 1e30
  foreach net $branches {
    if {[load_count $net] >= 8} {
      continue
    }
    lassign [driver_location $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no branch of [$tree_root getName] has a free load"
  }
  set buffer [odb::dbInst_create $block $leaf_master eco1_clkbuf_leaf_$group]
  set leaf_net [odb::dbNet_create $block eco1_clknet_leaf_$group]
  $leaf_net setSigType CLOCK
  connect [$buffer findITerm A] $best
  connect [$buffer findITerm X] $leaf_net
  foreach inst $members {
    connect [$inst findITerm CLK] $leaf_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  set is_new([$buffer getName]) 1
  lappend clock_buffers [list [$buffer getName] [$best getName] [llength $members] \
    [format %.1f [expr {double($best_distance) / $units}]]]
}
foreach entry $clock_buffers {
  report_to $report "clock leaf [lindex $entry 0] on branch [lindex $entry 1]: [lindex $entry 2] flops,\
    [lindex $entry 3] um from the branch's driver"
}

# SCAN CHAIN
# The new flops go, as one run ordered by place, between the two successive
# flops of the release's clk_core chains that lie nearest to them. The first
# takes the scan input of the later flop, which reads the run's last output.
set chain_rows [read_table $::env(ECO_START_CHAINS)]
set sx 0.0
set sy 0.0
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set sx [expr {$sx + $x}]
  set sy [expr {$sy + $y}]
}
set cx [expr {$sx / [llength $new_flops]}]
set cy [expr {$sy / [llength $new_flops]}]
set best ""
set best_distance 1e30
set previous ""
foreach row $chain_rows {
  if {$previous ne "" && [dict get $previous chain] eq [dict get $row chain] && [dict get $row clock] eq "clk_core"} {
    lassign [[find_inst [dict get $previous instance]] getLocation] ax ay
    lassign [[find_inst [dict get $row instance]] getLocation] bx by
    set distance [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $cx) + abs($by - $cy)}]
    if {$distance < $best_distance} {
      set best [list $previous $row]
      set best_distance $distance
    }
  }
  set previous $row
}
lassign $best before after
set later [find_inst [dict get $after instance]]
set scan_input [[$later findITerm SCD] getNet]
set run [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by ? 1 : 0))}
}}} $new_flops]
lassign [[find_inst [dict get $before instance]] getLocation] bx by
lassign [$later getLocation] ax ay
lassign [[lindex $run 0] getLocation] fx fy
lassign [[lindex $run end] getLocation] lx ly
if {abs($fx - $bx) + abs($fy - $by) + abs($lx - $ax) + abs($ly - $ay) >
    abs($lx - $bx) + abs($ly - $by) + abs($fx - $ax) + abs($fy - $ay)} {
  set run [lreverse $run]
}
set input $scan_input
foreach inst $run {
  connect [$inst findITerm SCD] $input
  set input [[$inst findITerm Q] getNet]
}
connect [$later findITerm SCD] $input

set chain [dict get $after chain]
set table [open $::env(RESULTS_DIR)/6_scan_chains.tsv w]
puts $table [join {chain position instance clock} \t]
set position 0
set last_chain ""
foreach row $chain_rows {
  if {[dict get $row chain] ne $last_chain} {
    set position 0
    set last_chain [dict get $row chain]
  }
  if {$row eq $after} {
    foreach inst $run {
      puts $table [join [list $chain $position [string map {\\[ [ \\] ]} [$inst getName]] clk_core] \t]
      report_to $report "scan: [$inst getName] on chain $chain at position $position"
      incr position
    }
  }
  puts $table [join [list [dict get $row chain] $position [dict get $row instance] [dict get $row clock]] \t]
  incr position
}
close $table

# LEGALISATION
# Only the new cells move: every start cell is locked meanwhile.
set held {}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
global_connect

# REPAIR OF THE TOUCHED NETS
# Every other net and every start cell is held, so repair can only size the
# new cells and buffer the touched nets. The limits and margins are the
# release's global-route stage's.
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] || [$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
report_to $report "placed, before repair"
report_corner_figures 12_eco
set before_repair [llength [$block getInsts]]
repair_design -cap_margin 25 -slew_margin 20
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set repaired [expr {[llength [$block getInsts]] - $before_repair}]
report_to $report "cells added by repair: $repaired"
# Repair may also have taken out new buffers, so the new cells are read again.
set new_cells {}
array unset is_new
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend new_cells $inst
    set is_new([$inst getName]) 1
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# ROUTING
# The touched nets lose their wires and are routed again, from Metal2 up,
# as the antenna stage routes.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer $top_layer \
  -output_drc $::env(RESULTS_DIR)/12_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# REPORT
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master_name]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added [list $name $master_name {*}[location_um $inst]]
    continue
  }
  lassign [dict get $start $name] x y orient old_master
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
  if {$master_name ne $old_master} {
    lappend resized [list $name $old_master $master_name]
  }
}
set removed_names {}
foreach name [dict keys $start] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_names $name
  }
}
report_to $report "cells added: [llength $added]"
report_to $report "cells removed: [llength $removed_names]"
report_to $report "cells resized: [llength $resized]"
report_to $report "cells moved: [llength $moved]"
report_to $report "nets rerouted: [llength $rerouted]"
foreach entry $added {
  report_to $report [join [list added {*}$entry] \t]
}
foreach entry $removed {
  report_to $report [join [list removed {*}$entry] \t]
}
foreach entry $resized {
  report_to $report [join [list resized {*}$entry] \t]
}
foreach name $moved {
  report_to $report [join [list moved $name] \t]
}
foreach name $rerouted {
  report_to $report [join [list rerouted $name] \t]
}
if {[llength $moved]} {
  error "[llength $moved] start cells moved, such as [lindex $moved 0]"
}
report_cell_figures 12_eco

# The database is saved ahead of extraction, as in the release's stages.
save_stage 12_fill
extract_for_timing $::env(RCX_RULES)
report_corner_figures 12_eco
