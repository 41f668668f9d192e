# LOAD FRACTIONS
# The bench's full-load run on the RTL, once for its load window and once
# more with the load monitor bound into the lane and the top, counting
# within that window. The table gives each group's loads and changes as
# fractions of the top's clk_core cycles.
LOAD_DIR := $(CHECK_DIR)/load_fractions
LOAD_TIME_LIMIT := 600
LOAD_SOURCES = $(RTL_FILES) $(filter-out $(RTL_FILES),$(BENCH_SOURCES)) verif/ste_load_monitor.sv $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS)
WINDOW_SOURCES = $(RTL_FILES) $(filter-out $(RTL_FILES),$(BENCH_SOURCES)) $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS)

.PHONY: load-fractions

load-fractions:
	@mkdir -p $(LOAD_DIR)
	@printf '%s\n' $(WINDOW_SOURCES) +test=workload > $(LOAD_DIR)/window.args
	@echo "bench run workload on the RTL for the load window"
	@export SIM_TOP=ste_tb SIM_ARGS=$(LOAD_DIR)/window.args; \
	  timeout $(LOAD_TIME_LIMIT) $(run_rtl_sim) > $(LOAD_DIR)/window.log 2>&1; \
	  echo "simulator exit status $$?" >> $(LOAD_DIR)/window.log
	@grep -q '^BENCH PASS' $(LOAD_DIR)/window.log || { tail -5 $(LOAD_DIR)/window.log; echo "the window run failed"; exit 1; }
	@printf '%s\n' $(LOAD_SOURCES) +test=workload \
	  +load_from_ns=$$(awk '/^FIGURE load_start_ns /{print $$3}' $(LOAD_DIR)/window.log) \
	  +load_to_ns=$$(awk '/^FIGURE load_end_ns /{print $$3}' $(LOAD_DIR)/window.log) > $(LOAD_DIR)/monitor.args
	@echo "bench run workload on the RTL with the load monitor"
	@export SIM_TOP=ste_tb SIM_ARGS=$(LOAD_DIR)/monitor.args; \
	  timeout $(LOAD_TIME_LIMIT) $(run_rtl_sim) > $(LOAD_DIR)/monitor.log 2>&1; \
	  echo "simulator exit status $$?" >> $(LOAD_DIR)/monitor.log
	@python3 scripts/load_table.py --log $(LOAD_DIR)/monitor.log --out $(LOAD_DIR)/load_fractions.txt

# GROUP POWER
# Flop power of each group at full load, from the build folder given in
# POWER_GROUPS_BUILD (build by default, or a release's own folder). The
# bad run adds a group that matches no flop.
POWER_GROUPS_BUILD := build
POWER_GROUPS_DIR := $(CHECK_DIR)/power_groups
POWER_GROUPS_BAD_CASE := tests/cases/power_groups_empty_group.tcl
POWER_GROUPS_INPUTS = POWER_TOOL='$(run_layout)' POWER_THREADS=$(CHECK_THREADS) POWER_LIBS="$(POWER_LIBS)" \
  POWER_TOP_SDC=constraints/ste_top_func.sdc GROUPS_BUILD=$(POWER_GROUPS_BUILD)

.PHONY: power-groups power-groups-bad

power-groups:
	@$(POWER_GROUPS_INPUTS) GROUPS_RESULT=$(POWER_GROUPS_DIR)/power_groups.txt tclsh scripts/power_groups.tcl

power-groups-bad:
	@mkdir -p $(POWER_GROUPS_DIR)_bad
	@$(POWER_GROUPS_INPUTS) GROUPS_RESULT=$(POWER_GROUPS_DIR)_bad/power_groups.txt GROUPS_EXTRA=$(POWER_GROUPS_BAD_CASE) \
	  tclsh scripts/power_groups.tcl > $(POWER_GROUPS_DIR)_bad/power_groups.log 2>&1; \
	  $(call expect_failure,group power check,$(POWER_GROUPS_DIR)_bad/power_groups.log,groups_empty,$(POWER_GROUPS_BAD_CASE))
