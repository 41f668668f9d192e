source $::env(FLOW_DIR)/common.tcl

read_libraries
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
set_wire_models

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# TIE CELLS
repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 0 sg13g2_tielo/L_LO

# MACROS BY QUERY
set lanes {}
set banks {}
set tables {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  } elseif {[$master getName] eq "ste_lane"} {
    lappend lanes $inst
  } elseif {[string match *frame_store* [$inst getName]]} {
    lappend banks $inst
  } else {
    lappend tables $inst
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set lanes [lsort -command $by_name $lanes]
set banks [lsort -command $by_name $banks]
if {[llength $lanes] != 4 || [llength $banks] != 8 || [llength $tables] != 1} {
  error "expected 4 lanes, 8 banks and a point table, found [llength $lanes], [llength $banks], [llength $tables]"
}
proc size_of {inst units} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
}
lassign [size_of [lindex $lanes 0] $units] lane_width lane_height
lassign [size_of [lindex $banks 0] $units] bank_width bank_height
set table [lindex $tables 0]
# The point table lies in the spine in front of the lower window buffers of
# lanes 0 and 2, whose facing edges carry no port there: its west end is at
# the spine's west end. Its pins face lane 0 across a channel that carries
# the wires passing the table, on Metal3 and Metal5, with Metal5 over the
# table between the grid's straps; its back keeps only the halo to lane 2.
# The channel is sized from the wires counted across the spine along the
# table (scripts/table_wires.tcl): about 370 at its west end, of which about
# 335 pass it. An 80 um channel left global route 70 to 100 tracks short
# there, and 100 um routes. A manufacturing-grid step on each side keeps
# both whole after the table is snapped.
set spine_channel 100.0
set halo 10.0
set spine_least [expr {$bank_height + $spine_channel + $halo + 2 * 0.42}]

