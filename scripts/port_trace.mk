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

# SYSTEM BENCH ON THE FLAT NETLIST
# The lane is signed off by its own bench, so the system bench's runs, with
# the port trace, also run on the top's final netlist with the lanes' final
# netlists in it. flat-bench-bad runs two of them on a scratch copy whose
# lane has one output buffer made an inverter, and passes only when both
# fail.
FLAT_BENCH_DIR := $(CHECK_DIR)/flat_bench
FLAT_BENCH_BAD := tests/cases/flat_lane_output_inverted.txt
FLAT_BENCH_BAD_RUNS := workload bist
flat_bench_sources = $(filter-out $(RTL_FILES),$(BENCH_SOURCES)) verif/ste_port_trace.sv $(1) \
  $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS)
flat_bench = SIM_COMMAND='$(run_netlist_sim)' python3 scripts/port_trace.py --design design.json --jobs 3 \
  --timeout $(SIM_TIME_LIMIT)

.PHONY: flat-bench flat-bench-bad

flat-bench: $(SIM_NETLISTS)
	$(flat_bench) --sources rtl/ste_pkg.sv $(call flat_bench_sources,$(SIM_NETLISTS)) --out-dir $(FLAT_BENCH_DIR)/check \
	  --check $(PORT_TRACE_EXPECTED)

flat-bench-bad: $(SIM_NETLISTS)
	@mkdir -p $(FLAT_BENCH_DIR)/bad
	@python3 scripts/swap_gate.py --netlist $(LANE_NETLIST) --fault $(FLAT_BENCH_BAD) --out $(FLAT_BENCH_DIR)/bad/ste_lane.v
	@$(flat_bench) --sources rtl/ste_pkg.sv $(call flat_bench_sources,$(TOP_NETLIST) $(FLAT_BENCH_DIR)/bad/ste_lane.v) \
	  --out-dir $(FLAT_BENCH_DIR)/bad --runs $(FLAT_BENCH_BAD_RUNS) --check $(PORT_TRACE_EXPECTED) \
	  > $(FLAT_BENCH_DIR)/bad.log 2>&1; \
	  $(call expect_failure,flat netlist bench,$(FLAT_BENCH_DIR)/bad.log,$(FLAT_BENCH_BAD_RUNS),$(FLAT_BENCH_BAD))
