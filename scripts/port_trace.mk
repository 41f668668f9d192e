# PORT TRACE
# The system bench's runs on the RTL with the port-trace checker. The
# expected file holds each run's hashes of the ports, cycle by cycle; the
# sign-off runs read it through the checker, which design.json lists among
# the bench's files. port-trace-expected rewrites it from the RTL, port-trace
# compares every run with it, and port-trace-bad passes only when the check
# fails on a file with one clk_core and one hclk hash changed.
PORT_TRACE_DIR := $(CHECK_DIR)/port_trace
PORT_TRACE_EXPECTED := tests/cases/port_trace.txt
PORT_TRACE_BAD := tests/cases/port_trace_bad.txt
PORT_TRACE_BAD_RUNS := cycle bist
PORT_TRACE_SOURCES = $(RTL_FILES) $(filter-out $(RTL_FILES),$(BENCH_SOURCES)) verif/ste_port_trace.sv \
  $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS)
port_trace = SIM_COMMAND='$(run_rtl_sim)' python3 scripts/port_trace.py --design design.json \
  --sources $(PORT_TRACE_SOURCES) --jobs 3

.PHONY: port-trace port-trace-bad port-trace-expected

port-trace-expected:
	$(port_trace) --out-dir $(PORT_TRACE_DIR)/expected --write $(PORT_TRACE_EXPECTED)

port-trace:
	$(port_trace) --out-dir $(PORT_TRACE_DIR)/check --check $(PORT_TRACE_EXPECTED)

port-trace-bad:
	@mkdir -p $(PORT_TRACE_DIR)
	@$(port_trace) --out-dir $(PORT_TRACE_DIR)/bad --runs $(PORT_TRACE_BAD_RUNS) --check $(PORT_TRACE_BAD) \
	  > $(PORT_TRACE_DIR)/bad.log 2>&1; \
	  $(call expect_failure,port-trace check,$(PORT_TRACE_DIR)/bad.log,$(PORT_TRACE_BAD_RUNS),$(PORT_TRACE_BAD))
