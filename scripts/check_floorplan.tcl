# CHAIN COUNTS
set package [open [file join [file dirname [info script]] .. rtl ste_pkg.sv]]
set package_text [read $package]
close $package
foreach name {LANE_SCAN_CHAINS TOP_SCAN_CHAINS LANES} {
  if {![regexp "parameter int $name = (\\d+);" $package_text -> value]} {
    error "no $name in the package"
  }
  set chain_width($name) $value
}
set chain_width(SCAN_CHAINS) [expr {$chain_width(TOP_SCAN_CHAINS) + $chain_width(LANES) * $chain_width(LANE_SCAN_CHAINS)}]

# TARGETS
# The placed lane still carries a tie cell for each constant pin, which
# repair merges later, and lacks the clock tree and repair buffers, so it
# lies between 45% and 56% while the routed lane meets 53%.
set targets {
  ste_lane {
    aspect 1.5
    utilization {45.0 56.0}
    halo 10.0
    channel 80.0
    macros_flush west
    lane_gap {}
    signal_layer Metal5
    supply_layer TopMetal1
    chains LANE_SCAN_CHAINS
    bus_chains {}
    pin_sides {
      south {*}
    }
  }
  ste_top {
    aspect 2.0
    utilization {}
    halo 10.0
    channel 80.0
    macros_flush {}
    lane_gap 25.0
    signal_layer TopMetal1
    supply_layer TopMetal2
    chains SCAN_CHAINS
    bus_chains {7}
    pin_sides {
      west {s_axis_frame_* hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp clk_core hclk}
      east {m_axis_disp_*}
      south {test_mode scan_en scan_in* scan_out*}
    }
  }
}
set longest_chain 600
set tolerance_um 1.0

set level $::env(CHECK_LEVEL)
if {![dict exists $targets $level]} {
  puts "FAIL level: no targets for $level"
  exit 1
}
set target [dict get $targets $level]

# RESULTS
# A miss listed in the pending file under LEVEL_floorplan_ITEM is reported
# as open and does not fail the check. A listed item that passes fails, so
# that its row is removed.
set open_items {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {$pending_file ne "" && [file exists $pending_file]} {
  set pending [open $pending_file]
  foreach line [split [read $pending] \n] {
    if {[regexp "^${level}_floorplan_(\\w+)\\s" $line -> item]} {
      lappend open_items $item
    }
  }
  close $pending
}

set passed 0
set failed 0
set opened 0
proc result {item ok text} {
  set listed [expr {$item in $::open_items}]
  if {$ok && $listed} {
    incr ::failed
    puts "FAIL $item: $text, but ${::level}_floorplan_$item is still pending"
  } elseif {$ok} {
    incr ::passed
    puts "PASS $item: $text"
  } elseif {$listed} {
    incr ::opened
    puts "OPEN $item: $text"
  } else {
    incr ::failed
    puts "FAIL $item: $text"
  }
}

# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if {![file exists $::env(CHECK_DEF)]} {
  puts "FAIL layout: $::env(CHECK_DEF) does not exist"
  exit 1
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  format %.2f [expr {$value / $::units}]
}

# FLOW SETTINGS
# The flow keeps its routing layers and chain length in one shared file.
set ::env(LEVEL) [expr {$level eq "ste_lane" ? "lane" : "top"}]
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 1
}
source [file join [file dirname [info script]] .. flow common.tcl]

# OUTLINE
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $units}]
set core_height [expr {[$core dy] / $units}]
set aspect [expr {$core_width / $core_height}]
set wanted [dict get $target aspect]
result outline [expr {abs($aspect - $wanted) <= 0.01 * $wanted}] \
  [format "core %.1f x %.1f um, %.3f:1 against %.1f:1" $core_width $core_height $aspect $wanted]

# UTILIZATION
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set range [dict get $target utilization]
if {[llength $range]} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  lassign $range low high
  result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), target %.0f%% to %.0f%%" \
      $utilization $cell_area $macro_area $low $high]
}

