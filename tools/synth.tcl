# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
# The first library sets the time unit, so the macros' views come last.
foreach file $::env(SYNTH_MACRO_LIBS) {
  read_liberty $file
}
set_dont_use $::env(SYNTH_DONT_USE)

# Without the technology LEF the library's wire load model is taken, which
# doubles the buffering of a large block in this kit.
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(SC_LEF) $::env(SYNTH_MACRO_LEFS)]

# DESIGN RULES
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)
set_register_policy keep
set_keep_registers

# SOURCES
set options [list -top $::env(DESIGN)]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# SYNTHESIS
synthesize
report_results > $::env(OUT_DIR)/1_synth_results.txt
report_cell_usage -flat > $::env(OUT_DIR)/1_synth_cells.txt
write_netlist $::env(OUT_DIR)/1_synth.v.partial

# CELL COUNT
# Buffers and ties are counted apart, since placement rebuilds the buffer trees.
set total_count 0
set total_area 0.0
set logic_count 0
set logic_area 0.0
set flop_count 0
set macro_count 0
set macro_area 0.0
set box_count 0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  set master [get_property $cell ref_name]
  if {$area eq ""} {
    incr box_count
    continue
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr total_count
  set total_area [expr {$total_area + $area}]
  if {[string match *df* $master]} {
    incr flop_count
  }
  if {[get_property $cell is_buffer] || [string match *tie* $master]} {
    continue
  }
  incr logic_count
  set logic_area [expr {$logic_area + $area}]
}
set report [open $::env(OUT_DIR)/1_synth_area.txt w]
puts $report [format "%-26s %8s %12s" "" cells area_um2]
puts $report [format "%-26s %8d %12.1f" "standard cells" $total_count $total_area]
puts $report [format "%-26s %8d %12.1f" "without buffers and ties" $logic_count $logic_area]
puts $report [format "%-26s %8d" "flip-flops" $flop_count]
puts $report [format "%-26s %8d %12.1f" "macros" $macro_count $macro_area]
puts $report [format "%-26s %8d" "black boxes" $box_count]
close $report
file rename -force $::env(OUT_DIR)/1_synth.v.partial $::env(OUT_DIR)/1_synth.v
