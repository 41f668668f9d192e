include tools/tools.mk

.DEFAULT_GOAL := place-top
.NOTINTERMEDIATE:
.DELETE_ON_ERROR:

# KIT
PDK_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
CORNER := slow_1p08V_125C
TECH_LEF := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
SC_LEF := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
LIB_FILES := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER).lib
sram_lefs = $(foreach macro,$(1),$(PDK_REF)/sg13g2_sram/lef/$(macro).lef)
sram_libs = $(foreach macro,$(1),$(PDK_REF)/sg13g2_sram/lib/$(macro)_$(CORNER).lib)

# Scan flops are swapped in after the floorplan, clock gates are instantiated
# only, and the tri-state, delay and antenna cells serve no logic here.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* \
  sg13g2_einvn_* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
LAYOUT_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* \
  sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# DESIGN
SDC_HELPER_DIR := /opt/signoff
RTL_FILES := rtl/ste_pkg.sv $(sort $(filter-out rtl/ste_pkg.sv,$(wildcard rtl/*.sv rtl/*/*.sv)))
FLOW_DIR := flow
FLOW_BUILD := build/flow
LANE_DIR := $(FLOW_BUILD)/ste_lane
TOP_DIR := $(FLOW_BUILD)/ste_top
LANE_SDC := constraints/ste_lane_flow.sdc
TOP_SDC := constraints/ste_top_flow.sdc
LANE_SDC_INPUTS := $(LANE_SDC) constraints/ste_lane_common.sdc $(SDC_HELPER_DIR)/sdc.tcl
TOP_SDC_INPUTS := $(TOP_SDC) constraints/ste_top_common.sdc $(SDC_HELPER_DIR)/sdc.tcl
LANE_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist

export PDK_REF PLATFORM_DIR TECH_LEF SC_LEF LIB_FILES SDC_HELPER_DIR FLOW_DIR
export SYNTH_DONT_USE LAYOUT_DONT_USE RTL_FILES
export SYNTH_THREADS := $(SYNTHESIS_THREADS)
export THREADS := $(LAYOUT_THREADS)

$(LANE_DIR)/%: export LEVEL := lane
$(LANE_DIR)/%: export DESIGN := ste_lane
$(LANE_DIR)/%: export RESULTS_DIR := $(LANE_DIR)
$(LANE_DIR)/%: export SDC_FILE := $(LANE_SDC)
$(LANE_DIR)/%: SDC_INPUTS := $(LANE_SDC_INPUTS)
$(LANE_DIR)/%: export SYNTH_BLACKBOXES :=
$(LANE_DIR)/%: export SYNTH_RESETS := rst_core_n
$(LANE_DIR)/%: export SYNTH_MACRO_LIBS := $(call sram_libs,$(LANE_MACROS))
$(LANE_DIR)/%: export SYNTH_MACRO_LEFS := $(call sram_lefs,$(LANE_MACROS))
$(LANE_DIR)/%: export MACRO_LEFS := $(call sram_lefs,$(LANE_MACROS))
$(LANE_DIR)/%: export MACRO_LIB_FILES := $(call sram_libs,$(LANE_MACROS))
$(LANE_DIR)/%: FLOORPLAN_SCRIPT := floorplan_lane
$(LANE_DIR)/%: GRID_SCRIPT := grid_lane
$(LANE_DIR)/%: LEVEL_INPUTS :=

# The top is synthesized with the lane as a black box and placed with the
# lane's abstract and timing view from its own placement.
LANE_VIEWS := $(LANE_DIR)/ste_lane.lef $(LANE_DIR)/ste_lane_slow.lib
$(TOP_DIR)/%: export LEVEL := top
$(TOP_DIR)/%: export DESIGN := ste_top
$(TOP_DIR)/%: export RESULTS_DIR := $(TOP_DIR)
$(TOP_DIR)/%: export SDC_FILE := $(TOP_SDC)
$(TOP_DIR)/%: SDC_INPUTS := $(TOP_SDC_INPUTS)
$(TOP_DIR)/%: export SYNTH_BLACKBOXES := ste_lane
$(TOP_DIR)/%: export SYNTH_RESETS := rst_core_n hresetn
$(TOP_DIR)/%: export SYNTH_MACRO_LIBS := $(call sram_libs,$(TOP_MACROS))
$(TOP_DIR)/%: export SYNTH_MACRO_LEFS := $(call sram_lefs,$(TOP_MACROS))
$(TOP_DIR)/%: export MACRO_LEFS := $(call sram_lefs,$(TOP_MACROS)) $(LANE_DIR)/ste_lane.lef
$(TOP_DIR)/%: export MACRO_LIB_FILES := $(call sram_libs,$(TOP_MACROS)) $(LANE_DIR)/ste_lane_slow.lib
$(TOP_DIR)/%: FLOORPLAN_SCRIPT := floorplan_top
$(TOP_DIR)/%: GRID_SCRIPT := grid_top
$(TOP_DIR)/%: LEVEL_INPUTS := $(LANE_VIEWS)
$(TOP_DIR)/2_floorplan.stamp: $(LANE_VIEWS)

# STAMPS
# A stage is redone when the content of its inputs or its settings change,
# never for a date alone. Its stamp holds the inputs' hashes and is rewritten
# only when they differ.
FORCE:

