source $::env(FLOW_DIR)/common.tcl

load_stage 2_floorplan
set block [ord::get_db_block]
set database [ord::get_db]

# SCAN ENABLE NET
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# FLOP SWAP
# The twins have the same pins and two more, so each flop is made anew under
# its own name with its connections, and its enable goes to the port. Until
# the chains are stitched after placement, each scan input reads its own
# flop's output, which keeps every endpoint timed.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$database findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net
  set output [$twin findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan"]
  }
  [$twin findITerm SCD] connect [$output getNet]
  incr swapped
}

# CHECK
# A flop left without a twin could not join a chain.
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCE] eq "NULL"} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
report_to 3_scan_swap.rpt "swapped $swapped flops for scan twins"
if {[llength $plain]} {
  report_to 3_scan_swap.rpt "flops without a scan twin: [join $plain {, }]"
  error "[llength $plain] flops have no scan twin"
}

save_stage 3_scan_swap
