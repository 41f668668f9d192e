# A lane group whose pattern names a register that the lane does not have.
lappend lane_groups u_engine.shadow_row {^g_engine\[\d\]\.u_engine\.shadow_row\[}
