# ---------------------------------------------------------------------------
# ECO 1: RESIDUAL COUNTERS
# The released sources stay as they are. The ECO copies them, applies the
# patches in eco/ to the copy, synthesizes the patched top with the
# release's script and settings, and carries the change into the released
# top's routed database by a script of its own.
ECO_DIR := $(patsubst %/,%,$(dir $(ECO_TOP_DIR)))
ECO_SOURCE_DIR := $(ECO_DIR)/src

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb verif model
ECO_DESIGN := $(ECO_SOURCE_DIR)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE_DIR)/,$(RTL_FILES))
ECO_COPY_INPUTS = $(shell find $(ECO_COPIED) -type f | sort) design.json $(ECO_PATCHES) scripts/eco_design.py

$(ECO_SOURCE_DIR)/copy.stamp: FORCE
	$(call stamp,$(ECO_COPY_INPUTS),$(ECO_COPIED))

$(ECO_DESIGN): $(ECO_SOURCE_DIR)/copy.stamp
	@echo "ECO 1: patched copy of the sources"
	@rm -rf $(ECO_SOURCE_DIR)/work && mkdir -p $(ECO_SOURCE_DIR)/work
	@cp -r $(ECO_COPIED) $(ECO_SOURCE_DIR)/work/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCE_DIR)/work --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SOURCE_DIR) && rm -rf $(ECO_COPIED) && mv $(addprefix work/,$(ECO_COPIED)) . && rmdir work
	@python3 scripts/eco_design.py --design design.json --copy-dir $(ECO_SOURCE_DIR) --out $@

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)

# PORT TRACES OF THE PATCHED COPY
# The patched bench carries its own expected trace, made from the patched
# RTL. The release's bench, unchanged, is the regression: its twelve runs on
# the patched RTL must give the release's trace.
ECO_PORT_TRACE := eco/port_trace.txt
ECO_PORT_TRACE_DIR := $(CHECK_DIR)/eco_port_trace
eco_trace_sources = $(ECO_RTL_FILES) $(addprefix $(ECO_SOURCE_DIR)/,$(filter-out $(RTL_FILES),$(BENCH_SOURCES))) \
  $(ECO_SOURCE_DIR)/verif/ste_port_trace.sv $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS)
regression_trace_sources = $(ECO_RTL_FILES) $(filter-out $(RTL_FILES),$(BENCH_SOURCES)) verif/ste_port_trace.sv \
  $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS)
eco_port_trace = SIM_COMMAND='$(run_rtl_sim)' python3 scripts/port_trace.py --jobs 3

.PHONY: eco-port-trace-expected eco-port-trace eco-regression-trace

eco-port-trace-expected: $(ECO_DESIGN)
	$(eco_port_trace) --design $(ECO_DESIGN) --sources $(eco_trace_sources) --out-dir $(ECO_PORT_TRACE_DIR)/expected \
	  --write $(ECO_PORT_TRACE)

eco-port-trace: $(ECO_DESIGN)
	$(eco_port_trace) --design $(ECO_DESIGN) --sources $(eco_trace_sources) --out-dir $(ECO_PORT_TRACE_DIR)/check \
	  --check $(ECO_PORT_TRACE)

eco-regression-trace: $(ECO_DESIGN)
	$(eco_port_trace) --design design.json --sources $(regression_trace_sources) --out-dir $(ECO_PORT_TRACE_DIR)/regression \
	  --check $(PORT_TRACE_EXPECTED)

# SETTINGS
# The ECO's top is built with the released top's settings.
$(ECO_TOP_DIR)/%: export LEVEL := top
$(ECO_TOP_DIR)/%: export DESIGN := ste_top
$(ECO_TOP_DIR)/%: export RESULTS_DIR := $(ECO_TOP_DIR)
$(ECO_TOP_DIR)/%: export SDC_FILE := $(TOP_SDC)
$(ECO_TOP_DIR)/%: SDC_INPUTS := $(TOP_SDC_INPUTS)
$(ECO_TOP_DIR)/%: export RTL_FILES := $(ECO_RTL_FILES)
$(ECO_TOP_DIR)/%: export SYNTH_BLACKBOXES := ste_lane
$(ECO_TOP_DIR)/%: export SYNTH_RESETS := rst_core_n hresetn
$(ECO_TOP_DIR)/%: export SYNTH_MACRO_LIBS := $(call sram_libs,$(TOP_MACROS))
$(ECO_TOP_DIR)/%: export SYNTH_MACRO_LEFS := $(call sram_lefs,$(TOP_MACROS))
$(ECO_TOP_DIR)/%: export MACRO_LEFS := $(call sram_lefs,$(TOP_MACROS)) $(LANE_DIR)/ste_lane.lef
$(ECO_TOP_DIR)/%: export MACRO_LIB_FILES := $(call sram_libs,$(TOP_MACROS)) $(LANE_DIR)/ste_lane_slow.lib
$(ECO_TOP_DIR)/%: export FAST_MACRO_LIB_FILES := $(call sram_corner_libs,$(TOP_MACROS),$(SRAM_FAST_CORNER)) $(LANE_DIR)/ste_lane_fast.lib
$(ECO_TOP_DIR)/%: export TYP_MACRO_LIB_FILES := $(call sram_corner_libs,$(TOP_MACROS),$(TYP_CORNER)) $(LANE_DIR)/ste_lane_typ.lib
$(ECO_TOP_DIR)/%: export LANE_MASTER := ste_lane
$(ECO_TOP_DIR)/%: export CLOCK_MAX_SKEW := 0.15
$(ECO_TOP_DIR)/%: CELL_GDS_FILES := $(CELL_GDS) $(call sram_gds,$(TOP_MACROS) $(LANE_MACROS))
$(ECO_TOP_DIR)/%: BLOCK_GDS_FILES := $(LANE_DIR)/final.gds

