source $::env(FLOW_DIR)/common.tcl

read_libraries
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
set_wire_models

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# TIE CELLS
# Each constant pin gets a tie cell of its own, which placement then puts
# beside its load. They count in the area below.
repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 0 sg13g2_tielo/L_LO

# AREA AFTER SYNTHESIS
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}

# OUTLINE
# The core holds the cells at 53% together with the macros. The cells after
# synthesis grow by their scan twins (taken exactly from the netlist). The
# first routed lane showed no further growth: the clock tree, repair and
# antenna cells (about 4,100) weighed no more than the tie cells that repair
# merged, so no allowance is added:
#   core = (cells + scan + macros) / 0.53, width = 1.5 height
set utilization 0.53
set aspect 1.5
set tree_and_repair 0.0
set row_height 3.78
set site_width 0.48
set placed_area [expr {$cell_area * (1 + $tree_and_repair) + $scan_growth}]
set core_area [expr {($placed_area + $macro_area) / $utilization}]
set rows [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($aspect * $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

# A margin of whole sites and whole tracks keeps the cell grid on the tracks.
set margin_y [expr {2 * $row_height}]
set margin_x [expr {ceil($aspect * $margin_y / $site_width) * $site_width}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_flow_tracks
report_to 2_floorplan.rpt [format "cells %.0f um2, scan twins %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
report_to 2_floorplan.rpt [format "core %.2f x %.2f um (%d rows of %d sites), %.1f%% planned" \
  $core_width $core_height $rows $sites [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]

# WINDOW BUFFERS
# Buffer 0 lies along the north edge with its pins facing south, buffer 1
# along the south edge mirrored, both flush with the west edge. The engines
# then fill the band between the two pin edges.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 2} {
  error "expected two window buffers, found [llength $macros]"
}
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]
set north [lindex $macros 0]
set south [lindex $macros 1]
set macro_height [expr {double([[$north getMaster] getHeight]) / $units}]
set macro_width [expr {double([[$north getMaster] getWidth]) / $units}]
place_macro -macro_name [$north getName] -location [list $core_left [expr {$core_top - $macro_height}]] -orientation R0 -exact
place_macro -macro_name [$south getName] -location [list $core_left $core_bottom] -orientation MX -exact
foreach macro $macros {
  $macro setPlacementStatus FIRM
}

# Rows stop short of the macros; the halo leaves room for pin access.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# PORTS
# Every port faces the top's spine on the south edge, east of the lower
# buffer. Window inputs lie nearest the buffers, results furthest east.
set port_groups {
  window {win_*}
  clock {clk_core rst_core_n}
  result {res_*}
  test {bist_* test_mode scan_*}
}
set port_start [expr {$core_left + $macro_width + $halo}]
set port_count [llength [$block getBTerms]]
set x $port_start
set span [expr {$core_right - $port_start}]
foreach {group patterns} $port_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  set width [expr {$span * [llength $names] / $port_count}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.2f-%.2f" $x [expr {$x + $width}]]
  set x [expr {$x + $width}]
}
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks

# SUPPLIES
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VDD -power -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -power -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -inst_pattern {.*} -pin_pattern {^VSS!$}

save_stage 2_floorplan
