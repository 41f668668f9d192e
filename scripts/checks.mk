# CHECKS
# The lane's early run and the floorplan check read it once its chains are
# stitched, right after global placement.
LANE_PLACED := $(LANE_DIR)/6_scan_stitch
TOP_SYNTH := $(TOP_DIR)/1_synth.v
CHECK_DIR := build/checks
check_layout = openroad -no_init -no_splash -exit
LANE_CHECK_LEFS := $(TECH_LEF) $(SC_LEF) $(call sram_lefs,$(LANE_MACROS))
TOP_CHECK_LEFS := $(TECH_LEF) $(SC_LEF) $(call sram_lefs,$(LANE_MACROS) $(TOP_MACROS)) $(LANE_DIR)/ste_lane.lef

# The lane's timing views exist only after its routed flow, so the top's
# early run takes the lane by its ports alone.
NO_LANE_VIEWS := -D lane_slow_lib= -D lane_typical_lib= -D lane_fast_lib=

# Each fault of the bad floorplan that the check must name.
BAD_FLOORPLAN := tests/cases/lane_floorplan_bad.def
BAD_FLOORPLAN_FAULTS := outline utilization orientation keep_out pins layers chains

.PHONY: ci ci-lock ci-model ci-lane-bench ci-top-bench ci-lane-early ci-top-early check-floorplan check-floorplan-top \
  check-floorplan-bad

ci:
	@MAKE="$(MAKE)" bash scripts/ci.sh ci-lock ci-model ci-lane-bench ci-top-bench flow-ci ci-equiv ci-equiv-bad \
	  ci-lane-early ci-top-early check-floorplan check-floorplan-bad check-ir-taps-bad port-trace-bad antenna-strict-bad \
	  slave-timing-sweep slave-timing-sweep-bad check-core-reset-copy-bad \
  recommended-rules-bad

ci-lock:
	signoff lock

# Each level's bench with its coverage and mutants: the lane by its own
# bench, the top by the system bench with the lanes as RTL.
ci-lane-bench:
	signoff run signoff/ste_lane.toml --only lock,design,bench,coverage,mutants -j 8

ci-top-bench:
	signoff run signoff/ste_top.toml --only lock,design,bench,coverage,mutants -j 8

# The reference model's own tests, with the system's Python and its NumPy.
ci-model:
	/usr/bin/python3 -m pytest -q model

ci-lane-early: $(LANE_PLACED).odb
	signoff run signoff/ste_lane.toml --early $(LANE_PLACED).def

ci-top-early: $(TOP_SYNTH)
	signoff run signoff/ste_top.toml --early $(TOP_SYNTH) $(NO_LANE_VIEWS)

check-floorplan: $(LANE_PLACED).odb
	CHECK_LEVEL=ste_lane CHECK_DEF=$(LANE_PLACED).def CHECK_LEFS="$(LANE_CHECK_LEFS)" $(check_layout) scripts/check_floorplan.tcl

# The top is placed outside CI, after the lane's views exist.
check-floorplan-top: $(TOP_DIR)/6_scan_stitch.odb
	CHECK_LEVEL=ste_top CHECK_DEF=$(TOP_DIR)/6_scan_stitch.def CHECK_LEFS="$(TOP_CHECK_LEFS)" $(check_layout) scripts/check_floorplan.tcl

# Passes only when the check fails on the bad floorplan and names each of its
# faults; a crash names none.
check-floorplan-bad:
	@mkdir -p $(CHECK_DIR)
	@CHECK_LEVEL=ste_lane CHECK_DEF=$(BAD_FLOORPLAN) CHECK_PENDING= CHECK_LEFS="$(LANE_CHECK_LEFS)" $(check_layout) scripts/check_floorplan.tcl \
	  > $(CHECK_DIR)/floorplan_bad.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(CHECK_DIR)/floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the floorplan check passed $(BAD_FLOORPLAN)"; exit 1; fi; \
	  for fault in $(BAD_FLOORPLAN_FAULTS); do \
	    grep -q "^FAIL $$fault:" $(CHECK_DIR)/floorplan_bad.log || { echo "the floorplan check missed $$fault"; exit 1; }; \
	  done; \
	  echo "the floorplan check caught every fault of $(BAD_FLOORPLAN)"
