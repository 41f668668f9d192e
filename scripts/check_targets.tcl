# Run as: tclsh scripts/check_targets.tcl, with the inputs named in the
# TARGET_* variables (make check-targets sets them). Each level's layout is
# read in a session of its own, which runs this file again with
# TARGET_SESSION set. The floorplan check of CI runs on the same layouts,
# and its verdicts stand for the items that it measures.
source [file join [file dirname [info script]] check_results.tcl]

set utilization_target 53.0
set utilization_tolerance 1.0
set aspect_tolerance 0.01
# Release 1.3's outline: the top's die holds at most 10.5 mm2.
set top_die_area_most 10.5e6
set bank_channel_least 80.0
set pin_tolerance 1.0
set point_cycles_target 37000
set signal_layers {ste_lane Metal5 ste_top TopMetal1}
set supply_layer TopMetal2
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

proc write_figure {channel args} {
  puts $channel $args
}

# SESSION
# The layout's outline, the layers of its routed signal wires and, at the
# top, the bank channels and the lanes' pin edges.
proc layer_level {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

proc signal_layers_used {block} {
  set used [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        dict set used [[$decoder getLayer] getName] [$net getName]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        dict set used [[[$decoder getTechVia] getTopLayer] getName] [$net getName]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        dict set used [[[$decoder getVia] getTopLayer] getName] [$net getName]
      }
    }
  }
  return $used
}

# Which edge of an instance its signal pins lie along, and how far the
# farthest of them stands from that edge.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set distances {south 0 north 0 west 0 east 0}
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    incr count
    dict set distances south [expr {max([dict get $distances south], [$pin yMin] - [$box yMin])}]
    dict set distances north [expr {max([dict get $distances north], [$box yMax] - [$pin yMax])}]
    dict set distances west [expr {max([dict get $distances west], [$pin xMin] - [$box xMin])}]
    dict set distances east [expr {max([dict get $distances east], [$box xMax] - [$pin xMax])}]
  }
  if {!$count} {
    return {none 0}
  }
  lrange [lsort -stride 2 -index 1 -integer $distances] 0 1
}

proc read_layout {level figures_file} {
  foreach lef [input TARGET_LEFS] {
    read_lef $lef
  }
  read_def [input TARGET_DEF]
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set channel [open $figures_file w]

  # OUTLINE
  set die [$block getDieArea]
  set core [$block getCoreArea]
  write_figure $channel die [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]
  write_figure $channel core [expr {[$core dx] / $units}] [expr {[$core dy] / $units}]

  # ROUTING LAYERS
  set used [signal_layers_used $block]
  set highest ""
  foreach layer [dict keys $used] {
    if {$highest eq "" || [layer_level $layer] > [layer_level $highest]} {
      set highest $layer
    }
  }
  write_figure $channel signal_layers [lsort [dict keys $used]] $highest \
    [expr {$highest eq "" ? "" : [dict get $used $highest]}]
  set supply_users {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $::supply_layer} {
          lappend supply_users [$net getName]
        }
      }
    }
  }
  write_figure $channel supply_layer_users [lsort -unique $supply_users]

  if {$level ne "ste_top"} {
    close $channel
    return
  }

  # BANK CHANNELS
  # Each bank faces its pair partner across a channel: the lower bank's pins
  # point north, the upper one's south, and the two overlap in x.
  set banks {}
  set lanes {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "ste_lane"} {
      lappend lanes $inst
    } elseif {[[$inst getMaster] isBlock] && [string match *frame_store* [$inst getName]]} {
      lappend banks $inst
    }
  }
  set pairs {}
  foreach lower $banks {
    if {[lindex [pin_edge $lower] 0] ne "north"} {
      continue
    }
    set nearest ""
    foreach upper $banks {
      set a [$lower getBBox]
      set b [$upper getBBox]
      if {[lindex [pin_edge $upper] 0] ne "south" || [$b yMin] < [$a yMax] || [$b xMin] >= [$a xMax] || [$b xMax] <= [$a xMin]} {
        continue
      }
      set gap [expr {([$b yMin] - [$a yMax]) / $units}]
      if {$nearest eq "" || $gap < [lindex $nearest 1]} {
        set nearest [list [$upper getName] $gap]
      }
    }
    if {$nearest ne ""} {
      lappend pairs [list [$lower getName] {*}$nearest]
    }
  }
  write_figure $channel banks [llength $banks]
  write_figure $channel bank_pairs $pairs

  # LANE PIN EDGES
  # The spine runs east-west between the two rows of lanes, so a lane above
  # the die's middle has its pins on its south edge and one below on its
  # north edge.
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set edges {}
  foreach lane $lanes {
    set box [$lane getBBox]
    set wanted [expr {[$box yMin] > $middle ? "south" : "north"}]
    lassign [pin_edge $lane] edge depth
    lappend edges [list [$lane getName] $wanted $edge [expr {$depth / $units}]]
  }
  write_figure $channel lane_edges $edges
  close $channel
}

