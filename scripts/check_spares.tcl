source [file join [file dirname [info script]] check_results.tcl]

# LIMITS
set reach_limit 200.0
set tie_cells {tiehi {sg13g2_tiehi L_HI} tielo {sg13g2_tielo L_LO}}

# Each kind of a group: its masters, and the least and most a group holds.
set kinds {
  nand2 {{sg13g2_nand2_*} 1 {}}
  nor2 {{sg13g2_nor2_*} 1 {}}
  inverter {{sg13g2_inv_*} 1 {}}
  and_or_invert {{sg13g2_a21oi_* sg13g2_a22oi_*} 1 {}}
  or_and_invert {{sg13g2_o21ai_*} 1 {}}
  mux2 {{sg13g2_mux2_*} 1 {}}
  xor {{sg13g2_xor2_* sg13g2_xnor2_*} 1 {}}
  buffer {{sg13g2_buf_*} 1 {}}
  delay {{sg13g2_dlygate*} 1 {}}
  diode {{sg13g2_antennanp} 1 {}}
  scan_flop {{sg13g2_sdfrbpq_*} 2 2}
}

# RESULTS
# The result file holds the item lines and then one figure a line.
set level [input SPARES_LEVEL]
if {$level ni {ste_lane ste_top}} {
  puts "FAIL inputs: SPARES_LEVEL is '$level', not ste_lane or ste_top"
  exit 1
}
set result_path [input SPARES_RESULT]
if {$result_path eq ""} {
  puts "FAIL inputs_$level: SPARES_RESULT is not set"
  exit 1
}
file delete -force $result_path
set records {}

proc record {name value} {
  lappend ::records [list $name $value]
}

proc finish {} {
  file mkdir [file dirname $::result_path]
  set channel [open $::result_path w]
  puts $channel [join $::result_lines \n]
  foreach line $::records {
    puts $channel [join $line]
  }
  close $channel
  set failed [dict get $::result_counts FAIL]
  puts "check_spares $::level: [dict get $::result_counts PASS] of [llength $::result_lines] items met, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# INPUTS
set files {SPARES_DEF SPARES_LEFS SPARES_LIBS SPARES_CHAINS}
if {[input SPARES_CASE] ne ""} {
  lappend files SPARES_CASE
}
set missing [missing_inputs $files]
if {[llength $missing]} {
  result FAIL inputs_$level "missing [join $missing {, }]"
  finish
}

foreach lef [input SPARES_LEFS] {
  read_lef $lef
}
foreach lib [input SPARES_LIBS] {
  read_liberty $lib
}
read_def [input SPARES_DEF]
set block [ord::get_db_block]
set database [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]

# The flow's scan port names.
set ::env(LEVEL) [expr {$level eq "ste_lane" ? "lane" : "top"}]
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 1
}
source [file join [file dirname [info script]] .. flow common.tcl]

# CELLS
proc plain {name} {
  string map {\\ {}} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}
}

proc spare_group {name} {
  if {[regexp {^spare_g(\d{2,})_} $name -> group]} {
    return $group
  }
  return ""
}

proc spare_groups {} {
  set groups [dict create]
  foreach inst [$::block getInsts] {
    set group [spare_group [plain [$inst getName]]]
    if {$group ne ""} {
      dict lappend groups $group $inst
    }
  }
  return $groups
}

# A group's centre is the mean of its cells' centres.
proc group_centre {members} {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}

# An antenna diode that repair put on a net is no load.
proc is_load {iterm} {
  expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"}
}

proc loads {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} {
      incr count
    }
  }
  return $count
}