# OUTLINE
# Height: two lanes and the spine between them, or the bank column of four
# facing pairs with 80 um channels and a gap at mid height for the west
# pins, whichever is taller. Width: twice the height, with side margins
# twice the top and bottom ones so that the core is 2:1 too. The strip
# between the column and the lanes takes what is left. The spine holds the
# point table with its channel at its west end, and east of it the
# accumulator, drift and output logic, towards the east pins.
#
# The margins hold the supply ring, 28 um from the core's edge (two 10 um
# rails with 8 um of offset and space between them, laid out in the grid
# stage), and the pins at the die's edge below it on
# Metal2 to Metal5: eight rows (30.24 um) top and bottom leave 2.24 um
# outside the ring, and the sides take twice that.
set row_height 3.78
set site_width 0.48
set margin_y [expr {8 * $row_height}]
set margin_x [expr {ceil(2 * $margin_y / $site_width) * $site_width}]
set channel_least 80.0
set column_gap_least 150.0
set lane_gap [expr {52 * $site_width}]
set core_height [expr {max(2 * $lane_height + $spine_least, 8 * $bank_height + 4 * $channel_least + $column_gap_least)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {2 * $die_height}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_flow_tracks

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set spine_bottom [expr {$core_bottom + $lane_height}]
set spine_top [expr {$core_top - $lane_height}]
set lanes_left [expr {$core_right - 2 * $lane_width - $lane_gap}]
set strip_left [expr {$core_left + $bank_width}]
set strip_width [expr {$lanes_left - $strip_left}]
report_to 2_floorplan.rpt [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
report_to 2_floorplan.rpt [format "spine %.2f um high, strip %.2f um wide, top cells %.0f um2" \
  [expr {$spine_top - $spine_bottom}] $strip_width $cell_area]
if {$strip_width < 2 * $halo} {
  error "no room for the strip between the bank column and the lanes"
}

# LANES
# Lanes 0 and 1 lie north of the spine with their ports facing south, lanes
# 2 and 3 south of it mirrored so that their ports face north. Each pair
# stands 25 um apart, flush with the east edge of the core.
proc snap {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}
foreach inst $lanes position {0 1 0 1} north {1 1 0 0} {
  set x [snap [expr {$lanes_left + $position * ($lane_width + $lane_gap)}] $site_width]
  if {$north} {
    place_macro -macro_name [$inst getName] -location [list $x [snap [expr {$core_top - $lane_height}] 0.42]] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX -exact
  }
}

# BANK COLUMN
# Four facing pairs along the west edge: the lower bank of each pair is
# mirrored so that its pins face up, across the channel, to the upper bank's.
# Pairs 0 and 1 sit below the mid-height gap, pairs 2 and 3 above it.
# The gap takes the height beyond the channels' 100 um: it holds the west
# pins and the gather's bank multiplexers, which draw the outputs of all
# eight banks. With 152 um channels and a 150 um gap, the gap's horizontal
# tracks ran 2,000 short at global route.
set column_free [expr {$core_height - 8 * $bank_height}]
set pair_gap $halo
set channel 100.0
set column_gap [expr {$column_free - 4 * $channel - 3 * $pair_gap}]
if {$column_gap < $column_gap_least} {
  error [format "column gap of %.2f um, less than %.2f" $column_gap $column_gap_least]
}
set pair_height [expr {2 * $bank_height + $channel + $pair_gap}]
foreach {lower upper} $banks pair {0 1 2 3} {
  set y [expr {$core_bottom + $pair * $pair_height + ($pair >= 2 ? $column_gap : 0)}]
  place_macro -macro_name [$lower getName] -location [list $core_left [snap $y 0.42]] -orientation MX -exact
  place_macro -macro_name [$upper getName] -location [list $core_left [snap [expr {$y + $bank_height + $channel}] 0.42]] -orientation R0 -exact
}

set gap_bottom [expr {$core_bottom + 2 * $pair_height}]
set gap_top [expr {$gap_bottom + $column_gap}]
report_to 2_floorplan.rpt [format "bank channels %.2f um, column gap %.2f to %.2f um" $channel $gap_bottom $gap_top]

# POINT TABLE
# West end at lane 0's west edge, so that the table spans the lane's lower
# window buffer and ends where its ports begin; pins facing north across
# the channel to lane 0, back on lane 2's halo. The wires from the strip
# to lanes 1 and 3 pass it as they would pass a table further east, but
# the results of lanes 0 and 2 reach the accumulator without passing it.
set table_left [snap $lanes_left $site_width]
set table_bottom [snap [expr {$spine_top - $spine_channel - $bank_height}] 0.42]
set table_top [expr {$table_bottom + $bank_height}]
if {$table_bottom - $spine_bottom < $halo} {
  error [format "point table %.2f um from lane 2, less than the %.2f um halo" [expr {$table_bottom - $spine_bottom}] $halo]
}
place_macro -macro_name [$table getName] -location [list $table_left $table_bottom] -orientation MX -exact
report_to 2_floorplan.rpt [format "point table at %.2f, %.2f um: channel %.2f um to lane 0, %.2f um to lane 2" \
  $table_left $table_bottom [expr {$spine_top - $table_top}] [expr {$table_bottom - $spine_bottom}]]

foreach inst [concat $lanes $banks $tables] {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# PORTS
# Frame stream, bus, clocks and resets enter on the west edge through the
# column's gap, the displacement stream leaves on the east edge at the
# spine, and the test ports sit on the south edge below the strip.
set west {clk_core hclk rst_core_n hresetn s_axis_frame_* hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}
set east {m_axis_disp_*}
set south {test_mode scan_en scan_in* scan_out*}
set placed {}
foreach {patterns region} [list \
    $west [format "left:%.2f-%.2f" [expr {$gap_bottom + $halo}] [expr {$gap_top - $halo}]] \
    $east [format "right:%.2f-%.2f" [expr {$spine_bottom + $halo}] [expr {$spine_top - $halo}]] \
    $south [format "bottom:%.2f-%.2f" [expr {$strip_left + $halo}] [expr {$lanes_left - $halo}]]] {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region $region
  set placed [concat $placed $names]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no edge"
  }
}
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# SUPPLIES
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VDD -power -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -power -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -inst_pattern {.*} -pin_pattern {^VSS!$}

save_stage 2_floorplan