# MACRO PIN EDGES
# Each macro has its signal pins along one edge. The side that they face in
# the die, and their span along it, come from the placed pins.
proc outline_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc pin_side {inst} {
  lassign [outline_of $inst] x0 y0 x1 y1
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] == $y0} {
      dict lappend sides south [$box xMin] [$box xMax]
    } elseif {[$box yMax] == $y1} {
      dict lappend sides north [$box xMin] [$box xMax]
    } elseif {[$box xMin] == $x0} {
      dict lappend sides west [$box yMin] [$box yMax]
    } elseif {[$box xMax] == $x1} {
      dict lappend sides east [$box yMin] [$box yMax]
    }
  }
  set best none
  set span {0 0}
  dict for {side ends} $sides {
    if {$best eq "none" || [llength $ends] > [llength [dict get $sides $best]]} {
      set best $side
      set span [list [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends]]
    }
  }
  list $best {*}$span
}

# Free distance from a macro's pin edge to the core edge or to the next
# macro across its pin span.
proc channel_in_front {inst side low high} {
  lassign [outline_of $inst] x0 y0 x1 y1
  set core $::core
  switch $side {
    south { set free [expr {$y0 - [$core yMin]}] }
    north { set free [expr {[$core yMax] - $y1}] }
    west { set free [expr {$x0 - [$core xMin]}] }
    east { set free [expr {[$core xMax] - $x1}] }
    default { return 0 }
  }
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    lassign [outline_of $other] u0 v0 u1 v1
    switch $side {
      south { if {$u1 > $low && $u0 < $high && $v1 <= $y0} { set free [expr {min($free, $y0 - $v1)}] } }
      north { if {$u1 > $low && $u0 < $high && $v0 >= $y1} { set free [expr {min($free, $v0 - $y1)}] } }
      west { if {$v1 > $low && $v0 < $high && $u1 <= $x0} { set free [expr {min($free, $x0 - $u1)}] } }
      east { if {$v1 > $low && $v0 < $high && $u0 >= $x1} { set free [expr {min($free, $u0 - $x1)}] } }
    }
  }
  return $free
}

# MACRO ORIENTATION
set channel [expr {[dict get $target channel] * $units}]
set slack [expr {$tolerance_um * $units}]
set faults {}
foreach inst $macros {
  lassign [pin_side $inst] side low high
  set free [channel_in_front $inst $side $low $high]
  if {$free < $channel} {
    lappend faults "[$inst getName] ([$inst getOrient]) faces $side with [um $free] um free"
  }
  if {[dict get $target macros_flush] eq "west"} {
    lassign [outline_of $inst] x0 y0 x1 y1
    set edges {}
    if {abs($x0 - [$core xMin]) <= $slack} { lappend edges west }
    if {abs($y1 - [$core yMax]) <= $slack} { lappend edges north }
    if {abs($y0 - [$core yMin]) <= $slack} { lappend edges south }
    if {"west" ni $edges || ("north" ni $edges && "south" ni $edges)} {
      lappend faults "[$inst getName] is not flush with the west edge and the north or south edge"
    } elseif {("north" in $edges && $side ne "south") || ("south" in $edges && $side ne "north")} {
      lappend faults "[$inst getName] on the [lindex $edges 1] edge faces $side"
    }
  }
}
result orientation [expr {[llength $macros] > 0 && ![llength $faults]}] \
  [expr {[llength $macros] ? ([llength $faults] ? [join $faults {; }] : "[llength $macros] macros face [um $channel] um or more of free core") : "no macros"}]

# LANE GAPS
set gap_limit [dict get $target lane_gap]
if {$gap_limit ne ""} {
  set lanes [lmap inst $macros { expr {[[$inst getMaster] getName] eq "ste_lane" ? $inst : [continue]} }]
  set widest 0
  set pairs 0
  foreach a $lanes {
    foreach b $lanes {
      lassign [outline_of $a] x0 y0 x1 y1
      lassign [outline_of $b] u0 v0 u1 v1
      if {$u0 >= $x1 && $v1 > $y0 && $v0 < $y1} {
        incr pairs
        set widest [expr {max($widest, $u0 - $x1)}]
      }
    }
  }
  result lane_gap [expr {[llength $lanes] == 4 && $pairs == 2 && $widest <= $gap_limit * $units}] \
    "[llength $lanes] lanes, $pairs side by side, widest gap [um $widest] um against $gap_limit um"
}

