source $::env(FLOW_DIR)/common.tcl

load_stage 6_scan_stitch
set block [ord::get_db_block]
source $::env(FLOW_DIR)/spares.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# SCAN CHAINS
# Each chain is traced back from its scan output through buffers and scan
# data pins, and must pass the flops in the order written at stitching and
# start at its scan input.
set expected {}
set table [open $::env(RESULTS_DIR)/6_scan_chains.tsv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] chain position instance
  dict lappend expected $chain $instance
}
close $table

# Inverters may stand in pairs on a long chain wire, so they are counted.
proc source_of {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none {} $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![regexp {^sg13g2_(buf|dlygate|and2)} $master]} {
      return [list pin $driver $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set chain_faults 0
dict for {chain names} $expected {
  set traced {}
  set odd 0
  lassign [source_of [[$block findBTerm "$scan_output_port\[$chain\]"] getNet]] kind found inversions
  while {$kind eq "pin" && [[$found getMTerm] getName] eq "Q" && [llength $traced] <= [llength $names]} {
    set odd [expr {$odd || $inversions % 2}]
    set inst [$found getInst]
    set traced [linsert $traced 0 [string map {\\ {}} [$inst getName]]]
    lassign [source_of [[$inst findITerm SCD] getNet]] kind found inversions
  }
  set odd [expr {$odd || $inversions % 2}]
  if {$kind ne "port" || $found ne "$scan_input_port\[$chain\]" || $traced ne $names || $odd} {
    report_to 7_detail_place.rpt "chain $chain: traced [llength $traced] of [llength $names] flops back to $kind $found"
    incr chain_faults
  }
}
if {$chain_faults} {
  error "$chain_faults scan chains do not trace from input to output"
}
report_to 7_detail_place.rpt "scan: [dict size $expected] chains traced"
set enable_loads [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
report_to 7_detail_place.rpt "scan enable: $enable_loads loads on the port's net"

# REPORTS
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set cells 0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set used [expr {$used + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
  } elseif {![$master isBlock]} {
    incr cells
  }
}
set cell_area [expr {$used - $spare_area}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area - double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
report_to 7_detail_place.rpt [format "placed cells %d and %d spares in %d groups, utilization %.1f%%" \
  $cells $spares $group [expr {100 * $used / $core_area}]]
report_to 7_detail_place.rpt [format "spare area %.0f um2, %.2f%% of the standard-cell area" \
  [expr {$spare_area / $units / $units}] [expr {100 * $spare_area / $cell_area}]]

estimate_parasitics -placement
report_to 7_detail_place.rpt [format "setup wns %.3f ns, tns %.3f ns" [worst_slack -max] [total_negative_slack -max]]

# The flow times the test ports at the functional period, so their paths are
# also left out in a second figure.
set test [get_ports $test_ports]
set starts [concat [all_registers -clock_pins] [delete_from_list [all_inputs] $test]]
set ends [concat [all_registers -data_pins] [all_registers -async_pins] [delete_from_list [all_outputs] $test]]
set worst 1e30
set total 0.0
foreach path [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  set total [expr {$total + min(0.0, $slack)}]
}
report_to 7_detail_place.rpt [format "setup without test ports: wns %.3f ns, tns %.3f ns" $worst $total]
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
report_to 7_detail_place.rpt $paths

save_stage 7_detail_place