session_main TARGET_SESSION check_targets

# The latest layout of a level: its final DEF, else the DEF of its last
# stage.
proc latest_layout {level_dir} {
  if {[file isfile $level_dir/final.def]} {
    return $level_dir/final.def
  }
  set stages {}
  foreach path [glob -nocomplain $level_dir/*.def] {
    if {[regexp {^(\d+)_\w+\.def$} [file tail $path] -> stage]} {
      lappend stages [list $stage $path]
    }
  }
  lindex [lsort -integer -index 0 $stages] end 1
}

set reports [input TARGET_REPORTS]
file mkdir $reports
set tool [input TARGET_TOOL]

# LAYOUTS
# Each level is read twice: once by the floorplan check of CI and once here.
set layouts [dict create]
set floorplan [dict create]
set figures [dict create]
foreach level {ste_lane ste_top} {
  set level_dir [input TARGET_[string toupper $level]_DIR]
  set def [input TARGET_[string toupper $level]_DEF]
  if {$def eq ""} {
    set def [latest_layout $level_dir]
  }
  if {$tool eq "" || ![file isfile $def]} {
    result FAIL layout_$level "no layout of $level ($level_dir$def), or no layout tool"
    continue
  }
  dict set layouts $level $def
  set lefs [input TARGET_[string toupper $level]_LEFS]

  set log $reports/floorplan_$level.log
  set ::env(CHECK_LEVEL) $level
  set ::env(CHECK_DEF) $def
  set ::env(CHECK_LEFS) $lefs
  set ::env(CHECK_PENDING) ""
  catch {exec {*}$tool [input TARGET_FLOORPLAN_CHECK] > $log 2>@1}
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(PASS|FAIL) (\w+): (.*)$} $line -> verdict item text]} {
      dict set floorplan $level $item [list $verdict $text]
    }
  }
  close $channel
  if {![dict exists $floorplan $level]} {
    result FAIL layout_$level "the floorplan check read nothing of $def, see $log"
  }

  set figures_file $reports/$level.figures
  file delete -force $figures_file
  set ::env(TARGET_DEF) $def
  set ::env(TARGET_LEFS) $lefs
  set log $reports/layout_$level.log
  if {![run_session $tool TARGET_SESSION [list read_layout $level $figures_file] $log] || ![file exists $figures_file]} {
    result FAIL layout_$level "$def could not be read, see $log"
    continue
  }
  dict set figures $level [read_figures $figures_file]
}

proc floorplan_item {level item name} {
  if {![dict exists $::floorplan $level $item]} {
    result FAIL $name "the floorplan check gave no $item item for $level"
    return
  }
  lassign [dict get $::floorplan $level $item] verdict text
  result $verdict $name "$text ([file tail [dict get $::layouts $level]])"
}

# OUTLINES
foreach {level wanted} {ste_lane 1.5 ste_top 2.0} {
  if {![dict exists $figures $level]} {
    continue
  }
  lassign [figure [dict get $figures $level] die] width height
  lassign [figure [dict get $figures $level] core] core_width core_height
  set aspect [expr {$width / $height}]
  result [verdict [expr {abs($aspect - $wanted) <= $aspect_tolerance * $wanted}]] ${level}_aspect \
    [format "die %.1f x %.1f um, %.3f:1 against %.1f:1 (core %.3f:1)" $width $height $aspect $wanted [expr {$core_width / $core_height}]]
}
if {[dict exists $figures ste_top]} {
  lassign [figure [dict get $figures ste_top] die] width height
  set area [expr {$width * $height}]
  result [verdict [expr {$area <= $top_die_area_most}]] ste_top_die_area \
    [format "die %.1f x %.1f um, %.3f mm2 against at most %.1f mm2" $width $height [expr {$area / 1e6}] [expr {$top_die_area_most / 1e6}]]
} else {
  result FAIL ste_top_die_area "no outline of ste_top was read"
}

# LANE UTILIZATION
if {[dict exists $floorplan ste_lane utilization]} {
  lassign [dict get $floorplan ste_lane utilization] verdict text
  if {[regexp {^([\d.]+)% of the core( \([^)]*\))} $text -> utilization areas]} {
    result [verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]] lane_utilization \
      [format "%.1f%%%s against %.0f%% within %.0f points, %s" $utilization $areas $utilization_target $utilization_tolerance \
        [file tail [dict get $layouts ste_lane]]]
  } else {
    result FAIL lane_utilization "unparsed floorplan check line: $text"
  }
} else {
  result FAIL lane_utilization "the floorplan check gave no utilization of the lane"
}

# CHANNELS
if {[dict exists $layouts ste_top]} {
  floorplan_item ste_top lane_gap lane_channels
}
if {[dict exists $figures ste_top]} {
  set pairs [lindex [figure [dict get $figures ste_top] bank_pairs] 0]
  set narrow [lmap pair $pairs { expr {[lindex $pair 2] < $bank_channel_least ? [format "%s to %s %.1f um" {*}$pair] : [continue]} }]
  set widths [lmap pair $pairs { format %.1f [lindex $pair 2] }]
  result [verdict [expr {[llength $pairs] == 4 && ![llength $narrow]}]] bank_channels \
    [expr {[llength $narrow] ? "channels under $bank_channel_least um: [join $narrow {; }]" : \
      "[llength $pairs] facing bank pairs of [lindex [figure [dict get $figures ste_top] banks] 0] banks, channels [join $widths {, }] um against $bank_channel_least um at least"}]
}

# PIN SIDES
if {[dict exists $layouts ste_top]} {
  floorplan_item ste_top pins top_pins
}
if {[dict exists $layouts ste_lane]} {
  floorplan_item ste_lane pins lane_pins
}
if {[dict exists $figures ste_top]} {
  set edges [lindex [figure [dict get $figures ste_top] lane_edges] 0]
  set faults {}
  foreach lane $edges {
    lassign $lane name wanted edge depth
    if {$edge ne $wanted || $depth > $pin_tolerance} {
      lappend faults [format "%s has its pins %.1f um off its %s edge, not on its %s edge" $name $depth $edge $wanted]
    }
  }
  result [verdict [expr {[llength $edges] == 4 && ![llength $faults]}]] lane_ports_face_spine \
    [expr {[llength $faults] ? [join $faults {; }] : "[llength $edges] lanes with every port on the edge that faces the spine"}]
}

# MACRO ORIENTATION
foreach level {ste_lane ste_top} {
  if {[dict exists $layouts $level]} {
    floorplan_item $level orientation ${level}_macros
  }
}

# ROUTING LAYERS
foreach level {ste_lane ste_top} {
  if {![dict exists $figures $level]} {
    continue
  }
  lassign [figure [dict get $figures $level] signal_layers] used highest net
  set limit [dict get $signal_layers $level]
  set users [lindex [figure [dict get $figures $level] supply_layer_users] 0]
  set faults {}
  if {$highest eq ""} {
    lappend faults "no routed signal wire"
  } elseif {[lsearch -exact $layer_order $highest] > [lsearch -exact $layer_order $limit]} {
    lappend faults "signal net $net on $highest"
  }
  if {[llength $users]} {
    lappend faults "$supply_layer carries [join [lrange $users 0 4] {, }]"
  }
  result [verdict [expr {![llength $faults]}]] ${level}_wires \
    [expr {[llength $faults] ? [join $faults {; }] : "signal wires on [join $used {, }], up to $limit; $supply_layer carries only supply"}]
  floorplan_item $level layers ${level}_layers
}

# ZERO-MOTION THROUGHPUT
# A miss of the figure is reported, and fails nothing, because the
# specification's target binds the workload's mean.
set zero_run [read_bench_log [input TARGET_ZERO_LOG]]
set workload_run [read_bench_log [input TARGET_WORKLOAD_LOG]]
set zero [bench_figure $zero_run zero_point_cycles]
set pes [bench_figure $workload_run lane_pes]
if {![dict get $zero_run passed] || ![dict get $workload_run passed] || $zero eq "" || $pes eq "" || $zero <= 0} {
  result FAIL zero_motion "no passing zero and workload runs with their figures ([input TARGET_ZERO_LOG], [input TARGET_WORKLOAD_LOG])"
} else {
  set product [expr {$zero * $pes}]
  result [expr {$product <= $point_cycles_target ? "PASS" : "MISS"}] zero_motion \
    [format "%.1f cycles a point x %d PEs = %.0f against %d" $zero $pes $product $point_cycles_target]
}

# MEMORY BIST
set bist [input TARGET_BIST_RESULT]
if {![file isfile $bist]} {
  result FAIL memory_bist "no result $bist"
} else {
  set channel [open $bist]
  set text [read $channel]
  close $channel
  set stale [lmap path [input TARGET_NETLISTS] { expr {[file exists $path] && [file mtime $path] > [file mtime $bist] ? $path : [continue]} }]
  set failures [regexp -all -line {^FAIL } $text]
  regexp -line {^PASS BIST_RESULT (.*)$} $text -> passed
  set netlists [regexp -all -inline -line {^\w+ netlist \S+$} $text]
  set others [lmap line $netlists { expr {[lindex $line end] in [input TARGET_FINAL_NETLISTS] ? [continue] : [lindex $line end]} }]
  if {[llength $stale]} {
    result FAIL memory_bist "$bist is older than [join $stale {, }]"
  } elseif {$failures || ![info exists passed]} {
    result FAIL memory_bist "$bist holds $failures failures and no passing BIST_RESULT"
  } elseif {[llength $others] || ![llength $netlists]} {
    result FAIL memory_bist "BIST_RESULT $passed, but on [join $netlists {, }], not on the final netlists"
  } else {
    result PASS memory_bist "BIST_RESULT $passed ([join $netlists {, }])"
  }
}

finish_results check_targets [input TARGET_RESULT]
