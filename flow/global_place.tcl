source $::env(FLOW_DIR)/common.tcl

load_stage 4_grid

# GLOBAL PLACEMENT
# The lane's cells fill about 45% of the rows beside its macros, the top's far
# less. A target density of 0.6 keeps the lane's connected logic together
# without crowding the routing. The top takes 0.45, since its spine and
# column gap carry through-wires as well: at 0.6 the spine beside the point
# table filled to 60% and ran short of horizontal tracks.
global_placement -timing_driven -density [expr {$::env(LEVEL) eq "lane" ? 0.60 : 0.45}] -pad_left 1 -pad_right 1

# SRAM OUTPUT REGISTERS
# A 512-word read leaves about 1.5 ns of the period, so each output register
# of the frame store's banks and of the point table is moved to its data
# pin, in the row nearest the pin outside the macro's halo, and detailed
# placement legalizes it there. Left where the placer put them, the
# registers of the banks beside the column gap followed the gather's
# multiplexers behind their bank and lost 0.6 ns, and the table's lay up to
# 280 um from its pins behind two buffers.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {$::env(LEVEL) ne "lane"} {
  set registers [dict create]
  foreach inst [$block getInsts] {
    dict set registers [string map {\\ {}} [$inst getName]] $inst
  }
  set row_height [expr {round(3.78 * $units)}]
  set halo [expr {round(10.0 * $units)}]
  set moved 0
  foreach macro [$block getInsts] {
    set macro_name [string map {\\ {}} [$macro getName]]
    if {![[$macro getMaster] isBlock] || ![string match u_frame_store.* $macro_name] && ![string match u_point_table.* $macro_name]} {
      continue
    }
    set wrapper [string range $macro_name 0 [string last . $macro_name]]
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![regexp {^A_DOUT\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
        continue
      }
      set name "${wrapper}dout\[$bit\]\$_DFF_PP0_"
      if {![dict exists $registers $name]} {
        error "no output register $name for [$macro getName]"
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMax] >= [$macro_box yMax]} {
        set y [expr {[$macro_box yMax] + $halo}]
      } else {
        set y [expr {[$macro_box yMin] - $halo - $row_height}]
      }
      [dict get $registers $name] setLocation $x $y
      incr moved
    }
  }
  puts "moved $moved SRAM output registers to their pins"
}

# CHECKS
# Constraints that name nothing are caught in the stage's log. Here the
# design must have no unconstrained endpoint, legal fixed macros and every
# supply pin on its net.
set core [$block getCoreArea]
set macros_at_fault {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macros_at_fault "[$inst getName] outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend macros_at_fault "[$inst getName] off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend macros_at_fault "[$inst getName] not fixed"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macros_at_fault "[$inst getName] overlaps $other"
    }
  }
  lappend macro_boxes [$inst getName] $box
}

set loose_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set use [[$iterm getMTerm] getSigType]
    if {$use in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

with_output_to_variable setup_report {check_setup -unconstrained_endpoints}
report_to 5_global_place.rpt $setup_report
foreach fault $macros_at_fault {
  report_to 5_global_place.rpt "macro: $fault"
}
foreach pin [lrange $loose_supplies 0 19] {
  report_to 5_global_place.rpt "supply pin on no net: $pin"
}
if {[string trim $setup_report] ne "" || [llength $macros_at_fault] || [llength $loose_supplies]} {
  error "global placement checks failed, see 5_global_place.rpt"
}

# TIMING
estimate_parasitics -placement
report_to 5_global_place.rpt [format "wns %.3f ns, tns %.3f ns" [worst_slack -max] [total_negative_slack -max]]

save_stage 5_global_place
