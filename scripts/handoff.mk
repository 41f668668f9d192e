# HAND-OFF VIEWS
# One folder a level. The flow's outputs are copied, never rewritten, and
# what the flow does not write for the top is made here.
HANDOFF_DIR := build/handoff
HANDOFF_LANE := $(HANDOFF_DIR)/ste_lane
HANDOFF_TOP := $(HANDOFF_DIR)/ste_top
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_MODES := func shift mbist

# CORNER LIBRARIES
STD_LIB_slow := $(LIB_FILES)
STD_LIB_typ := $(TYP_LIB_FILES)
STD_LIB_fast := $(FAST_LIB_FILES)
SRAM_CORNER_slow := $(CORNER)
SRAM_CORNER_typ := $(TYP_CORNER)
SRAM_CORNER_fast := $(SRAM_FAST_CORNER)
LANE_LIBS = $(STD_LIB_$(1)) $(call sram_corner_libs,$(LANE_MACROS),$(SRAM_CORNER_$(1)))
TOP_LIBS = $(STD_LIB_$(1)) $(call sram_corner_libs,$(TOP_MACROS),$(SRAM_CORNER_$(1))) $(LANE_DIR)/ste_lane_$(1).lib
HANDOFF_LANE_LEFS := $(TECH_LEF) $(SC_LEF) $(call sram_lefs,$(LANE_MACROS))
HANDOFF_TOP_LEFS := $(TECH_LEF) $(SC_LEF) $(call sram_lefs,$(TOP_MACROS)) $(LANE_DIR)/ste_lane.lef

# COPIES OF THE FLOW'S VIEWS
# The pre-scan netlist is the synthesized one, before the scan flops are
# swapped in.
HANDOFF_LANE_COPIES := $(HANDOFF_LANE)/ste_lane.gds $(HANDOFF_LANE)/ste_lane.lef $(HANDOFF_LANE)/ste_lane.v \
  $(HANDOFF_LANE)/ste_lane_prescan.v \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_LANE)/ste_lane_$(corner).lib $(HANDOFF_LANE)/ste_lane_$(corner).spef)
HANDOFF_TOP_COPIES := $(HANDOFF_TOP)/ste_top.gds $(HANDOFF_TOP)/ste_top.v $(HANDOFF_TOP)/ste_top_prescan.v \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TOP)/ste_top_$(corner).spef)

define copy_view
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@.partial
	@mv $$@.partial $$@

endef

$(eval $(call copy_view,$(HANDOFF_LANE)/ste_lane.gds,$(LANE_DIR)/final.gds))
$(eval $(call copy_view,$(HANDOFF_LANE)/ste_lane.lef,$(LANE_DIR)/ste_lane.lef))
$(eval $(call copy_view,$(HANDOFF_LANE)/ste_lane.v,$(LANE_DIR)/ste_lane.v))
$(eval $(call copy_view,$(HANDOFF_LANE)/ste_lane_prescan.v,$(LANE_DIR)/1_synth.v))
HANDOFF_TOP_DIR := $(TOP_DIR)
$(eval $(call copy_view,$(HANDOFF_TOP)/ste_top.gds,$(HANDOFF_TOP_DIR)/final.gds))
$(eval $(call copy_view,$(HANDOFF_TOP)/ste_top.v,$(HANDOFF_TOP_DIR)/ste_top.v))
$(eval $(call copy_view,$(HANDOFF_TOP)/ste_top_prescan.v,$(HANDOFF_TOP_DIR)/1_synth.v))
$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call copy_view,$(HANDOFF_LANE)/ste_lane_$(corner).lib,$(LANE_DIR)/ste_lane_$(corner).lib)) \
  $(eval $(call copy_view,$(HANDOFF_LANE)/ste_lane_$(corner).spef,$(LANE_DIR)/ste_lane_$(corner).spef)) \
  $(eval $(call copy_view,$(HANDOFF_TOP)/ste_top_$(corner).spef,$(HANDOFF_TOP_DIR)/ste_top_$(corner).spef)))

# TOP ABSTRACT AND TIMING VIEWS
# One corner a session, from the flow's constraints without drivers. The
# slow session also writes the abstract.
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP)/ste_top.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TOP)/ste_top_$(corner).lib)