proc in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [loads [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

# BAD CASE
# A case's change is made in memory before the checks. A case that cannot
# be applied fails without naming an item.
proc case_fail {text} {
  puts "FAIL case: $text"
  exit 1
}

proc replace_flop {name master_name} {
  set inst NULL
  foreach candidate [$::block getInsts] {
    if {[plain [$candidate getName]] eq $name} {
      set inst $candidate
    }
  }
  set master [$::database findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    case_fail "no instance $name or no master $master_name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial] || $pin in {SCD SCE}} {
      continue
    }
    if {[$master findMTerm $pin] eq "NULL"} {
      case_fail "$master_name has no pin $pin"
    }
    lappend connections $pin [$iterm getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set old_master [[$inst getMaster] getName]
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $::block $master $inst_name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  puts "case: $name made $master_name from $old_master, with [join [dict keys $connections] {, }]"
}

proc drop_groups_east_of {limit} {
  set dropped {}
  dict for {group members} [spare_groups] {
    if {[lindex [group_centre $members] 0] > $limit} {
      lappend dropped "$group ([llength $members] cells)"
      foreach inst $members {
        odb::dbInst_destroy $inst
      }
    }
  }
  if {![llength $dropped]} {
    case_fail "no spare group lies east of $limit um"
  }
  puts "case: dropped groups [join $dropped {, }]"
}

if {[input SPARES_CASE] ne ""} {
  set channel [open [input SPARES_CASE]]
  set lines [split [read $channel] \n]
  close $channel
  set settings [dict create]
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {![regexp {^(level|flop|master|drop_groups_east_of)\s+(\S+)$} $line -> key value]} {
      case_fail "unread line '$line'"
    }
    dict set settings $key $value
  }
  if {![dict exists $settings level] || [dict get $settings level] ne $level} {
    case_fail "the case is not for $level"
  }
  if {[dict exists $settings flop] && [dict exists $settings master]} {
    replace_flop [dict get $settings flop] [dict get $settings master]
  } elseif {[dict exists $settings drop_groups_east_of] && [string is double -strict [dict get $settings drop_groups_east_of]]} {
    drop_groups_east_of [dict get $settings drop_groups_east_of]
  } else {
    case_fail "the case gives neither a flop and its master nor a group rule"
  }
}

# REGISTERS
# The timer's registers and latches, less the clock gates. A spare flop is
# exempt while its outputs drive nothing.
set functional [dict create]
set exempt [dict create]
set spare_registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  set name [plain [$inst getName]]
  if {[string match spare_* $name]} {
    lappend spare_registers $inst
  }
  if {[string match spare_* $name] && ![in_use $inst]} {
    dict set exempt $name $inst
  } else {
    dict set functional $name $inst
  }
}
if {![dict size $functional]} {
  result FAIL inputs_$level "no register in [input SPARES_DEF] with [input SPARES_LIBS]"
  finish
}

# CHAIN TABLE
set chains [dict create]
set table [open [input SPARES_CHAINS]]
set header [gets $table]
set unread 0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 0]]} {
    incr unread
    continue
  }
  dict lappend chains [lindex $fields 0] [lindex $fields 2]
}
close $table
if {$header ne "chain\tposition\tinstance\tclock" || $unread || ![dict size $chains]} {
  result FAIL inputs_$level "[input SPARES_CHAINS] is no chain table ($unread lines unread)"
  finish
}

# CHAIN TRACE
# Each chain is traced back from its scan output through buffers, delay
# cells, inverters and the test_mode gate, as detailed placement traces it.
# Inverters are counted, since they must come in pairs.
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none {} $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![regexp {^sg13g2_(buf|dlygate|and2)} $master]} {
      return [list pin $driver $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
  list none {} $inversions
}

set faults {}
dict for {chain names} $chains {
  set port [$block findBTerm "$scan_output_port\[$chain\]"]
  if {$port eq "NULL"} {
    lappend faults "chain $chain has no port $scan_output_port\[$chain\]"
    continue
  }
  set traced {}
  set odd 0
  lassign [source_of [$port getNet]] kind found inversions
  while {$kind eq "pin" && [[$found getMTerm] getName] eq "Q" && [llength $traced] <= [llength $names]} {
    set odd [expr {$odd || $inversions % 2}]
    set inst [$found getInst]
    set traced [linsert $traced 0 [plain [$inst getName]]]
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} {
      set kind flop
      set found [plain [$inst getName]]
      break
    }
    lassign [source_of [$scan_data getNet]] kind found inversions
  }
  set odd [expr {$odd || $inversions % 2}]
  if {$kind eq "pin"} {
    set found "[plain [[$found getInst] getName]]/[[$found getMTerm] getName]"
  }
  if {$kind ne "port" || $found ne "$scan_input_port\[$chain\]" || $traced ne $names || $odd} {
    lappend faults "chain $chain traced [llength $traced] of [llength $names] flops back to $kind $found"
  }
}

