# BUS SLAVE TIMING SWEEP
# The bus slave and its copy of the core reset, synthesized alone, placed
# with an hclk tree and simulated with the slow corner's delays, while the
# fall of rst_core_n is swept in 5 ps steps across a core-register write and
# a core-register read. slave-timing-sweep-bad builds the bad slaves below
# from patched copies of the RTL and passes only when the sweep fails on
# each with the faults it is known for.
SLAVE_TIMING_DIR = $(CHECK_DIR)/slave_timing
SLAVE_TIMING_SOURCES := ste_sync.sv ste_reset_sync.sv ste_ahb_slave.sv
SLAVE_TIMING_SDC := tests/netlist/slave_timing.sdc
SLAVE_TIMING_CELL_MODELS = $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
# Each bad case is a patch to a copy of the RTL and the faults that the sweep
# must report on it: the groups that fail, and the kinds of fault seen.
SLAVE_TIMING_BAD_CASES := release_1_5 request_kept
SLAVE_TIMING_BAD_PATCH_release_1_5 := tests/cases/ahb_slave_release_1_5.patch
SLAVE_TIMING_BAD_FAULTS_release_1_5 := write_reset_100ns read_reset_100ns
SLAVE_TIMING_BAD_KINDS_release_1_5 := error_first_cycle_twice error_second_cycle_alone
SLAVE_TIMING_BAD_PATCH_request_kept := tests/cases/ahb_slave_request_kept.patch
SLAVE_TIMING_BAD_FAULTS_request_kept := write_reset_100ns read_reset_100ns
SLAVE_TIMING_BAD_KINDS_request_kept := stale_request final_read_not_served

# rst_core_n is held low for 100 ns, for the specification's minimum (8
# clk_core cycles, 69.6 ns, rounded up) and for 60 ns, 3 hclk cycles.
SLAVE_TIMING_RESETS := 100 70 60

# NETLIST AND DELAYS
# $(1) is the output folder and $(2) the folder of the slave's RTL.
define slave_timing_build
@rm -rf $(1)
@mkdir -p $(1)
@echo "slave timing: synthesis of $(2)/ste_ahb_slave.sv"
@RTL_FILES="$(addprefix $(2)/,$(SLAVE_TIMING_SOURCES)) tests/netlist/slave_timing_top.sv" DESIGN=slave_timing_top \
  SDC_FILE=$(SLAVE_TIMING_SDC) SYNTH_BLACKBOXES= SYNTH_RESETS="rst_core_n hresetn" SYNTH_MACRO_LIBS= SYNTH_MACRO_LEFS= \
  SYNTH_THREADS=$(SLAVE_TIMING_THREADS) OUT_DIR=$(1) \
  $(slave_timing_synthesis) > $(1)/synthesis.log 2>&1 || { tail -20 $(1)/synthesis.log; exit 1; }
@grep -E '^(standard cells|flip-flops) ' $(1)/1_synth_area.txt
@echo "slave timing: placement, hclk tree and SDF"
@NETLIST=$(1)/1_synth.v SDC_FILE=$(SLAVE_TIMING_SDC) SDF_FILE=$(1)/slave_timing.sdf \
  PLACED_NETLIST=$(1)/slave_timing.v SDF_OPTIONS="$(SLAVE_TIMING_SDF_OPTIONS)" \
  $(slave_timing_layout) tests/netlist/slave_timing_sdf.tcl > $(1)/layout.log 2>&1 || { tail -20 $(1)/layout.log; exit 1; }
@test -s $(1)/slave_timing.sdf && test -s $(1)/slave_timing.v || { echo "slave timing: no SDF or netlist in $(1)"; exit 1; }
endef

slave_timing_sweep = SIM_COMMAND='$(run_slave_timing_sim)' python3 tests/netlist/slave_timing_sweep.py \
  --netlist $(1)/slave_timing.v --sdf $(1)/slave_timing.sdf --cell-models $(SLAVE_TIMING_CELL_MODELS) \
  --resets $(SLAVE_TIMING_RESETS) --out-dir $(1)/sweep --jobs $(SLAVE_TIMING_THREADS) \
  --refuse $(SLAVE_TIMING_SIM_REFUSALS)

.PHONY: slave-timing-sweep slave-timing-sweep-bad

slave-timing-sweep:
	$(call slave_timing_build,$(SLAVE_TIMING_DIR)/current,rtl)
	@$(call slave_timing_sweep,$(SLAVE_TIMING_DIR)/current)

slave-timing-sweep-bad: $(addprefix slave-timing-sweep-bad-,$(SLAVE_TIMING_BAD_CASES))

# Only a sweep that ran and failed (status 1) passes here, and only with the
# faults named above. A sweep that could not run has status 2.
slave-timing-sweep-bad-%:
	@rm -rf $(SLAVE_TIMING_DIR)/$*_rtl
	@mkdir -p $(SLAVE_TIMING_DIR)/$*_rtl
	@cp -r rtl $(SLAVE_TIMING_DIR)/$*_rtl/
	@patch -s -p1 -d $(SLAVE_TIMING_DIR)/$*_rtl < $(SLAVE_TIMING_BAD_PATCH_$*)
	$(call slave_timing_build,$(SLAVE_TIMING_DIR)/$*,$(SLAVE_TIMING_DIR)/$*_rtl/rtl)
	@$(call slave_timing_sweep,$(SLAVE_TIMING_DIR)/$*) > $(SLAVE_TIMING_DIR)/$*/sweep.log 2>&1; \
	  status=$$?; \
	  cat $(SLAVE_TIMING_DIR)/$*/sweep.log; \
	  if [ $$status -ne 1 ]; then echo "the slave timing sweep ended with status $$status on $(SLAVE_TIMING_BAD_PATCH_$*)"; exit 1; fi; \
	  for fault in $(SLAVE_TIMING_BAD_FAULTS_$*); do \
	    grep -q "^FAIL $$fault:" $(SLAVE_TIMING_DIR)/$*/sweep.log || { echo "the slave timing sweep missed $$fault"; exit 1; }; \
	  done; \
	  for kind in $(SLAVE_TIMING_BAD_KINDS_$*); do \
	    grep -q "^  falls .*: .*$$kind" $(SLAVE_TIMING_DIR)/$*/sweep.log || \
	      { echo "the slave timing sweep found no $$kind"; exit 1; }; \
	  done; \
	  echo "the slave timing sweep caught the bad slave of $(SLAVE_TIMING_BAD_PATCH_$*)"
