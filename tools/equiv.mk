# CI EQUIVALENCE
# Proves the last netlist of flow-ci equal to the lane's RTL. eqcheck refuses
# a path through a symbolic link and inputs in its own folder, so it runs in
# the real folder behind build/, with its inputs one folder below in in/.
EQUIV_TOP := ste_lane
EQUIV_DESIGN := designs/ste_lane.json
EQUIV_NETLIST = $(LANE_DIR)/5_global_place.v
EQUIV_SYNTH_NETLIST = $(LANE_DIR)/1_synth.v
EQUIV_LIBS = $(LIB_FILES) $(call sram_libs,$(LANE_MACROS))
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_THREADS := 4
EQUIV_WALL := 300
EQUIV_JOB := tools/equiv_job.yaml
EQUIV_ROOT = $(shell readlink -f build)/equiv
EQUIV_DIR = $(EQUIV_ROOT)/$(EQUIV_TOP)
EQUIV_BAD_DIR = $(EQUIV_ROOT)/$(EQUIV_TOP)_bad
EQUIV_BAD_CASE := tests/cases/equiv_and_swapped_for_or.tcl

design_files = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(EQUIV_DESIGN)
design_clocks = python3 -c 'import json, sys; print(", ".join(repr(clock["port"]) for clock in json.load(open(sys.argv[1]))["clocks"]))' $(EQUIV_DESIGN)

# INPUTS
# The synthesis reruns with the flow's script and settings to write its
# stages. The scan outputs leave the reference and a copy of the netlist,
# and $(2) may change that copy.
define equiv_inputs
@test -s $(EQUIV_NETLIST) || { echo "equivalence: no netlist $(EQUIV_NETLIST), which flow-ci writes"; exit 1; }
@rm -rf $(1)
@mkdir -p $(1)/in $(1)/synthesis
@date +%s > $(1)/start_time

@echo "equivalence $(EQUIV_TOP): synthesis with stages"
@export DESIGN=$(EQUIV_TOP) SDC_FILE=$(LANE_SDC) SYNTH_BLACKBOXES= SYNTH_RESETS=rst_core_n \
  SYNTH_MACRO_LIBS="$(call sram_libs,$(LANE_MACROS))" SYNTH_MACRO_LEFS="$(call sram_lefs,$(LANE_MACROS))" \
  SYNTH_THREADS=$(EQUIV_THREADS) SYNTHESIS_SCRIPT=$(SYNTHESIS_SCRIPT) OUT_DIR=$(1)/synthesis EQUIV_STAGES=$(1)/in/stages; \
  gatesyn tools/equiv_synth.tcl > $(1)/synthesis.log 2>&1 || { tail -20 $(1)/synthesis.log; exit 1; }
@cmp -s $(1)/synthesis/1_synth.v $(EQUIV_SYNTH_NETLIST) || \
  echo "equivalence $(EQUIV_TOP): $(EQUIV_SYNTH_NETLIST) differs from this synthesis, so the stages may guide less"

@echo "equivalence $(EQUIV_TOP): reference"
@files=$$($(design_files)) || exit 1; \
  gatesyn ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
  --findings $(1)/ref.findings -o $(1)/in/ref.v $$files > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }

@tclsh tools/equiv_drop_outputs.tcl $(EQUIV_NETLIST) $(1)/in/net.v $(EQUIV_TOP) $(EQUIV_SCAN_OUTPUTS)
$(2)

@clocks=$$($(design_clocks)) && test -n "$$clocks" || { echo "equivalence: no clock in $(EQUIV_DESIGN)"; exit 1; }; \
  libraries=$$(printf "'%s', " $(EQUIV_LIBS)); \
  sed -e "s|@TOP@|$(EQUIV_TOP)|g" -e "s|@LIBERTY@|$${libraries%, }|" -e "s|@CLOCKS@|$$clocks|" \
    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" $(EQUIV_JOB) > $(1)/job.yaml
endef

# RUN
# Leaves eqcheck's exit status in $(1)/status. A run past its budget ends
# with status 2, and one that hangs is stopped a minute later.
define equiv_run
@echo "equivalence $(EQUIV_TOP): $(notdir $(EQUIV_NETLIST)) against the RTL, $(EQUIV_THREADS) threads"
@cd $(1) && start=$$(date +%s); \
  timeout $$(($(EQUIV_WALL) + 60)) eqcheck --config job.yaml > run.log 2>&1; \
  status=$$?; \
  echo $$status > status; \
  grep -E 'Verdict|diagnosis' run.log || tail -5 run.log; \
  echo "equivalence $(EQUIV_TOP): exit status $$status, eqcheck $$(($$(date +%s) - start)) s, all $$(($$(date +%s) - $$(cat start_time))) s"
endef

.PHONY: ci-equiv ci-equiv-bad

ci-equiv:
	$(call equiv_inputs,$(EQUIV_DIR))
	$(call equiv_run,$(EQUIV_DIR))
	@test "$$(cat $(EQUIV_DIR)/status)" = 0 || { echo "equivalence $(EQUIV_TOP): not proved, see $(EQUIV_DIR)/run.log"; exit 1; }
	@echo "equivalence $(EQUIV_TOP): proved"

# Passes only when eqcheck finds a difference (exit status 1): no answer, a
# refused input or a crash is a failure of the check.
ci-equiv-bad:
	$(call equiv_inputs,$(EQUIV_BAD_DIR),@tclsh $(EQUIV_BAD_CASE) $(EQUIV_BAD_DIR)/in/net.v)
	$(call equiv_run,$(EQUIV_BAD_DIR))
	@test "$$(cat $(EQUIV_BAD_DIR)/status)" = 1 || { echo "equivalence $(EQUIV_TOP): missed the fault of $(EQUIV_BAD_CASE)"; exit 1; }
	@echo "equivalence $(EQUIV_TOP): caught the fault of $(EQUIV_BAD_CASE)"
