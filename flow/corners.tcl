source $::env(LAYOUT_HOOKS)

# CORNERS
# From the clock tree on, each session times setup at the slow corner and
# hold at the fast one, with the macros' views of the same corner.
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc corner_libraries {corner} {
  switch $corner {
    slow {concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)}
    typ {concat $::env(TYP_LIB_FILES) $::env(TYP_MACRO_LIB_FILES)}
    fast {concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIB_FILES)}
  }
}

proc load_stage_corners {name {corners {slow fast}}} {
  read_corner_libraries $corners
  read_db $::env(RESULTS_DIR)/$name.odb
  if {$name ne "7_detail_place"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)
  set_wire_models
  estimate_like_extraction $::env(RCX_RULES)
  set_dont_use $::env(LAYOUT_DONT_USE)
  set_routing_layers -signal $::signal_layers
}

# HOLD MARGINS
# Hold is repaired to a margin at the fast corner, with more at the SRAMs,
# whose hold checks the router's detours and extraction eat into first. The
# extra margin is a hold uncertainty on their clock pins (the SDC's 0.05 ns
# and the difference), so that it binds only the paths into them. Sign-off's
# extraction put the top's scan paths between gated and ungated clock
# branches 0.06 ns closer to a hold miss than the flow's, so the top repairs
# to 0.12 ns.
set hold_margin [expr {$::env(LEVEL) eq "lane" ? 0.05 : 0.12}]
set macro_hold_margin [expr {max(0.10, $hold_margin)}]
set hold_uncertainty 0.05

proc set_macro_hold_margin {} {
  set pins [get_pins -quiet -hierarchical {*/A_CLK */A_BIST_CLK}]
  if {[llength $pins]} {
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::macro_hold_margin - $::hold_margin}] $pins
  }
}

# TIMING FIGURES
# Setup at the slow corner and hold at the fast one, written to the stage's
# report.
proc report_corner_figures {stage} {
  report_to $stage.rpt [format "setup slow: wns %.3f ns, tns %.3f ns" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
  report_to $stage.rpt [format "hold fast: wns %.3f ns, tns %.3f ns" \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
  report_to $stage.rpt [format "hold slow: wns %.3f ns" [worst_slack -min -corner slow]]
}

# Spares count apart from the function's cells, and fill and decap are
# left out of both the count and the utilization.
proc report_cell_figures {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  set cells 0
  set spares 0
  set decaps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::env(DECAP_CELLS)} {
      incr decaps
      continue
    }
    if {[string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[string match spare_* [$inst getName]]} {
      incr spares
    } elseif {![$master isBlock]} {
      incr cells
    }
  }
  report_to $stage.rpt [format "cells %d, spares %d, decap %d, utilization %.1f%%" $cells $spares $decaps \
    [expr {100 * $used / ([$core dx] * double([$core dy]))}]]
}