# SCAN INPUTS
set tabled [dict create]
dict for {chain names} $chains {
  foreach name $names {
    dict set tabled $name $chain
  }
}
set enable_sources [dict create]
set no_scan {}
set off_table {}
foreach {name inst} $functional {
  set scan_data [$inst findITerm SCD]
  set scan_enable [$inst findITerm SCE]
  if {$scan_data eq "NULL" || $scan_enable eq "NULL"} {
    lappend no_scan "$name ([[$inst getMaster] getName])"
    continue
  }
  set enable_net [$scan_enable getNet]
  if {![dict exists $enable_sources $enable_net]} {
    dict set enable_sources $enable_net [source_of $enable_net]
  }
  lassign [dict get $enable_sources $enable_net] kind found inversions
  if {$kind ne "port" || $found ne $scan_enable_port || $inversions % 2} {
    lappend no_scan "$name (SCE not on $scan_enable_port)"
  } elseif {![dict exists $tabled $name]} {
    lappend off_table $name
  }
}
set spares_tabled [lmap name [dict keys $exempt] { expr {[dict exists $tabled $name] ? $name : [continue]} }]
set unknown [lmap name [dict keys $tabled] { expr {[dict exists $functional $name] || [dict exists $exempt $name] ? [continue] : $name} }]

if {[llength $no_scan]} {
  lappend faults "[llength $no_scan] functional flops without a scan input, such as [join [lrange $no_scan 0 4] {, }]"
}
if {[llength $off_table]} {
  lappend faults "[llength $off_table] functional flops on no chain, such as [join [lrange $off_table 0 4] {, }]"
}
if {[llength $spares_tabled]} {
  lappend faults "[llength $spares_tabled] unused spare flops in the chain table, such as [join [lrange $spares_tabled 0 4] {, }]"
}
if {[llength $unknown]} {
  lappend faults "[llength $unknown] table entries that are no flop of the layout, such as [join [lrange $unknown 0 4] {, }]"
}
set chained [expr {[dict size $functional] - [llength $no_scan] - [llength $off_table]}]
result [verdict [expr {![llength $faults]}]] scan_chains_$level [expr {[llength $faults] ? [join $faults {; }] : \
  "[dict size $functional] functional flops, each with a scan input and on one of [dict size $chains] chains traced from input to output;\
  [dict size $exempt] unused spare flops exempt and on no chain"}]
record functional_flops [dict size $functional]
record chained_flops $chained
record spare_flops_exempt [dict size $exempt]
record chains [dict size $chains]

# SPARE GROUPS
proc kind_of {master_name} {
  dict for {kind rule} $::kinds {
    foreach pattern [lindex $rule 0] {
      if {[string match $pattern $master_name]} {
        return $kind
      }
    }
  }
  return other
}

set groups [spare_groups]
set faults {}
set misnamed {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[string match spare_* $name] && [spare_group $name] eq ""} {
    lappend misnamed $name
  }
}
if {[llength $misnamed]} {
  lappend faults "[llength $misnamed] spare cells outside the group naming, such as [join [lrange $misnamed 0 2] {, }]"
}

# Tie nets by group and level.
set tie_group [dict create]
set tie_level [dict create]
dict for {group members} $groups {
  foreach {tie rule} $tie_cells {
    lassign $rule master_name pin
    set inst [$block findInst spare_g${group}_$tie]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
      lappend faults "group $group has no $master_name named spare_g${group}_$tie"
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set tie_group $net $group
      dict set tie_level $net $tie
    }
  }
}

# Each group's mix, ties and use. Clock pins are tied low.
set every_kind [concat [dict keys $kinds] tie other]
set totals [dict create]
foreach kind $every_kind {
  dict set totals $kind 0
}
set used {}
set untied {}
set strays {}
set spare_area 0.0
puts [format "%-6s %6s %18s  %s" group cells "centre (um)" kinds]
dict for {group members} $groups {
  set counts [dict create]
  foreach kind $every_kind {
    dict set counts $kind 0
  }
  foreach inst $members {
    set spare_area [expr {$spare_area + [area $inst]}]
    set name [plain [$inst getName]]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      dict incr counts tie
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          lappend strays "$name drives a port"
        }
        foreach load [$net getITerms] {
          if {[is_load $load] && [spare_group [plain [[$load getInst] getName]]] ne $group} {
            lappend strays "$name drives [plain [[$load getInst] getName]]"
          }
        }
      }
      continue
    }
    dict incr counts [kind_of [[$inst getMaster] getName]]
    if {[in_use $inst]} {
      lappend used $name
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $tie_group $net] || [dict get $tie_group $net] ne $group} {
        lappend untied "$name/$pin"
      } elseif {$pin eq "CLK" && [dict get $tie_level $net] ne "tielo"} {
        lappend untied "$name/$pin (not on tielo)"
      }
    }
  }
  set short {}
  dict for {kind rule} $kinds {
    lassign $rule patterns least most
    set count [dict get $counts $kind]
    if {$count < $least || ($most ne "" && $count > $most)} {
      lappend short "$kind $count"
    }
  }
  if {[dict get $counts tie] != 2} {
    lappend short "tie cells [dict get $counts tie]"
  }
  if {[llength $short]} {
    lappend faults "group $group holds [join $short {, }]"
  }
  dict for {kind count} $counts {
    dict incr totals $kind $count
  }
  lassign [group_centre $members] x y
  puts [format "%-6s %6d %18s  %s" $group [llength $members] [format "%.1f, %.1f" $x $y] \
    [join [lmap {kind count} $counts { expr {$count ? "$kind $count" : [continue]} }] {, }]]
}

