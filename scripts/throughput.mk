# FULL POINT TABLE
# The bench's 512-point run on the RTL, kept out of the sign-off runs, which
# must stay short. It passes when the bench passes, every record equals the
# model's file, and both time-per-point figures meet 37,000 over the lane's
# PEs. The bad run reads a record file with one record changed, which the
# bench must catch, and the bad log has both figures just over the target.
THROUGHPUT_DIR := $(CHECK_DIR)/throughput
THROUGHPUT_RECORDS := tests/cases/throughput.hex
THROUGHPUT_BAD_RECORDS := tests/cases/throughput_bad.hex
THROUGHPUT_BAD_LOG := tests/cases/throughput_bad.log
THROUGHPUT_TIME_LIMIT := 600
THROUGHPUT_SOURCES = $(RTL_FILES) $(filter-out $(RTL_FILES),$(BENCH_SOURCES)) $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS)

define throughput_run
@mkdir -p $(THROUGHPUT_DIR)
@printf '%s\n' $(THROUGHPUT_SOURCES) +test=throughput +records=$(2) > $(THROUGHPUT_DIR)/$(1).args
@echo "bench run throughput on the RTL with $(2)"
@export SIM_TOP=ste_tb SIM_ARGS=$(THROUGHPUT_DIR)/$(1).args; \
  timeout $(THROUGHPUT_TIME_LIMIT) $(run_rtl_sim) > $(THROUGHPUT_DIR)/$(1).log 2>&1; \
  echo "simulator exit status $$?" >> $(THROUGHPUT_DIR)/$(1).log
endef

.PHONY: throughput-run throughput-run-bad

throughput-run:
	$(call throughput_run,throughput,$(THROUGHPUT_RECORDS))
	@python3 scripts/check_throughput.py --log $(THROUGHPUT_DIR)/throughput.log --records $(THROUGHPUT_RECORDS)

throughput-run-bad:
	$(call throughput_run,throughput_bad,$(THROUGHPUT_BAD_RECORDS))
	@python3 scripts/check_throughput.py --log $(THROUGHPUT_DIR)/throughput_bad.log --records $(THROUGHPUT_BAD_RECORDS) \
	  > $(THROUGHPUT_DIR)/throughput_bad_check.log 2>&1; \
	  $(call expect_failure,throughput check,$(THROUGHPUT_DIR)/throughput_bad_check.log,bench records,$(THROUGHPUT_BAD_RECORDS))
	@python3 scripts/check_throughput.py --log $(THROUGHPUT_BAD_LOG) --records $(THROUGHPUT_RECORDS) \
	  > $(THROUGHPUT_DIR)/throughput_bad_log_check.log 2>&1; \
	  $(call expect_failure,throughput check,$(THROUGHPUT_DIR)/throughput_bad_log_check.log,table_point_cycles table_pair_point_cycles,$(THROUGHPUT_BAD_LOG))