define top_view_session
$(2): $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_TOP_DIR)/ste_top_$(1).spef $(call TOP_LIBS,$(1)) $(HANDOFF_TOP_LEFS) $(TOP_SDC_INPUTS) scripts/handoff_views.tcl
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)
	@echo "ste_top: hand-off views at the $(1) corner"
	@HANDOFF_LEVEL=ste_top HANDOFF_CORNER=$(1) HANDOFF_DIR=$(HANDOFF_TOP) HANDOFF_PROJECT_SDC=$(TOP_SDC) \
	  HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" HANDOFF_LIBS="$(call TOP_LIBS,$(1))" HANDOFF_DATABASE=$(HANDOFF_TOP_DIR)/final.odb \
	  HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/ste_top_$(1).spef $(run_layout) scripts/handoff_views.tcl > $(HANDOFF_WORK)/views_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views_$(1).log; exit 1; }
	@$(check_layout_log) $(HANDOFF_WORK)/views_$(1).log

endef

$(eval $(call top_view_session,slow,$(HANDOFF_TOP)/ste_top_slow.lib $(HANDOFF_TOP)/ste_top.lef &))
$(eval $(call top_view_session,typ,$(HANDOFF_TOP)/ste_top_typ.lib))
$(eval $(call top_view_session,fast,$(HANDOFF_TOP)/ste_top_fast.lib))

# STAND-ALONE CONSTRAINTS
# Each mode's constraints at each corner, read in OpenROAD on the routed
# netlist and parasitics, written out, and rewritten with the clock's
# arrival as numbers. The session keeps the slack that the project's
# constraints give, which the check below holds each file to.
HANDOFF_SDC_SCRIPTS := scripts/handoff_sdc.tcl scripts/handoff_common.tcl scripts/check_results.tcl
HANDOFF_SDC_FILES :=
HANDOFF_SDC_FIGURES :=

# Each level's netlist and parasitics come from one folder: the top's from
# the one it is handed off from. A session whose log names an object that
# the netlist or the parasitics do not hold fails, and its outputs go.
HANDOFF_NETLIST_LANE = $(LANE_DIR)/ste_lane.v
HANDOFF_NETLIST_TOP = $(HANDOFF_TOP_DIR)/ste_top.v
HANDOFF_SPEF_DIR_LANE = $(LANE_DIR)
HANDOFF_SPEF_DIR_TOP = $(HANDOFF_TOP_DIR)

# Level, short level name, mode, corner
define handoff_sdc
HANDOFF_SDC_FILES += $(HANDOFF_DIR)/$(1)/$(1)_$(3)_$(4).sdc
HANDOFF_SDC_FIGURES += $(HANDOFF_WORK)/sdc/$(1)_$(3)_$(4).figures

$(HANDOFF_DIR)/$(1)/$(1)_$(3)_$(4).sdc $(HANDOFF_WORK)/sdc/$(1)_$(3)_$(4).figures &: $(HANDOFF_NETLIST_$(2)) $(HANDOFF_SPEF_DIR_$(2))/$(1)_$(4).spef \
    $(call $(2)_LIBS,$(4)) constraints/$(1)_$(3).sdc $($(2)_SDC_INPUTS) $(HANDOFF_SDC_SCRIPTS) scripts/handoff.mk
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/sdc
	@echo "$(1): hand-off constraints, $(3) mode, $(4) corner"
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_PROJECT_SDC=constraints/$(1)_$(3).sdc \
	  HANDOFF_LEFS="$(HANDOFF_$(2)_LEFS)" HANDOFF_LIBS="$(call $(2)_LIBS,$(4))" HANDOFF_NETLIST=$(HANDOFF_NETLIST_$(2)) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF_DIR_$(2))/$(1)_$(4).spef HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(3)_$(4).sdc \
	  HANDOFF_FIGURES=$(HANDOFF_WORK)/sdc/$(1)_$(3)_$(4).figures \
	  $(check_layout) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(3)_$(4).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc/$(1)_$(3)_$(4).log; rm -f $(HANDOFF_DIR)/$(1)/$(1)_$(3)_$(4).sdc; exit 1; }
	@$(check_layout_log) $(HANDOFF_WORK)/sdc/$(1)_$(3)_$(4).log \
	  || { rm -f $(HANDOFF_DIR)/$(1)/$(1)_$(3)_$(4).sdc $(HANDOFF_WORK)/sdc/$(1)_$(3)_$(4).figures; exit 1; }

endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call handoff_sdc,ste_lane,LANE,$(mode),$(corner))) \
  $(eval $(call handoff_sdc,ste_top,TOP,$(mode),$(corner)))))

# Each hand-off SDC alone against the project's slack; the bad input adds a
# budget without the clock's arrival and a source line to the lane's func
# file at the slow corner.
HANDOFF_SDC_CHECK = HANDOFF_TOOL='$(check_layout)' tclsh scripts/handoff_sdc_check.tcl
HANDOFF_SDC_BAD_CASE := tests/cases/handoff_sdc_bad.sdc
HANDOFF_SDC_BAD_FAULTS := standalone_ste_lane_func_slow slack_ste_lane_func_slow

$(HANDOFF_DIR)/sdc_check.txt: $(HANDOFF_SDC_FILES) $(HANDOFF_SDC_FIGURES) scripts/handoff_sdc_check.tcl
	@HANDOFF_REFERENCES="$(HANDOFF_SDC_FIGURES)" HANDOFF_CHECK_DIR=$(HANDOFF_WORK)/sdc_check \
	  HANDOFF_RESULT=$@.partial $(HANDOFF_SDC_CHECK) > $(HANDOFF_WORK)/sdc_check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) |items met' $(HANDOFF_WORK)/sdc_check.log; \
	  if [ $$status -ne 0 ]; then rm -f $@.partial; exit 1; fi
	@mv $@.partial $@

handoff-sdc-check: $(HANDOFF_DIR)/sdc_check.txt

handoff-sdc-check-bad: $(HANDOFF_LANE)/ste_lane_func_slow.sdc $(HANDOFF_WORK)/sdc/ste_lane_func_slow.figures
	@mkdir -p $(HANDOFF_WORK)/sdc_check_bad
	@cat $(HANDOFF_LANE)/ste_lane_func_slow.sdc $(HANDOFF_SDC_BAD_CASE) > $(HANDOFF_WORK)/sdc_check_bad/ste_lane_func_slow.sdc
	@HANDOFF_REFERENCES=$(HANDOFF_WORK)/sdc/ste_lane_func_slow.figures HANDOFF_SDC=$(HANDOFF_WORK)/sdc_check_bad/ste_lane_func_slow.sdc \
	  HANDOFF_CHECK_DIR=$(HANDOFF_WORK)/sdc_check_bad HANDOFF_RESULT=$(HANDOFF_WORK)/sdc_check_bad.txt \
	  $(HANDOFF_SDC_CHECK) > $(HANDOFF_WORK)/sdc_check_bad.log 2>&1; \
	  $(call expect_failure,hand-off constraint check,$(HANDOFF_WORK)/sdc_check_bad.log,$(HANDOFF_SDC_BAD_FAULTS),$(HANDOFF_SDC_BAD_CASE))

# The top's reference figures read again with parasitics that do not belong
# to its netlist, the lane's, as release 1.2's first hand-off read an older
# top's: the check must fail on the warnings of missing objects.
HANDOFF_SDC_BAD_SPEF := $(LANE_DIR)/ste_lane_slow.spef

handoff-sdc-check-bad-spef: $(HANDOFF_TOP)/ste_top_func_slow.sdc $(HANDOFF_WORK)/sdc/ste_top_func_slow.figures $(HANDOFF_SDC_BAD_SPEF)
	@mkdir -p $(HANDOFF_WORK)/sdc_check_bad_spef
	@test "$(HANDOFF_SDC_BAD_SPEF)" != "$(HANDOFF_SPEF_DIR_TOP)/ste_top_slow.spef" \
	  || { echo "the bad parasitics are the top's own: no bad input"; exit 1; }
	@sed 's|^spef .*|spef $(HANDOFF_SDC_BAD_SPEF)|' $(HANDOFF_WORK)/sdc/ste_top_func_slow.figures \
	  > $(HANDOFF_WORK)/sdc_check_bad_spef/reference.figures
	@HANDOFF_REFERENCES=$(HANDOFF_WORK)/sdc_check_bad_spef/reference.figures \
	  HANDOFF_CHECK_DIR=$(HANDOFF_WORK)/sdc_check_bad_spef HANDOFF_RESULT=$(HANDOFF_WORK)/sdc_check_bad_spef.txt \
	  $(HANDOFF_SDC_CHECK) > $(HANDOFF_WORK)/sdc_check_bad_spef.log 2>&1; \
	  $(call expect_failure,hand-off constraint check,$(HANDOFF_WORK)/sdc_check_bad_spef.log,slack_ste_top_func_slow,$(HANDOFF_SDC_BAD_SPEF))

