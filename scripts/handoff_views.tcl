# Run in the layout tool with the HANDOFF_* variables that scripts/handoff.mk
# sets: the top's timing view at one corner a session, and its abstract with
# the slow one. With several corners loaded, every view would take the slow
# corner's clock to output.
set corner $::env(HANDOFF_CORNER)
set design $::env(HANDOFF_LEVEL)
set out_dir $::env(HANDOFF_DIR)

# CONSTRAINTS WITHOUT DRIVERS
# The timing view would count the clock port's driving cell into every arc,
# so it is written from a copy of the flow's constraints without
# set_driving_cell. The copy keeps the folder's other files, which it sources.
set project_sdc $::env(HANDOFF_PROJECT_SDC)
set copy_dir $out_dir/views_sdc_$corner
file mkdir $copy_dir
foreach path [glob [file dirname $project_sdc]/*.sdc] {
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

# DESIGN
define_corners $corner
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DATABASE)
set ::clock_tree_built 1
read_sdc $copy_dir/[file tail $project_sdc]
read_spef $::env(HANDOFF_SPEF)
puts [format "%s %s: setup wns %.3f ns, hold wns %.3f ns" $design $corner [worst_slack -max] [worst_slack -min]]

# TIMING VIEW AND ABSTRACT
write_timing_model -corner $corner -library_name ${design}_$corner $out_dir/${design}_$corner.lib.partial
file rename -force $out_dir/${design}_$corner.lib.partial $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef.partial
  file rename -force $out_dir/$design.lef.partial $out_dir/$design.lef
}
file delete -force $copy_dir