# A target's settings pass to what it is built from, so the released levels
# hold their own sources and lane master against the ECO's.
$(TOP_DIR)/%: export RTL_FILES := $(RTL_FILES)
$(LANE_DIR)/%: export RTL_FILES := $(RTL_FILES)
$(LANE_DIR)/%: export LANE_MASTER :=

# PATCHED SYNTHESIS
# The release's synthesis rule and script, on the patched copy.
$(ECO_TOP_DIR)/1_synth.stamp: $(ECO_DESIGN)

# CONES
# The registers, ports and memory pins whose cones differ between the two
# synthesized netlists, and the new cones as tables for the ECO stage.
ECO_CONES_DIR := $(ECO_TOP_DIR)/cones
ECO_CONES_INPUTS = $(TOP_DIR)/1_synth.v $(ECO_TOP_DIR)/1_synth.v scripts/eco_cones.py $(TYP_LIB_FILES) \
  $(call sram_corner_libs,$(TOP_MACROS),$(TYP_CORNER)) rtl/ste_lane.sv

$(ECO_TOP_DIR)/cones.stamp: $(TOP_DIR)/1_synth.v $(ECO_TOP_DIR)/1_synth.v FORCE
	$(call stamp,$(ECO_CONES_INPUTS),cones)

$(ECO_CONES_DIR)/summary.txt: $(ECO_TOP_DIR)/cones.stamp
	@echo "ECO 1: cones"
	@rm -rf $(@D) && mkdir -p $(@D)
	@python3 scripts/eco_cones.py --old $(TOP_DIR)/1_synth.v --new $(ECO_TOP_DIR)/1_synth.v \
	  --liberty $(TYP_LIB_FILES) $(call sram_corner_libs,$(TOP_MACROS),$(TYP_CORNER)) \
	  --blackbox ste_lane=rtl/ste_lane.sv --prove-leaves 16 --out-dir $(@D) > $(ECO_TOP_DIR)/cones.log 2>&1 || \
	  { tail -5 $(ECO_TOP_DIR)/cones.log; exit 1; }

# ECO STAGE
# It starts from the released top's database after its antenna stage, and
# writes this folder's 12_fill, which the release's antenna, final, GDS and
# view stages then take as they take the top's.
ECO_SCRIPT := eco_residual_counters
ECO_START := $(TOP_DIR)/13_antenna_eco.odb
eco_stage_environment = ECO_START_DATABASE=$(ECO_START) ECO_START_CHAINS=$(TOP_DIR)/6_scan_chains.tsv \
  ECO_PATCH_DIR=$(ECO_CONES_DIR) ANTENNA_CELL=$(ANTENNA_CELL)

$(ECO_TOP_DIR)/12_fill.stamp: $(ECO_START) $(ECO_CONES_DIR)/summary.txt FORCE
	$(call stamp,$(ECO_START) $(TOP_DIR)/6_scan_chains.tsv $(wildcard $(ECO_CONES_DIR)/*.tsv) $(SDC_INPUTS) \
	  $(CORNER_SCRIPTS) $(FLOW_DIR)/$(ECO_SCRIPT).tcl $(CORNER_VIEWS),$(LAYOUT_SETTINGS) $(FILL_CELLS))

$(ECO_TOP_DIR)/12_fill.odb: $(ECO_TOP_DIR)/12_fill.stamp
	$(call run_layout_stage,12_eco,$(ECO_SCRIPT),$(eco_stage_environment))

$(ECO_TOP_DIR)/13_antenna_eco.stamp: $(LANE_DIR)/final.gds
$(ECO_TOP_DIR)/final_gds.stamp: $(LANE_DIR)/final.gds

# VIEWS
ECO_HANDOFF := $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP_DIR)/ste_top_$(corner).spef) $(ECO_TOP_DIR)/ste_top.v \
  $(ECO_TOP_DIR)/ste_top.sdc

$(ECO_HANDOFF) &: $(ECO_TOP_DIR)/views.stamp
	@rm -f $(@D)/views.rpt
	$(foreach corner,$(VIEW_CORNERS),$(call run_view_session,$(corner)))

# TARGETS
.PHONY: synth-eco route-eco gds-eco views-eco eco-top signoff-eco

synth-eco: $(ECO_TOP_DIR)/1_synth.v

route-eco: $(ECO_TOP_DIR)/final.odb

gds-eco: $(ECO_TOP_DIR)/final.gds

views-eco: $(ECO_HANDOFF)

eco-top: gds-eco views-eco

signoff-eco: eco-top check-ir-taps-eco
	signoff run signoff/ste_top_eco.toml -j $(SIGNOFF_CORES)

.PHONY: check-ir-taps-eco
check-ir-taps-eco: $(TOP_DIR)/4_grid.odb
	python3 scripts/ir_taps.py --taps $(IR_TAPS) --config signoff/ste_top_eco.toml

# FROZEN EXCEPTIONS
# The removed cells, new flops and new clock leaf buffers of the ECO stage's
# report, written into the ECO's sign-off configuration.
.PHONY: eco-frozen-except check-eco-frozen-except
eco-frozen-except: $(ECO_TOP_DIR)/final.def
	python3 scripts/eco_frozen_except.py --report $(ECO_TOP_DIR)/12_eco.rpt --def $(ECO_TOP_DIR)/final.def --config signoff/ste_top_eco.toml

check-eco-frozen-except: $(ECO_TOP_DIR)/final.def
	python3 scripts/eco_frozen_except.py --report $(ECO_TOP_DIR)/12_eco.rpt --def $(ECO_TOP_DIR)/final.def --config signoff/ste_top_eco.toml --check
