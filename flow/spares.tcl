# SPARE CELLS
# Groups of unused cells for a metal-only change, created on the globally
# placed database and legalized with the other cells. Each group stands at a
# register of the placed logic, chosen so that every register of the level
# lies within spare_reach of a group. Inputs are tied through the group's
# own tie cells and outputs are left open.
#
# The flops' clock pins are tied low as well. A flop used by a later change
# takes its clock from the branch that its function needs, gated or not,
# and clocked spares in the bank channels and the column gap would stretch
# the ungated branch across the die.

set spare_reach 180.0
set spare_mix [dict get {
  lane {
    sg13g2_sdfrbpq_1 2 sg13g2_inv_1 3 sg13g2_a22oi_1 2 sg13g2_o21ai_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2
    sg13g2_a21oi_1 1 sg13g2_xnor2_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_buf_4 1
    sg13g2_dlygate4sd3_1 2 sg13g2_antennanp 2
  }
  top {
    sg13g2_sdfrbpq_1 2 sg13g2_inv_1 2 sg13g2_a22oi_1 2 sg13g2_o21ai_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2
    sg13g2_a21oi_1 1 sg13g2_nand4_1 1 sg13g2_xnor2_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1
    sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 2 sg13g2_antennanp 2
  }
} $::env(LEVEL)]
set spare_flop_pins_high {RESET_B}

proc spare_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend registers [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  }
  return $registers
}

# GROUP SITES
# A greedy cover of the registers: of every tenth register as a candidate,
# the one that reaches the most registers not yet served takes a group,
# until every register is served. Each site then moves to the register
# nearest the mean of those it serves, as long as the cover still holds.
proc nearest_distances {registers sites} {
  set distances {}
  set owners {}
  foreach register $registers {
    lassign $register x y
    set best 1e30
    set owner -1
    set index 0
    foreach site $sites {
      lassign $site sx sy
      set distance [expr {hypot($x - $sx, $y - $sy)}]
      if {$distance < $best} {
        set best $distance
        set owner $index
      }
      incr index
    }
    lappend distances $best
    lappend owners $owner
  }
  list $distances $owners
}

proc cover_sites {registers reach} {
  set candidates {}
  for {set index 0} {$index < [llength $registers]} {incr index 10} {
    lappend candidates $index
  }
  array set reaches {}
  foreach candidate $candidates {
    lassign [lindex $registers $candidate] cx cy
    set reaches($candidate) {}
    set index 0
    foreach register $registers {
      lassign $register x y
      if {hypot($x - $cx, $y - $cy) <= $reach} {
        lappend reaches($candidate) $index
      }
      incr index
    }
  }

  array set served {}
  set left [llength $registers]
  set sites {}
  while {$left > 0} {
    set best -1
    set best_count 0
    foreach candidate $candidates {
      set count 0
      foreach index $reaches($candidate) {
        if {![info exists served($index)]} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    if {$best < 0} {
      for {set best 0} {[info exists served($best)]} {incr best} {}
      lassign [lindex $registers $best] cx cy
      set reaches($best) {}
      set index 0
      foreach register $registers {
        lassign $register x y
        if {hypot($x - $cx, $y - $cy) <= $reach} {
          lappend reaches($best) $index
        }
        incr index
      }
    }
    foreach index $reaches($best) {
      if {![info exists served($index)]} {
        set served($index) 1
        incr left -1
      }
    }
    lappend sites [lindex $registers $best]
  }
  lassign [nearest_distances $registers $sites] distances owners

  set centred {}
  for {set site 0} {$site < [llength $sites]} {incr site} {
    set members {}
    foreach register $registers owner $owners {
      if {$owner == $site} {
        lappend members $register
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set middle [nearest_register $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    lappend centred [lindex $members $middle]
  }
  lassign [nearest_distances $registers $centred] distances owners
  if {[tcl::mathfunc::max {*}$distances] <= $reach} {
    return $centred
  }
  return $sites
}

proc nearest_register {registers x y} {
  set best 1e30
  set nearest 0
  set index 0
  foreach register $registers {
    lassign $register rx ry
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  return $nearest
}

# CREATION
proc tie_net {block group level} {
  set database [ord::get_db]
  set tie [odb::dbInst_create $block [$database findMaster sg13g2_tie$level] "spare_${group}_tie$level"]
  set net [odb::dbNet_create $block "spare_${group}_[expr {$level eq "hi" ? "high" : "low"}]"]
  [$tie findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]] connect $net
  return [list $tie $net]
}

proc create_spare_group {block group x y} {
  set database [ord::get_db]
  set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
  lassign [tie_net $block $group hi] high_tie high
  lassign [tie_net $block $group lo] low_tie low
  set cells [list $high_tie $low_tie]
  dict for {master_name count} $::spare_mix {
    set master [$database findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${group}_${master_name}_$index"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$mterm getName]
        $iterm connect [expr {$pin in $::spare_flop_pins_high ? $high : $low}]
      }
      lappend cells $inst
    }
  }

  # A small stack of rows around the site; detailed placement legalizes it.
  set offset 0
  foreach inst $cells {
    set row [expr {$offset % 4 - 2}]
    $inst setLocation [expr {$x + ($offset / 4) * 2 * $row_height}] [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    incr offset
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  return [llength $cells]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spare_sites [cover_sites [spare_registers $block] [expr {$spare_reach * $units}]]
set spare_cells 0
set group 0
foreach site [lsort -integer -index 0 [lsort -integer -index 1 $spare_sites]] {
  lassign $site x y
  incr spare_cells [create_spare_group $block [format g%02d $group] $x $y]
  incr group
}
global_connect