# HOLD FROM THE INPUTS
# The top's worst hold path from an input in each mode, in the hand-off's
# own session at the fast corner, and the same path in a second session on
# the parasitics that the sign-off command extracted for that corner, where
# the constraints choose their reference register again: how each times the
# input budgets (doc/integration.rst).
SIGNOFF_TOP_FAST_SPEF := build/signoff/ste_top/parasitics/$(FAST_CORNER).spef
HANDOFF_HOLD_TRACES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/hold_trace_$(mode).txt)

hold_trace_session = HANDOFF_LEVEL=ste_top HANDOFF_PROJECT_SDC=constraints/ste_top_$*.sdc HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" \
  HANDOFF_LIBS="$(call TOP_LIBS,fast)" HANDOFF_NETLIST=$(HANDOFF_NETLIST_TOP) HANDOFF_SPEF=$(1) \
  HANDOFF_FROM="$(2)" HANDOFF_TO="$(3)" HANDOFF_OUT=$(4) $(check_layout) scripts/handoff_hold_trace.tcl

$(HANDOFF_WORK)/hold_trace_%.txt: $(HANDOFF_NETLIST_TOP) $(HANDOFF_SPEF_DIR_TOP)/ste_top_fast.spef $(call TOP_LIBS,fast) \
    $(TOP_SDC_INPUTS) constraints/ste_top_%.sdc scripts/handoff_hold_trace.tcl scripts/handoff_common.tcl
	@mkdir -p $(@D)
	@test -f $(SIGNOFF_TOP_FAST_SPEF) || { echo "no sign-off parasitics $(SIGNOFF_TOP_FAST_SPEF)"; exit 1; }
	@$(call hold_trace_session,$(HANDOFF_SPEF_DIR_TOP)/ste_top_fast.spef,,,$@.handoff) > $(HANDOFF_WORK)/hold_trace_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/hold_trace_$*.log; exit 1; }
	@$(check_layout_log) $(HANDOFF_WORK)/hold_trace_$*.log || exit 1
	@path=$$(sed -n '1s/.* ns, \(.*\) to \(.*\)$$/\1 \2/p' $@.handoff); test -n "$$path" || { echo "no path in $@.handoff"; exit 1; }; \
	  set -- $$path; $(call hold_trace_session,$(SIGNOFF_TOP_FAST_SPEF),$$1,$$2,$@.signoff) > $(HANDOFF_WORK)/hold_trace_$*_signoff.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/hold_trace_$*_signoff.log; exit 1; }
	@$(check_layout_log) $(HANDOFF_WORK)/hold_trace_$*_signoff.log || exit 1
	@cat $@.handoff $@.signoff > $@ && rm $@.handoff $@.signoff
	@echo "$*: $$(grep -E '^(worst hold|the same path|reference pin of clk_core)' $@ | sed 's/, parasitics [^:]*:/:/' | tr '\n' ' ')"

.PHONY: handoff-hold-trace
handoff-hold-trace: $(HANDOFF_HOLD_TRACES)

# PIN MAPS
$(HANDOFF_LANE)/ste_lane_pins.csv: $(LANE_DIR)/final.def scripts/handoff_pins.py
	@mkdir -p $(@D)
	python3 scripts/handoff_pins.py $< $@

$(HANDOFF_TOP)/ste_top_pins.csv: $(HANDOFF_TOP_DIR)/final.def scripts/handoff_pins.py
	@mkdir -p $(@D)
	python3 scripts/handoff_pins.py $< $@

# POWER REPORTS AND IR MAPS
# The power check's runs, into a folder of their own. The reports are taken
# whatever the check's verdicts, which stand in its result file and in the
# record; a missing report fails.
HANDOFF_POWER := $(HANDOFF_DIR)/power
HANDOFF_POWER_RUNS := idle partial full
HANDOFF_POWER_OUTPUTS := $(foreach run,$(HANDOFF_POWER_RUNS),$(HANDOFF_POWER)/power_$(run).rpt $(HANDOFF_POWER)/power_$(run)_ste_lane.rpt) \
  $(foreach level,ste_top ste_lane,$(foreach rail,VDD VSS,$(HANDOFF_POWER)/ir_$(level)_$(rail).csv))