# KEEP-OUTS
# Rows stop a halo short of every macro, so that no cell can be legalized
# into the pin access area.
set halo [expr {[dict get $target halo] * $units}]
set intruders {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    lassign [outline_of $inst] x0 y0 x1 y1
    if {[$box xMax] > $x0 - $halo && [$box xMin] < $x1 + $halo && [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
      lappend intruders "[$row getName] within the halo of [$inst getName]"
    }
  }
}
result keep_out [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "rows in a macro halo: [join [lrange $intruders 0 4] {; }]" : "no row within [um $halo] um of a macro"}]

# PIN SIDES
proc side_of {bterm} {
  set die [$::block getDieArea]
  set box [$bterm getBBox]
  set near $::slack
  if {[$box yMin] - [$die yMin] <= $near} { return south }
  if {[$die yMax] - [$box yMax] <= $near} { return north }
  if {[$box xMin] - [$die xMin] <= $near} { return west }
  if {[$die xMax] - [$box xMax] <= $near} { return east }
  return inside
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set port [regsub {\[.*} $name {}]
  set wanted ""
  foreach {side patterns} [dict get $target pin_sides] {
    foreach pattern $patterns {
      if {[string match $pattern $port] && $wanted eq ""} {
        set wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    continue
  }
  incr checked
  set side [expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? "unplaced" : [side_of $bterm]}]
  if {$side ne $wanted} {
    lappend misplaced "$name on $side, not $wanted"
  }
}
if {$level eq "ste_lane" && [llength $macros]} {
  set lower [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros] 0]
  set east_of [[$lower getBBox] xMax]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [[$bterm getBBox] xMin] < $east_of} {
      lappend misplaced "[$bterm getName] lies west of [um $east_of] um, under the lower buffer"
    }
  }
}
result pins [expr {$checked > 0 && ![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "pins off their edge: [join [lrange $misplaced 0 5] {; }]" : "$checked pins on their edges"}]

# ROUTING LAYERS
proc layer_number {name} {
  [$::tech findLayer $name] getRoutingLevel
}
set signal_top [dict get $target signal_layer]
set supply_top [dict get $target supply_layer]
set faults {}

set flow_top [lindex [split $::signal_layers -] end]
if {$flow_top ne $signal_top} {
  lappend faults "the flow routes signals up to $flow_top"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
      if {[layer_number $layer] > [layer_number $limit]} {
        lappend faults "pin [$bterm getName] on $layer"
      }
    }
  }
}
set grid_top ""
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {$grid_top eq "" || [$layer getRoutingLevel] > [layer_number $grid_top]} {
        set grid_top [$layer getName]
      }
    }
  }
}
if {$grid_top ne $supply_top} {
  lappend faults [expr {$grid_top eq "" ? "no power grid" : "the grid's top layer is $grid_top"}]
}
result layers [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 5] {; }] : "signals up to $signal_top, grid up to $supply_top"}]

# SCAN CHAINS
# Registers, latches and clock gates are known by their clock pins.
proc is_register {master} {
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

# Net sinks, through buffers and inverters: {instance pin} pairs.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set outputs [lmap mterm [$master getMTerms] { expr {[$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]} }]
    set inputs [lmap mterm [$master getMTerms] { expr {[$mterm getIoType] eq "INPUT" ? $mterm : [continue]} }]
    if {![$master isBlock] && ![is_register $master] && [llength $outputs] == 1 && [llength $inputs] == 1} {
      set next [[$inst findITerm [[lindex $outputs 0] getName]] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[sinks $next]
      }
    } else {
      lappend found [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# Nets that reach an output port through buffers and inverters, and through
# at most one two-input gate (a scan output gated by test_mode).
proc nets_to_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set found {}
  set front [list [list [$bterm getNet] 0]]
  for {set step 0} {$step < 64 && [llength $front]} {incr step} {
    set next {}
    foreach entry $front {
      lassign $entry net gates
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isOutputSignal] || [$master isBlock] || [is_register $master]} {
          continue
        }
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]} }]
        if {[llength $inputs] == 1} {
          lappend next [list [lindex $inputs 0] $gates]
        } elseif {[llength $inputs] == 2 && !$gates} {
          foreach input $inputs {
            lappend next [list $input 1]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# The clock port behind a register, through buffers, inverters and clock gates.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL"} {
      set iterm [$cell findITerm CLK]
    } else {
      set iterm ""
      foreach candidate [$cell getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
        }
      }
      if {$iterm eq ""} {
        return none
      }
    }
  }
  return none
}

