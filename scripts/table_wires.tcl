# Counts the wires that must pass the point table, from a placed database of
# the top: at cuts across the spine along the table's width, each signal
# net whose pins lie on both sides of the cut, split into the table's own
# nets and the nets that pass it. The lanes cover the rest of the die's
# height at the table, so every such net crosses the cut in the spine.
# Run in the layout tool with WIRES_LEFS (technology LEF first), WIRES_DB
# (a stage database from global placement on) and WIRES_OUT.
foreach lef $::env(WIRES_LEFS) {
  read_lef $lef
}
read_db $::env(WIRES_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set table ""
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "ste_lane"} {
    lappend lanes $inst
  } elseif {[string match u_point_table* [$inst getName]]} {
    set table $inst
  }
}
if {$table eq "" || [llength $lanes] != 4} {
  error "no point table or not four lanes in $::env(WIRES_DB)"
}
set box [$table getBBox]
set table_x0 [$box xMin]
set table_x1 [$box xMax]
# The spine: between the lane rows, at the table's x.
set spine_y0 0
set spine_y1 [[$block getDieArea] yMax]
foreach lane $lanes {
  set lane_box [$lane getBBox]
  if {[$lane_box xMin] <= $table_x0 && [$lane_box xMax] >= $table_x1} {
    if {[$lane_box yMax] <= [$box yMin]} {
      set spine_y0 [expr {max($spine_y0, [$lane_box yMax])}]
    } else {
      set spine_y1 [expr {min($spine_y1, [$lane_box yMin])}]
    }
  }
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  set own 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $table} {
      set own 1
    }
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set pin [$bterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  lappend nets [list [lindex $xs 0] [lindex $xs end] $own]
}

set out [open $::env(WIRES_OUT) w]
puts $out [format "point table x %.2f to %.2f um, spine y %.2f to %.2f um (%.2f um high)" \
  [expr {double($table_x0) / $units}] [expr {double($table_x1) / $units}] \
  [expr {double($spine_y0) / $units}] [expr {double($spine_y1) / $units}] [expr {double($spine_y1 - $spine_y0) / $units}]]
puts $out "cut_um table_nets passing_nets total"
set step [expr {($table_x1 - $table_x0) / 8}]
for {set i 0} {$i <= 8} {incr i} {
  set x [expr {$table_x0 + $i * $step}]
  set counts {0 0}
  foreach entry $nets {
    lassign $entry low high own
    if {$low < $x && $high > $x} {
      lset counts $own [expr {[lindex $counts $own] + 1}]
    }
  }
  puts $out [format "%.1f %d %d %d" [expr {double($x) / $units}] [lindex $counts 1] [lindex $counts 0] \
    [expr {[lindex $counts 0] + [lindex $counts 1]}]]
}
# Nets that span the whole table: the passing wires of the plan's count.
set spanning 0
foreach entry $nets {
  lassign $entry low high own
  if {!$own && $low < $table_x0 && $high > $table_x1} {
    incr spanning
  }
}
puts $out "passing nets that span the whole table: $spanning"
close $out
