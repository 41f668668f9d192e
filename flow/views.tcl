source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# One corner a session: with several loaded, every timing view would take the
# slow corner's clock to output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set views $::env(RESULTS_DIR)

# CONSTRAINTS WITHOUT DRIVERS
# The timing view would count the clock port's driving cell into every arc,
# so it is written from a copy of the constraints without set_driving_cell.
set copy_dir $views/views_sdc_$corner
file mkdir $copy_dir
foreach path [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
  set source [open $path]
  set target [open $copy_dir/[file tail $path] w]
  while {[gets $source line] >= 0} {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $target $line
    }
  }
  close $source
  close $target
}

read_corner_libraries [list $corner]
read_db $views/final.odb
set ::clock_tree_built 1
read_sdc $copy_dir/[file tail $::env(SDC_FILE)]
set_wire_models

# PARASITICS
# The kit's extraction rules hold one model, so each corner's file is the
# same extraction; the corners differ in their libraries.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

report_to views.rpt [format "%s: setup wns %.3f ns, hold wns %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

# TIMING VIEW AND ABSTRACT
# Only the lane is placed by another level. Every layer that it uses is
# closed over its whole outline, so the top routes only to its pins.
if {$::env(LEVEL) eq "lane"} {
  write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib.partial
  file rename -force $views/${design}_$corner.lib.partial $views/${design}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }
}

# NETLIST AND CONSTRAINTS
# The constraints are handed on as the flow reads them, drivers included.
if {$corner eq "slow"} {
  write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(DECAP_CELLS)] $views/$design.v
  read_sdc $::env(SDC_FILE)
  write_sdc $views/$design.sdc
}
file delete -force $copy_dir
