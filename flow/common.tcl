set_thread_count $::env(THREADS)

# LIBRARIES
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

# WIRE MODELS
# The platform's wire values give every via a tenth of the resistance that
# the technology LEF gives its cut layer, and extraction reads the layer's
# value. Each cut layer takes the LEF's resistance back, so that nets
# through via stacks time as the kit draws them.
proc set_wire_models {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set tech [ord::get_db_tech]
  set lef [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $lef
}

# STAGE DATABASES
proc load_stage {name} {
  read_libraries
  read_db $::env(RESULTS_DIR)/$name.odb
  read_sdc $::env(SDC_FILE)
  set_wire_models
  set_dont_use $::env(LAYOUT_DONT_USE)
  set_routing_layers -signal $::signal_layers
}

# The database is written last and renamed into place, so that an aborted
# stage leaves no target behind for make.
proc save_stage {name} {
  global_connect
  write_def $::env(RESULTS_DIR)/$name.def
  write_verilog $::env(RESULTS_DIR)/$name.v
  write_db $::env(RESULTS_DIR)/$name.odb.partial
  file rename -force $::env(RESULTS_DIR)/$name.odb.partial $::env(RESULTS_DIR)/$name.odb
}

proc report_to {file args} {
  set channel [open $::env(RESULTS_DIR)/$file a]
  puts $channel [join $args]
  close $channel
  puts [join $args]
}

# ROUTING LAYERS
# Lane signals stay below TopMetal1, which holds the lane's supply pins. The
# top routes signals up to TopMetal1, and TopMetal2 carries only power.
# Metal1 is left to the cells' pins and rails.
if {$::env(LEVEL) eq "lane"} {
  set signal_layers Metal2-Metal5
} else {
  set signal_layers Metal2-TopMetal1
}

# TRACKS
# The kit's pitches miss the cell grid, so Metal1 to Metal5 get the site
# width across and a ninth of the row height up.
proc make_flow_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# SCAN
# Every flop of the kit with a scan twin, and the twin.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set scan_input_port scan_in
set scan_output_port scan_out
set test_ports {test_mode scan_en scan_in* scan_out*}
set scan_max_length 600
set scan_synchronizer_first_stages {*.first_stage*}

# ANTENNA DIODES
proc add_diode {net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set name "antenna_diode_[incr ::diode_count]"
  while {[$block findInst $name] ne "NULL"} {
    set name "antenna_diode_[incr ::diode_count]"
  }
  set diode [odb::dbInst_create $block $master $name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $name
}
set ::diode_count 0