set plain_spares [lmap inst $spare_registers {
  expr {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] ? [continue] : "[plain [$inst getName]] ([[$inst getMaster] getName])"}
}]

# Standard-cell area with spares, without fill, decap and blocks.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
    set cell_area [expr {$cell_area + [area $inst]}]
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]

if {![dict size $groups]} {
  lappend faults "no spare group"
}
if {[llength $untied]} {
  lappend faults "[llength $untied] spare input pins not on their group's tie cells, such as [join [lrange $untied 0 4] {, }]"
}
if {[llength $strays]} {
  lappend faults "[llength $strays] loads of spare tie cells outside their group, such as [join [lrange $strays 0 2] {, }]"
}
if {[llength $used]} {
  lappend faults "[llength $used] spares in use, such as [join [lrange $used 0 4] {, }]"
}
if {[llength $plain_spares]} {
  lappend faults "[llength $plain_spares] spare registers that are not scan flops, such as [join [lrange $plain_spares 0 2] {, }]"
}
set spare_cells [tcl::mathop::+ {*}[dict values $totals]]
set by_kind [join [lmap {kind count} $totals { expr {$count ? "$kind $count" : [continue]} }] {, }]
set summary [format "%d groups, %d cells%s, %d in use; %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  [dict size $groups] $spare_cells [expr {$spare_cells ? " ($by_kind)" : ""}] [llength $used] $spare_area $share $cell_area]
result [verdict [expr {![llength $faults]}]] spare_groups_$level \
  [expr {[llength $faults] ? "[join $faults {; }]; $summary" : $summary}]
record spare_groups [dict size $groups]
record spare_cells $spare_cells
dict for {kind count} $totals {
  record spare_$kind $count
}
record spares_in_use [llength $used]
record spare_area_um2 [format %.1f $spare_area]
record cell_area_um2 [format %.1f $cell_area]
record spare_area_percent [format %.2f $share]

# REACH
# From each register's centre to the nearest group's centre.
if {![dict size $groups]} {
  result FAIL spare_reach_$level "no spare group for [dict size $functional] registers"
  finish
}
set centres [dict create]
dict for {group members} $groups {
  dict set centres $group [group_centre $members]
}
set farthest -1.0
set total 0.0
foreach {name inst} $functional {
  lassign [centre $inst] x y
  set nearest 1e30
  dict for {group point} $centres {
    lassign $point group_x group_y
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
      set manhattan [expr {abs($x - $group_x) + abs($y - $group_y)}]
    }
  }
  set total [expr {$total + $nearest}]
  if {$nearest > $farthest} {
    set farthest $nearest
    set worst [list $name $nearest_group $manhattan]
  }
}
lassign $worst register group manhattan
set mean [expr {$total / [dict size $functional]}]
result [verdict [expr {$farthest <= $reach_limit}]] spare_reach_$level \
  [format "largest %.1f um against %.0f um, from %s to group %s (Manhattan %.1f um); mean %.1f um over %d registers and %d groups" \
    $farthest $reach_limit $register $group $manhattan $mean [dict size $functional] [dict size $centres]]
record reach_largest_um [format %.1f $farthest]
record reach_largest_manhattan_um [format %.1f $manhattan]
record reach_register $register
record reach_group $group
record reach_mean_um [format %.1f $mean]

finish