set chain_count $chain_width([dict get $target chains])
set own_chains [expr {$level eq "ste_lane" ? $chain_count : $chain_width(TOP_SCAN_CHAINS)}]
set lane_chains $chain_width(LANE_SCAN_CHAINS)
set on_chain [dict create]
set faults {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set finish "scan_out\[$chain\]"
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$start getNet]
  set ending [nets_to_port $finish]
  set length 0
  set domains {}
  set ended 0
  while {$net ne "NULL"} {
    if {$net in $ending} {
      set ended 1
      break
    }
    set next [lmap sink [sinks $net] { expr {[lindex $sink 1] eq "SCD" || [string match {scan_in*} [lindex $sink 1]] ? $sink : [continue]} }]
    if {[llength $next] != 1} {
      lappend faults "chain $chain splits or stops after $length flops"
      break
    }
    lassign [lindex $next 0] inst pin
    if {[[$inst getMaster] isBlock]} {
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      lappend domains [$inst getName]/$pin
      continue
    }
    if {[dict exists $on_chain [$inst getName]]} {
      lappend faults "chain $chain loops at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $chain
    incr length
    set root [clock_root $inst]
    if {$root ni $domains} {
      lappend domains $root
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$chain < $own_chains} {
    lappend lengths $length
  }
  if {!$ended} {
    lappend faults "chain $chain does not reach $finish"
  }
  if {$length > $longest_chain} {
    lappend faults "chain $chain holds $length flops"
  }
  if {$chain < $own_chains} {
    set wanted [expr {$chain in [dict get $target bus_chains] ? "hclk" : "clk_core"}]
    if {$domains ne [list $wanted] && !($length == 0 && $domains eq "")} {
      lappend faults "chain $chain runs on [join $domains {, }], not $wanted"
    }
  } else {
    set lane [expr {($chain - $own_chains) / $lane_chains}]
    set wanted [list u_lane$lane/scan_in\[[expr {($chain - $own_chains) % $lane_chains}]\]]
    if {$domains ne $wanted} {
      lappend faults "chain $chain passes [join $domains {, }], not $wanted"
    }
  }
}
set stray 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
    incr stray
  }
}
if {$stray} {
  lappend faults "$stray scan flops on no chain"
}
if {$scan_max_length > $longest_chain} {
  lappend faults "the flow allows chains of $scan_max_length flops"
}
if {![dict size $on_chain] && $level eq "ste_lane"} {
  lappend faults "no scan flop on any chain"
}
result chains [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 7] {; }] : "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops[expr {$chain_count > $own_chains ? ", [expr {$chain_count - $own_chains}] through the lanes" : ""}]"}]

# SYNCHRONIZER FIRST STAGES
# A first stage may feed only its second stage, so no chain may leave it
# for another flop or a port.
set stages 0
set faults {}
foreach inst [$block getInsts] {
  if {![string match *first_stage* [$inst getName]] || ![is_register [$inst getMaster]]} {
    continue
  }
  incr stages
  set net [[$inst findITerm Q] getNet]
  set loads [lsort -unique [lmap sink [sinks $net] { [lindex $sink 0] getName }]]
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    lappend faults "[$inst getName] feeds [join $loads {, }]"
  }
}
if {$level eq "ste_top" && !$stages} {
  lappend faults "no synchronizer first stage found"
}
result synchronizers [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 5] {; }] : ($stages ? "$stages first stages feed their second stage alone" : "no synchronizer at this level")}]

puts "check_floorplan $level: $passed of [expr {$passed + $failed + $opened}] targets met, $opened pending"
if {$failed} {
  exit 1
}