define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_VIEWS = $(LIB_FILES) $(SYNTH_MACRO_LIBS) $(TECH_LEF) $(SC_LEF) $(SYNTH_MACRO_LEFS)
SYNTH_SETTINGS = $(SYNTHESIS_VERSION) $(DESIGN) $(SYNTH_DONT_USE) $(SYNTH_BLACKBOXES) $(SYNTH_RESETS)
LAYOUT_VIEWS = $(LIB_FILES) $(MACRO_LIB_FILES) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(PLATFORM_DIR)/setRC.tcl
LAYOUT_SETTINGS = $(LAYOUT_VERSION) $(DESIGN) $(THREADS) $(LAYOUT_DONT_USE)

define run_layout_stage
@rm -f $(@D)/$(1).rpt
@echo "$(DESIGN): $(1)"
@start=$$(date +%s); \
  if ! $(run_layout) $(FLOW_DIR)/$(2).tcl > $(@D)/$(1).log 2>&1; then tail -20 $(@D)/$(1).log; exit 1; fi; \
  echo "$(1) $$(($$(date +%s) - $$start)) s" >> $(@D)/run_times.txt
@$(check_layout_log) $(@D)/$(1).log || { rm -f $@; exit 1; }
endef

# SYNTHESIS
%/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_INPUTS) $(SYNTHESIS_SCRIPT) $(SYNTH_VIEWS),$(SYNTH_SETTINGS))

%/1_synth.v: %/1_synth.stamp
	@echo "$(DESIGN): 1_synth"
	@export OUT_DIR=$(@D); start=$$(date +%s); \
	  if ! $(run_synthesis) > $(@D)/1_synth.log 2>&1; then tail -20 $(@D)/1_synth.log; exit 1; fi; \
	  echo "1_synth $$(($$(date +%s) - $$start)) s" >> $(@D)/run_times.txt

# FLOORPLAN TO DETAILED PLACEMENT
%/2_floorplan.stamp: %/1_synth.v FORCE
	$(call stamp,$< $(LEVEL_INPUTS) $(SDC_INPUTS) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/$(FLOORPLAN_SCRIPT).tcl $(LAYOUT_VIEWS),$(LAYOUT_SETTINGS))

%/2_floorplan.odb: %/2_floorplan.stamp
	$(call run_layout_stage,2_floorplan,$(FLOORPLAN_SCRIPT))

%/3_scan_swap.stamp: %/2_floorplan.odb FORCE
	$(call stamp,$< $(SDC_INPUTS) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/scan_swap.tcl $(LAYOUT_VIEWS),$(LAYOUT_SETTINGS))

%/3_scan_swap.odb: %/3_scan_swap.stamp
	$(call run_layout_stage,3_scan_swap,scan_swap)

%/4_grid.stamp: %/3_scan_swap.odb FORCE
	$(call stamp,$< $(SDC_INPUTS) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/$(GRID_SCRIPT).tcl $(LAYOUT_VIEWS),$(LAYOUT_SETTINGS))

%/4_grid.odb: %/4_grid.stamp
	$(call run_layout_stage,4_grid,$(GRID_SCRIPT))

%/5_global_place.stamp: %/4_grid.odb FORCE
	$(call stamp,$< $(SDC_INPUTS) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/global_place.tcl $(LAYOUT_VIEWS),$(LAYOUT_SETTINGS))

%/5_global_place.odb: %/5_global_place.stamp
	$(call run_layout_stage,5_global_place,global_place)

%/6_scan_stitch.stamp: %/5_global_place.odb FORCE
	$(call stamp,$< $(SDC_INPUTS) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/scan_stitch.tcl $(LAYOUT_VIEWS),$(LAYOUT_SETTINGS))

%/6_scan_stitch.odb: %/6_scan_stitch.stamp
	$(call run_layout_stage,6_scan_stitch,scan_stitch)

%/7_detail_place.stamp: %/6_scan_stitch.odb FORCE
	$(call stamp,$< $(@D)/6_scan_chains.tsv $(SDC_INPUTS) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/detail_place.tcl $(LAYOUT_VIEWS),$(LAYOUT_SETTINGS))

%/7_detail_place.odb: %/7_detail_place.stamp
	$(call run_layout_stage,7_detail_place,detail_place)

# LANE VIEWS
$(LANE_DIR)/8_abstract.stamp: $(LANE_DIR)/7_detail_place.odb FORCE
	$(call stamp,$< $(SDC_INPUTS) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/abstract.tcl $(LAYOUT_VIEWS),$(LAYOUT_SETTINGS))

$(LANE_VIEWS) &: $(LANE_DIR)/8_abstract.stamp
	$(call run_layout_stage,8_abstract,abstract)

# TARGETS
.PHONY: synth-lane place-lane synth-top place-top flow-ci clean

synth-lane: $(LANE_DIR)/1_synth.v

place-lane: $(LANE_DIR)/7_detail_place.odb $(LANE_VIEWS)

synth-top: $(TOP_DIR)/1_synth.v

place-top: $(TOP_DIR)/7_detail_place.odb

flow-ci: $(LANE_DIR)/5_global_place.odb

clean:
	rm -rf $(FLOW_BUILD)