$(HANDOFF_POWER_OUTPUTS) $(HANDOFF_POWER)/power_ratio.txt &: $(POWER_RUNS) $(TOP_NETLIST) $(LANE_NETLIST) \
    $(call top_spef,typ) $(call lane_spef,typ) $(HANDOFF_TOP_DIR)/final.odb $(LANE_DIR)/final.odb scripts/power_ratio.tcl scripts/check_results.tcl
	@mkdir -p $(HANDOFF_POWER)
	@rm -f $(HANDOFF_POWER_OUTPUTS)
	@$(POWER_INPUTS) POWER_CHECK_DIR=$(HANDOFF_POWER) POWER_WORK_DIR=$(HANDOFF_POWER)/work \
	  POWER_RESULT=$(HANDOFF_POWER)/power_ratio.txt tclsh scripts/power_ratio.tcl > $(HANDOFF_POWER)/power_ratio.log 2>&1; \
	  echo "power check exit status $$?" >> $(HANDOFF_POWER)/power_ratio.log; \
	  grep -E '^(PASS|FAIL|MISS) |items met|exit status' $(HANDOFF_POWER)/power_ratio.log
	@for file in $(HANDOFF_POWER_OUTPUTS) $(HANDOFF_POWER)/power_ratio.txt; do \
	  test -s $$file || { echo "the power runs wrote no $$file"; exit 1; }; \
	done

HANDOFF_POWER_COPIES := $(foreach run,$(HANDOFF_POWER_RUNS),$(HANDOFF_TOP)/ste_top_power_$(run).rpt $(HANDOFF_LANE)/ste_lane_power_$(run).rpt) \
  $(foreach level,ste_top ste_lane,$(foreach rail,VDD VSS,$(HANDOFF_DIR)/$(level)/$(level)_ir_$(rail).csv))

$(foreach run,$(HANDOFF_POWER_RUNS), \
  $(eval $(call copy_view,$(HANDOFF_TOP)/ste_top_power_$(run).rpt,$(HANDOFF_POWER)/power_$(run).rpt)) \
  $(eval $(call copy_view,$(HANDOFF_LANE)/ste_lane_power_$(run).rpt,$(HANDOFF_POWER)/power_$(run)_ste_lane.rpt)))
$(foreach level,ste_top ste_lane,$(foreach rail,VDD VSS, \
  $(eval $(call copy_view,$(HANDOFF_DIR)/$(level)/$(level)_ir_$(rail).csv,$(HANDOFF_POWER)/ir_$(level)_$(rail).csv))))

# The record of runs/ is rewritten from the figures of these runs.
runs/power_reports.rst: $(HANDOFF_POWER_OUTPUTS) $(HANDOFF_POWER)/power_ratio.txt scripts/power_reports.py
	python3 scripts/power_reports.py --power-dir $(HANDOFF_POWER) --work-dir $(HANDOFF_POWER)/work \
	  --bench-dir $(BENCH_RUN_DIR) --out $@

# MANIFEST
HANDOFF_FILES := $(HANDOFF_LANE_COPIES) $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP_VIEWS) $(HANDOFF_SDC_FILES) \
  $(HANDOFF_LANE)/ste_lane_pins.csv $(HANDOFF_TOP)/ste_top_pins.csv $(HANDOFF_POWER_COPIES)

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_DIR)/sdc_check.txt
	@cd $(HANDOFF_DIR) && for file in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)); do \
	  printf '%s  %10d  %s\n' "$$(sha256sum $$file | cut -c1-16)" "$$(stat -c %s $$file)" "$$file"; \
	done > manifest.txt.partial && mv manifest.txt.partial manifest.txt
	@echo "$(words $(HANDOFF_FILES)) hand-off files in $(HANDOFF_DIR), $$(du -shL $(HANDOFF_LANE) | cut -f1) lane, $$(du -shL $(HANDOFF_TOP) | cut -f1) top"

# TARGETS
.PHONY: handoff handoff-sdc-check handoff-sdc-check-bad handoff-sdc-check-bad-spef power-reports

power-reports: runs/power_reports.rst

handoff: gds-lane views-lane gds-top views-top $(HANDOFF_DIR)/manifest.txt runs/power_reports.rst
	@$(MAKE) --no-print-directory handoff-sdc-check-bad handoff-sdc-check-bad-spef handoff-hold-trace
