# CLOCK TREE
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# and copies clock gates unless told not to, which would split the root gates.
proc build_clock_tree {cluster_size max_skew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -no_gate_clones
}

# ESTIMATES
# Without the extraction rules laypnr estimates from set_layer_rc alone, and
# the clock tree read 45% slower than extracted: hold was repaired against a
# clock that never came.
proc estimate_like_extraction {rules} {
  set_extraction_rules_file $rules
}

# EXTRACTION
# laypnr gives extracted parasitics to the timer only through a SPEF file or
# with -for_timing; without either, timing sees no wires at all.
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# ROUTED REPAIR
# laypnr repairs limits and hold on the extracted routes, reroutes the nets
# it touched and undoes a round that makes things worse. Slew and
# capacitance keep 10% in hand for sign-off's slow-corner capacitance.
proc repair_routed {rules hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -design_args {-slew_margin 10 -cap_margin 10} -hold_margin $hold_margin
}
