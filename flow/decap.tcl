# DECOUPLING CAPACITANCE
# The kit's decap cells are spacers, like fill, so they go in here, after
# the global-route stage's last legalization and ahead of detailed routing,
# which then routes around them. They are LOCKED, since any later
# legalization would move an unlocked one under routed wires, and the
# antenna stage removes plain fill only.
#
# Every free site run that takes a decap cell gets one. Away from the clock
# tree, every fourth decap cell in row order is taken out again, so that
# the routed repair and the antenna diodes find free sites near any pin.
# Within decap_anchor_reach of a clock gate or tree buffer, where current
# switches every cycle, the decap stays whole.
set decap_anchor_reach 15.0
set decap_reserve_step 4

# The placer fails on a run too short for any of its cells, so the two
# smallest plain fills close those and are taken out again at once.
set block [ord::get_db_block]
filler_placement [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_fill_2 sg13g2_fill_1}} {
    odb::dbInst_destroy $inst
  }
}

set units [$block getDbUnitsPerMicron]
set bin [expr {round(2 * $decap_anchor_reach * $units)}]
array set anchors {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend anchors([expr {$x / $bin}],[expr {$y / $bin}]) [list $x $y]
  }
}

proc near_anchor {x y} {
  set reach [expr {$::decap_anchor_reach * $::units}]
  set bx [expr {$x / $::bin}]
  set by [expr {$y / $::bin}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$bx + $dx}],[expr {$by + $dy}]
      if {![info exists ::anchors($key)]} {
        continue
      }
      foreach anchor $::anchors($key) {
        lassign $anchor ax ay
        if {hypot($x - $ax, $y - $ay) <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

set decaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(DECAP_CELLS)} {
    lassign [$inst getLocation] x y
    lappend decaps [list $y $x $inst]
  }
}
set placed [llength $decaps]
set count 0
set kept 0
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $decaps]] {
  lassign $entry y x inst
  if {![near_anchor $x $y] && [incr count] % $decap_reserve_step == 0} {
    odb::dbInst_destroy $inst
    continue
  }
  $inst setPlacementStatus LOCKED
  incr kept
}
global_connect

set decap_count [open $::env(RESULTS_DIR)/decap_count.txt w]
puts $decap_count $kept
close $decap_count
set anchor_count 0
foreach key [array names anchors] {
  incr anchor_count [llength $anchors($key)]
}
report_to 11_detail_route.rpt "decap cells: $kept of $placed kept, $anchor_count clock drivers as anchors"
