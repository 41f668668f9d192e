include tools/tools.mk

.DEFAULT_GOAL := place-top
.NOTINTERMEDIATE:
.DELETE_ON_ERROR:

# KIT
PDK_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
CORNER := slow_1p08V_125C
# Sign-off reads the platform's LEF views, whose via rules are named apart
# from the kit's own, so the layout is built on them too and its DEF reads
# back there.
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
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
# routed lane's abstract and timing view (LANE VIEWS below).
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
  if ! $(3) $(run_layout) $(FLOW_DIR)/$(2).tcl > $(@D)/$(1).log 2>&1; then tail -20 $(@D)/$(1).log; exit 1; fi; \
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
	$(call stamp,$< $(@D)/6_scan_chains.tsv $(SDC_INPUTS) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/spares.tcl $(LAYOUT_VIEWS),$(LAYOUT_SETTINGS))

%/7_detail_place.odb: %/7_detail_place.stamp
	$(call run_layout_stage,7_detail_place,detail_place)

# TARGETS
.PHONY: synth-lane place-lane synth-top place-top flow-ci clean

synth-lane: $(LANE_DIR)/1_synth.v

place-lane: $(LANE_DIR)/7_detail_place.odb

synth-top: $(TOP_DIR)/1_synth.v

place-top: $(TOP_DIR)/7_detail_place.odb

flow-ci: $(LANE_DIR)/5_global_place.odb

clean:
	rm -rf $(FLOW_BUILD)

# ---------------------------------------------------------------------------
# CLOCK TREE TO GDS
# Stages after detailed placement, with the same stamps. Each session from
# the clock tree on times setup at the slow corner and hold at the fast one.
FAST_CORNER := fast_1p32V_m40C
TYP_CORNER := typ_1p20V_25C
SRAM_FAST_CORNER := fast_1p32V_m55C
FAST_LIB_FILES := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(FAST_CORNER).lib
TYP_LIB_FILES := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(TYP_CORNER).lib
sram_corner_libs = $(foreach macro,$(1),$(PDK_REF)/sg13g2_sram/lib/$(macro)_$(2).lib)
sram_gds = $(foreach macro,$(1),$(PDK_REF)/sg13g2_sram/gds/$(macro).gds)
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS := $(PDK_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
GDS_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
DECAP_CELLS := sg13g2_decap_8 sg13g2_decap_4
ANTENNA_CELL := sg13g2_antennanp

export FAST_LIB_FILES TYP_LIB_FILES RCX_RULES FILL_CELLS DECAP_CELLS ANTENNA_CELL

$(LANE_DIR)/%: export FAST_MACRO_LIB_FILES := $(call sram_corner_libs,$(LANE_MACROS),$(SRAM_FAST_CORNER))
$(LANE_DIR)/%: export TYP_MACRO_LIB_FILES := $(call sram_corner_libs,$(LANE_MACROS),$(TYP_CORNER))
$(LANE_DIR)/%: export CLOCK_MAX_SKEW := 0.15

CORNER_VIEWS = $(LAYOUT_VIEWS) $(FAST_LIB_FILES) $(FAST_MACRO_LIB_FILES) $(RCX_RULES)
CORNER_SCRIPTS = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/corners.tcl $(LAYOUT_HOOKS)

# CLOCK TREE
%/9_clock_tree.stamp: %/7_detail_place.odb FORCE
	$(call stamp,$< $(SDC_INPUTS) $(CORNER_SCRIPTS) $(FLOW_DIR)/clock_tree.tcl $(CORNER_VIEWS),$(LAYOUT_SETTINGS) $(CLOCK_MAX_SKEW))

%/9_clock_tree.odb: %/9_clock_tree.stamp
	$(call run_layout_stage,9_clock_tree,clock_tree)

# GLOBAL ROUTE
%/10_global_route.stamp: %/9_clock_tree.odb FORCE
	$(call stamp,$< $(SDC_INPUTS) $(CORNER_SCRIPTS) $(FLOW_DIR)/global_route.tcl $(CORNER_VIEWS),$(LAYOUT_SETTINGS) $(ANTENNA_CELL))

%/10_global_route.odb: %/10_global_route.stamp
	$(call run_layout_stage,10_global_route,global_route)

# DETAILED ROUTE, FILL AND FINAL DATABASE
%/11_detail_route.stamp: %/10_global_route.odb FORCE
	$(call stamp,$< $(SDC_INPUTS) $(CORNER_SCRIPTS) $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/decap.tcl $(CORNER_VIEWS),$(LAYOUT_SETTINGS) $(DECAP_CELLS))

%/11_detail_route.odb: %/11_detail_route.stamp
	$(call run_layout_stage,11_detail_route,detail_route)

%/12_fill.stamp: %/11_detail_route.odb FORCE
	$(call stamp,$< $(SDC_INPUTS) $(CORNER_SCRIPTS) $(FLOW_DIR)/fill.tcl $(CORNER_VIEWS),$(LAYOUT_SETTINGS) $(FILL_CELLS))

%/12_fill.odb: %/12_fill.stamp
	$(call run_layout_stage,12_fill,fill)

# ANTENNA ECO
# The stricter antenna deck reads every gate's ratio from this level's own
# GDS, merged as the GDS step below merges it, and each gate over the limit
# gets a diode by an incremental round on the routed database. It is the
# last stage that changes the layout; the top's reads the lanes' GDS.
ANTENNA_LIMIT := 180
ANTENNA_SCRIPT := scripts/antenna_strict.py
CELL_GATES_SCRIPT := scripts/cell_gates.py
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ECO_GDS_INPUTS = $(FLOW_DIR)/gds_merge.py $(KLAYOUT_TECH) $(GDS_LAYER_MAP) $(CELL_GDS_FILES) $(BLOCK_GDS_FILES) \
  $(CELL_GATES_SCRIPT)
eco_environment = KLAYOUT_TECH='$(KLAYOUT_TECH)' GDS_LAYER_MAP='$(GDS_LAYER_MAP)' CELL_GDS_FILES='$(CELL_GDS_FILES)' \
  BLOCK_GDS_FILES='$(BLOCK_GDS_FILES)' SRAM_EMPTY_CELLS='$(SRAM_EMPTY_CELLS)' ANTENNA_LIMIT=$(ANTENNA_LIMIT) \
  ANTENNA_SCRIPT=$(ANTENNA_SCRIPT) KIT_ANTENNA_DECK=$(KIT_ANTENNA_DECK) CELL_GATES_SCRIPT=$(CELL_GATES_SCRIPT) \
  CELL_GDS=$(CELL_GDS)

%/13_antenna_eco.stamp: %/12_fill.odb FORCE
	$(call stamp,$< $(SDC_INPUTS) $(CORNER_SCRIPTS) $(FLOW_DIR)/antenna_eco.tcl $(CORNER_VIEWS) $(ANTENNA_SCRIPT) \
	  $(KIT_ANTENNA_DECK) $(ECO_GDS_INPUTS),$(LAYOUT_SETTINGS) $(FILL_CELLS) $(ANTENNA_CELL) $(ANTENNA_LIMIT))

%/13_antenna_eco.odb: %/13_antenna_eco.stamp
	$(call run_layout_stage,13_antenna_eco,antenna_eco,$(eco_environment))

# LIMIT ECO
# Nets that the antenna rounds left with a pin over its library limit are
# routed again on the routed database. A level without one keeps the
# antenna stage's database.
%/14_limit_eco.stamp: %/13_antenna_eco.odb FORCE
	$(call stamp,$< $(SDC_INPUTS) $(CORNER_SCRIPTS) $(FLOW_DIR)/limit_eco.tcl $(CORNER_VIEWS) $(RCX_RULES),$(LAYOUT_SETTINGS))

%/14_limit_eco.odb: %/14_limit_eco.stamp
	$(call run_layout_stage,14_limit_eco,limit_eco)

%/final.stamp: %/14_limit_eco.odb FORCE
	$(call stamp,$< $(SDC_INPUTS) $(CORNER_SCRIPTS) $(FLOW_DIR)/final.tcl $(CORNER_VIEWS) $(RCX_RULES),$(LAYOUT_SETTINGS) $(DECAP_CELLS))

%/final.odb: %/final.stamp
	$(call run_layout_stage,final,final)

# The stage writes its DEF just before the database. As a second target of
# the pattern rule above, make took the DEF for out of date once the
# database had been considered, and redid the stage.
%/final.def: %/final.odb ;

# GDS
# KLayout merges the routed DEF with the kit's cell and SRAM layouts, and the
# top with the lane's own GDS.
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
SRAM_EMPTY_CELLS := ^RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$
$(LANE_DIR)/%: CELL_GDS_FILES := $(CELL_GDS) $(call sram_gds,$(LANE_MACROS))
$(LANE_DIR)/%: BLOCK_GDS_FILES :=

%/final_gds.stamp: %/final.def FORCE
	$(call stamp,$< $(FLOW_DIR)/gds_merge.py $(KLAYOUT_TECH) $(GDS_LAYER_MAP) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(CELL_GDS_FILES) $(BLOCK_GDS_FILES),$(DESIGN))

%/final.gds: %/final_gds.stamp
	@echo "$(DESIGN): final.gds"
	@start=$$(date +%s); \
	  if ! klayout -zz -r $(FLOW_DIR)/gds_merge.py -rd def_file=$(@D)/final.def -rd gds_out=$@.partial \
	    -rd design=$(DESIGN) -rd technology=$(KLAYOUT_TECH) -rd layer_map=$(GDS_LAYER_MAP) \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS_FILES)" \
	    -rd block_gds="$(BLOCK_GDS_FILES)" -rd allow_empty='$(SRAM_EMPTY_CELLS)' > $(@D)/final_gds.log 2>&1; \
	  then tail -20 $(@D)/final_gds.log; rm -f $@.partial; exit 1; fi; \
	  echo "final_gds $$(($$(date +%s) - $$start)) s" >> $(@D)/run_times.txt
	@mv $@.partial $@

# CHECKS AND CI
include scripts/checks.mk

# LANE VIEWS
# The routed lane's hand-off views, which the top is built on: the abstract,
# a timing view and parasitics for each corner, the netlist and the
# constraints. Each corner is written in a session of its own.
VIEW_CORNERS := slow typ fast
LANE_HANDOFF := $(LANE_VIEWS) $(LANE_DIR)/ste_lane_typ.lib $(LANE_DIR)/ste_lane_fast.lib \
  $(foreach corner,$(VIEW_CORNERS),$(LANE_DIR)/ste_lane_$(corner).spef) $(LANE_DIR)/ste_lane.v $(LANE_DIR)/ste_lane.sdc

define run_view_session
@echo "$(DESIGN): views at the $(1) corner"
@start=$$(date +%s); \
  if ! VIEW_CORNER=$(1) $(run_layout) $(FLOW_DIR)/views.tcl > $(@D)/views_$(1).log 2>&1; then tail -20 $(@D)/views_$(1).log; exit 1; fi; \
  echo "views_$(1) $$(($$(date +%s) - $$start)) s" >> $(@D)/run_times.txt
@$(check_layout_log) $(@D)/views_$(1).log

endef

%/views.stamp: %/final.odb FORCE
	$(call stamp,$< $(SDC_INPUTS) $(CORNER_SCRIPTS) $(FLOW_DIR)/views.tcl $(CORNER_VIEWS) $(TYP_LIB_FILES) $(TYP_MACRO_LIB_FILES),$(LAYOUT_SETTINGS) $(FILL_CELLS) $(DECAP_CELLS))

$(LANE_HANDOFF) &: $(LANE_DIR)/views.stamp
	@rm -f $(@D)/views.rpt
	$(foreach corner,$(VIEW_CORNERS),$(call run_view_session,$(corner)))

# The top's own hand-off: parasitics for each corner, netlist and constraints.
TOP_HANDOFF := $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/ste_top_$(corner).spef) $(TOP_DIR)/ste_top.v $(TOP_DIR)/ste_top.sdc

$(TOP_HANDOFF) &: $(TOP_DIR)/views.stamp
	@rm -f $(@D)/views.rpt
	$(foreach corner,$(VIEW_CORNERS),$(call run_view_session,$(corner)))

# TOP SETTINGS
# The top times the lanes by their routed views at each corner, and merges
# their GDS into its own.
$(TOP_DIR)/%: export FAST_MACRO_LIB_FILES := $(call sram_corner_libs,$(TOP_MACROS),$(SRAM_FAST_CORNER)) $(LANE_DIR)/ste_lane_fast.lib
$(TOP_DIR)/%: export TYP_MACRO_LIB_FILES := $(call sram_corner_libs,$(TOP_MACROS),$(TYP_CORNER)) $(LANE_DIR)/ste_lane_typ.lib
$(TOP_DIR)/%: export LANE_MASTER := ste_lane
$(TOP_DIR)/%: export CLOCK_MAX_SKEW := 0.15
$(TOP_DIR)/%: CELL_GDS_FILES := $(CELL_GDS) $(call sram_gds,$(TOP_MACROS) $(LANE_MACROS))
$(TOP_DIR)/%: BLOCK_GDS_FILES := $(LANE_DIR)/final.gds
$(TOP_DIR)/9_clock_tree.stamp: $(LANE_HANDOFF)
$(TOP_DIR)/final_gds.stamp: $(LANE_DIR)/final.gds
$(TOP_DIR)/13_antenna_eco.stamp: $(LANE_DIR)/final.gds

# SIGN-OFF
SIGNOFF_CORES := 8

# TARGETS
.PHONY: route-lane gds-lane views-lane route-top gds-top views-top signoff-lane signoff-top

route-lane: $(LANE_DIR)/final.odb

gds-lane: $(LANE_DIR)/final.gds

views-lane: $(LANE_HANDOFF)

route-top: $(TOP_DIR)/final.odb

gds-top: $(TOP_DIR)/final.gds

views-top: $(TOP_HANDOFF)

signoff-lane: gds-lane views-lane
	signoff run signoff/ste_lane.toml -j $(SIGNOFF_CORES)

signoff-top: gds-top views-top check-ir-taps
	signoff run signoff/ste_top.toml -j $(SIGNOFF_CORES)

# IR SOURCES
# The top's sign-off configuration names the six taps a rail as IR sources.
# They move with the outline, so the grid stage writes them out and this
# check holds the configuration to them; ir-taps rewrites it.
IR_TAPS := $(TOP_DIR)/4_grid_taps.txt
IR_TAPS_BAD_CASE := tests/cases/ir_taps_moved.txt
.PHONY: check-ir-taps check-ir-taps-bad ir-taps

check-ir-taps: $(TOP_DIR)/4_grid.odb
	python3 scripts/ir_taps.py --taps $(IR_TAPS) --config signoff/ste_top.toml

check-ir-taps-bad:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/ir_taps.py --taps $(IR_TAPS_BAD_CASE) --config signoff/ste_top.toml > $(CHECK_DIR)/ir_taps_bad.log 2>&1; \
	  $(call expect_failure,IR tap check,$(CHECK_DIR)/ir_taps_bad.log,VDD,$(IR_TAPS_BAD_CASE))

ir-taps: $(TOP_DIR)/4_grid.odb
	python3 scripts/ir_taps.py --taps $(IR_TAPS) --config signoff/ste_top.toml --write

# ---------------------------------------------------------------------------
# NETLIST SIMULATION CHECKS
# Scan shift, X after reset and memory BIST on the final netlists of both
# levels, or on the latest stage netlists until the flow has written them.
# Each *-bad target runs its check on the bad input under tests/cases and
# passes only when the check fails there as that input says it must.
include tools/sim.mk
include tools/timing_sim.mk
#
# The checks read the top's own folder unless CHECK_TOP_DIR names another.
CHECK_TOP_DIR ?= $(TOP_DIR)

SIM_CELL_MODELS := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_SRAM_MODELS := $(foreach macro,$(TOP_MACROS) $(LANE_MACROS),$(PDK_REF)/sg13g2_sram/verilog/$(macro).v) \
  $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_TIMEOUT := 300
netlist_check = SIM_COMMAND='$(run_netlist_sim)' python3 scripts/$(1).py --lane-dir $(LANE_DIR) --top-dir $(CHECK_TOP_DIR) \
  --out-dir $(CHECK_DIR) --cell-models "$(SIM_CELL_MODELS)" --sram-models "$(SIM_SRAM_MODELS)" --timeout $(SIM_TIMEOUT)

.PHONY: scan-sim scan-sim-bad xprop-sim xprop-sim-bad xprop-sim-bad-residual bist-sim bist-sim-bad netlist-sims

scan-sim:
	@$(call netlist_check,scan_shift_sim)

scan-sim-bad:
	@$(call netlist_check,scan_shift_sim) --fault tests/cases/scan_swapped_inputs.txt

xprop-sim:
	@$(call netlist_check,xprop_sim)

xprop-sim-bad:
	@$(call netlist_check,xprop_sim) --fault tests/cases/xprop_reset_tied.txt

# The residual counters: LIVE's lowest flop without its reset.
xprop-sim-bad-residual:
	@$(call netlist_check,xprop_sim) --fault tests/cases/xprop_residual_reset_tied.txt

bist-sim:
	@$(call netlist_check,bist_sim)

bist-sim-bad:
	@$(call netlist_check,bist_sim) --fault tests/cases/bist_stuck_bit.txt

netlist-sims:
	@MAKE="$(MAKE)" bash scripts/ci.sh scan-sim scan-sim-bad xprop-sim xprop-sim-bad xprop-sim-bad-residual bist-sim bist-sim-bad \
	  flat-bench flat-bench-bad

# ---------------------------------------------------------------------------
# FLAT TIMING, POWER AND TARGETS
# Checks of the final databases that sign-off does not make. Each reads what
# the flow has written and fails on a missing input; none rebuilds a layout.
# Each *-bad target runs its check on the bad input under tests/cases and
# passes only when the check fails there with the items that input breaks.
include tools/activity.mk

CHECK_THREADS := 4
TOP_NETLIST := $(CHECK_TOP_DIR)/ste_top.v
LANE_NETLIST := $(LANE_DIR)/ste_lane.v
top_spef = $(CHECK_TOP_DIR)/ste_top_$(1).spef
lane_spef = $(LANE_DIR)/ste_lane_$(1).spef
all_sram_libs = $(call sram_corner_libs,$(TOP_MACROS) $(LANE_MACROS),$(1))

# FLAT TIMING
FLAT_INPUTS = FLAT_TOOL='$(run_layout)' FLAT_THREADS=$(CHECK_THREADS) \
  FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_LANE_NETLIST=$(LANE_NETLIST) \
  FLAT_TOP_SPEF_SLOW=$(call top_spef,slow) FLAT_TOP_SPEF_FAST=$(call top_spef,fast) \
  FLAT_LANE_SPEF_SLOW=$(call lane_spef,slow) FLAT_LANE_SPEF_FAST=$(call lane_spef,fast) \
  FLAT_LIBS_SLOW="$(LIB_FILES) $(call all_sram_libs,$(CORNER))" \
  FLAT_LIBS_FAST="$(FAST_LIB_FILES) $(call all_sram_libs,$(SRAM_FAST_CORNER))" \
  FLAT_SDC_FUNC=constraints/ste_top_func.sdc FLAT_SDC_SHIFT=constraints/ste_top_shift.sdc \
  FLAT_SDC_MBIST=constraints/ste_top_mbist.sdc
FLAT_BAD_CASE := tests/cases/flat_timing_late_lane.tcl
FLAT_BAD_FAULTS := insertion_func_slow skew_func_slow skew_func_fast

# BENCH RUNS ON THE FINAL NETLISTS
# Each run of the bench by its own plusargs, once for its log and figures,
# and for the power runs once more for the activity of the whole design
# over the load window that the first run printed, from its start to its
# end: since release 1.3 the bench reads the residual counters after the
# workload's last record, about 460 cycles past the window. The bench's time
# precision is 1 ps, so the window starts at 1000 ticks a nanosecond.
BENCH_RUN_DIR := $(CHECK_DIR)/bench_runs
BENCH_SOURCES := $(shell cat tb/files.f)
SIM_NETLISTS := $(TOP_NETLIST) $(LANE_NETLIST)
SIM_TIME_LIMIT := 1800

$(BENCH_RUN_DIR)/simulation.stamp: FORCE
	$(call stamp,$(SIM_NETLISTS) $(BENCH_SOURCES) $(wildcard tests/cases/*.hex) $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS),$(SIMULATION_VERSION))

$(BENCH_RUN_DIR)/%.log: $(BENCH_RUN_DIR)/simulation.stamp
	@echo "bench run $* on the final netlists"
	@printf '%s\n' $(BENCH_SOURCES) $(SIM_NETLISTS) $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) +test=$* > $(@D)/$*.args
	@export SIM_TOP=ste_tb SIM_ARGS=$(@D)/$*.args; \
	  timeout $(SIM_TIME_LIMIT) $(run_netlist_sim) > $@.partial 2>&1; echo "simulator exit status $$?" >> $@.partial
	@mv $@.partial $@

$(BENCH_RUN_DIR)/%.saif: $(BENCH_RUN_DIR)/%.log
	@echo "bench run $* on the final netlists, activity from the load window"
	@rm -f $@.partial
	@export SIM_TOP=ste_tb SIM_ARGS=$(@D)/$*.args SIM_ACTIVITY=$@.partial SIM_SCOPE=ste_tb.dut \
	  SIM_ACTIVITY_FROM=$$(awk '/^FIGURE load_start_ns /{ticks = int($$3 * 1000)} END {print ticks + 0}' $<) \
	  SIM_ACTIVITY_TO=$$(awk '/^FIGURE load_end_ns /{ticks = int($$3 * 1000)} END {print ticks + 0}' $<); \
	  timeout $(SIM_TIME_LIMIT) $(run_activity_sim) > $(@D)/$*_activity.log 2>&1; \
	  echo "simulator exit status $$?" >> $(@D)/$*_activity.log
	@test -s $@.partial || { tail -5 $(@D)/$*_activity.log; echo "bench run $* wrote no activity"; exit 1; }
	@mv $@.partial $@

# POWER RATIO
# The activity comes from the hand-off netlists, and the power from the
# stage netlists of the same layouts, which hold the decap too, so that its
# leakage counts in every figure.
POWER_LIBS := $(TYP_LIB_FILES) $(call all_sram_libs,$(TYP_CORNER))
POWER_INPUTS = POWER_TOOL='$(run_layout)' POWER_THREADS=$(CHECK_THREADS) \
  POWER_CHECK_DIR=$(CHECK_DIR) POWER_WORK_DIR=$(CHECK_DIR)/power POWER_RESULT=$(CHECK_DIR)/power_ratio.txt \
  POWER_TOP_NETLIST=$(CHECK_TOP_DIR)/final.v POWER_LANE_NETLIST=$(LANE_DIR)/final.v POWER_LIBS="$(POWER_LIBS)" \
  POWER_TOP_SPEF=$(call top_spef,typ) POWER_LANE_SPEF=$(call lane_spef,typ) \
  POWER_TOP_SDC=constraints/ste_top_func.sdc POWER_LANE_SDC=constraints/ste_lane_func.sdc \
  POWER_TOP_DATABASE=$(CHECK_TOP_DIR)/final.odb POWER_LANE_DATABASE=$(LANE_DIR)/final.odb \
  POWER_TOP_LEFS="$(TECH_LEF) $(SC_LEF) $(call sram_lefs,$(TOP_MACROS)) $(LANE_DIR)/ste_lane.lef" \
  POWER_LANE_LEFS="$(TECH_LEF) $(SC_LEF) $(call sram_lefs,$(LANE_MACROS))" \
  POWER_TOP_BLOCK_LIBS=$(LANE_DIR)/ste_lane_typ.lib \
  POWER_SAIF_IDLE=$(BENCH_RUN_DIR)/idle.saif POWER_LOG_IDLE=$(BENCH_RUN_DIR)/idle.log \
  POWER_SAIF_PARTIAL=$(BENCH_RUN_DIR)/partial.saif POWER_LOG_PARTIAL=$(BENCH_RUN_DIR)/partial.log \
  POWER_SAIF_FULL=$(BENCH_RUN_DIR)/workload.saif POWER_LOG_FULL=$(BENCH_RUN_DIR)/workload.log
POWER_RUNS := $(foreach run,idle partial workload,$(BENCH_RUN_DIR)/$(run).saif)
POWER_BAD_CASE := tests/cases/power_idle_gates_open.tcl
POWER_BAD_FAULTS := ratio_idle

# TARGETS SIGN-OFF DOES NOT MEASURE
BIST_RESULT := $(CHECK_DIR)/bist_sim.txt
TARGET_INPUTS = TARGET_TOOL='$(check_layout)' TARGET_FLOORPLAN_CHECK=scripts/check_floorplan.tcl \
  TARGET_STE_LANE_LEFS="$(TECH_LEF) $(SC_LEF) $(call sram_lefs,$(LANE_MACROS))" \
  TARGET_STE_TOP_LEFS="$(TECH_LEF) $(SC_LEF) $(call sram_lefs,$(TOP_MACROS)) $(LANE_DIR)/ste_lane.lef"
TARGETS_BAD_FAULTS := ste_top_aspect ste_top_die_area lane_utilization lane_channels bank_channels top_pins lane_ports_face_spine \
  ste_top_wires memory_bist

.PHONY: flat-timing flat-timing-bad power-ratio power-ratio-bad check-targets check-targets-bad project-checks

flat-timing:
	@$(FLAT_INPUTS) FLAT_REPORTS=$(CHECK_DIR)/flat_timing FLAT_RESULT=$(CHECK_DIR)/flat_timing.txt \
	  tclsh scripts/flat_timing.tcl

flat-timing-bad:
	@mkdir -p $(CHECK_DIR)
	@$(FLAT_INPUTS) FLAT_REPORTS=$(CHECK_DIR)/flat_timing_bad FLAT_RESULT=$(CHECK_DIR)/flat_timing_bad.txt \
	  FLAT_EXTRA=$(FLAT_BAD_CASE) tclsh scripts/flat_timing.tcl > $(CHECK_DIR)/flat_timing_bad.log 2>&1; \
	  $(call expect_failure,flat timing,$(CHECK_DIR)/flat_timing_bad.log,$(FLAT_BAD_FAULTS),$(FLAT_BAD_CASE))

power-ratio: $(POWER_RUNS)
	@$(POWER_INPUTS) tclsh scripts/power_ratio.tcl

power-ratio-bad: $(POWER_RUNS)
	@$(POWER_INPUTS) POWER_CHECK_DIR=$(CHECK_DIR)/power_bad POWER_WORK_DIR=$(CHECK_DIR)/power_bad/work \
	  POWER_RESULT=$(CHECK_DIR)/power_ratio_bad.txt POWER_EXTRA="idle $(POWER_BAD_CASE)" \
	  tclsh scripts/power_ratio.tcl > $(CHECK_DIR)/power_ratio_bad.log 2>&1; \
	  $(call expect_failure,power ratio,$(CHECK_DIR)/power_ratio_bad.log,$(POWER_BAD_FAULTS),$(POWER_BAD_CASE))

check-targets: $(BENCH_RUN_DIR)/zero.log $(BENCH_RUN_DIR)/workload.log
	@$(TARGET_INPUTS) TARGET_STE_LANE_DIR=$(LANE_DIR) TARGET_STE_TOP_DIR=$(CHECK_TOP_DIR) \
	  TARGET_ZERO_LOG=$(BENCH_RUN_DIR)/zero.log TARGET_WORKLOAD_LOG=$(BENCH_RUN_DIR)/workload.log \
	  TARGET_BIST_RESULT=$(BIST_RESULT) TARGET_NETLISTS="$(SIM_NETLISTS)" \
	  TARGET_FINAL_NETLISTS="$(CHECK_TOP_DIR)/final.v $(TOP_NETLIST) $(LANE_DIR)/final.v $(LANE_NETLIST)" \
	  TARGET_REPORTS=$(CHECK_DIR)/check_targets TARGET_RESULT=$(CHECK_DIR)/check_targets.txt \
	  tclsh scripts/check_targets.tcl

# The lane is the floorplan check's own bad lane; the top, bench log and
# BIST result are this check's.
check-targets-bad:
	@mkdir -p $(CHECK_DIR)
	@$(TARGET_INPUTS) TARGET_STE_LANE_DEF=tests/cases/lane_floorplan_bad.def TARGET_STE_TOP_DEF=tests/cases/targets_bad_top.def \
	  TARGET_ZERO_LOG=tests/cases/targets_bad_bench.log TARGET_WORKLOAD_LOG=tests/cases/targets_bad_bench.log \
	  TARGET_BIST_RESULT=tests/cases/targets_bad_bist.txt TARGET_NETLISTS= \
	  TARGET_REPORTS=$(CHECK_DIR)/check_targets_bad TARGET_RESULT=$(CHECK_DIR)/check_targets_bad.txt \
	  tclsh scripts/check_targets.tcl > $(CHECK_DIR)/check_targets_bad.log 2>&1; \
	  $(call expect_failure,target check,$(CHECK_DIR)/check_targets_bad.log,$(TARGETS_BAD_FAULTS),bad top and lane floorplans)

# Passes only when the check exited with a failure and its log has a FAIL
# line for each fault; a crash names none.
define expect_failure
status=$$?; \
  grep -E '^(PASS|FAIL|MISS) ' $(2); \
  if [ $$status -eq 0 ]; then echo "the $(1) passed $(4)"; exit 1; fi; \
  for fault in $(3); do \
    grep -q "^FAIL $$fault:" $(2) || { echo "the $(1) missed $$fault"; exit 1; }; \
  done; \
  echo "the $(1) caught every fault of $(4)"
endef

# ANTENNA RATIOS
# The kit's antenna deck in its stricter reading, on the merged top, which
# holds the lanes and the memories too. The worst cumulative metal ratio is
# held to 180, a tenth inside the kit's 200. The bad log is release 1.1's.
ANTENNA_DIR := $(CHECK_DIR)/antenna
ANTENNA_BAD_CASE := tests/cases/antenna_ratio_bad.log

.PHONY: antenna-strict antenna-strict-bad

antenna-strict: $(CHECK_TOP_DIR)/final.gds
	@python3 scripts/antenna_strict.py --limit $(ANTENNA_LIMIT) --kit-deck $(KIT_ANTENNA_DECK) --gds $< --top ste_top \
	  --out-dir $(ANTENNA_DIR) --threads $(CHECK_THREADS)

antenna-strict-bad:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/antenna_strict.py --limit $(ANTENNA_LIMIT) --log $(ANTENNA_BAD_CASE) > $(CHECK_DIR)/antenna_bad.log 2>&1; \
	  $(call expect_failure,antenna ratio check,$(CHECK_DIR)/antenna_bad.log,antenna_ratio,$(ANTENNA_BAD_CASE))

# RECOMMENDED RULES
# The kit's recommended rules on the merged top, which holds the lanes and
# the memories too: the kit's runner on the tables that hold them, and the
# project's own reading of TM2.bR, which stands in where the kit's misses two
# wide lines side by side. The bad case is a small GDS that the script draws
# into the check folder: of its five pairs of TopMetal2 lines, exactly two
# break TM2.bR.
KIT_DRC_RUNNER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
# The kit's runner needs a Python with the klayout module.
PYTHON_EXE ?= /opt/eda/bin/python3
RECOMMENDED_DIR := $(CHECK_DIR)/recommended
recommended_rules = $(PYTHON_EXE) scripts/recommended_rules.py --runner $(KIT_DRC_RUNNER) --python $(PYTHON_EXE) \
  --threads $(CHECK_THREADS)

.PHONY: recommended-rules recommended-rules-bad

recommended-rules: $(CHECK_TOP_DIR)/final.gds
	@rm -rf $(RECOMMENDED_DIR)
	@$(recommended_rules) --gds $< --top ste_top --run-dir $(RECOMMENDED_DIR)

recommended-rules-bad:
	@rm -rf $(RECOMMENDED_DIR)_bad && mkdir -p $(RECOMMENDED_DIR)_bad
	@$(PYTHON_EXE) scripts/recommended_rules.py --bad-case $(RECOMMENDED_DIR)_bad/ste_bad_tm2.gds
	@$(recommended_rules) --gds $(RECOMMENDED_DIR)_bad/ste_bad_tm2.gds --top ste_bad_tm2 --run-dir $(RECOMMENDED_DIR)_bad/run \
	  > $(CHECK_DIR)/recommended_bad.log 2>&1; \
	  $(call expect_failure,recommended rule check,$(CHECK_DIR)/recommended_bad.log,TM2.bR,the drawn bad case); \
	  grep -q '^FAIL TM2.bR: 2 markers at (100.00, 12.00) in ste_bad_tm2, (100.00, 112.00) in ste_bad_tm2$$' \
	    $(CHECK_DIR)/recommended_bad.log || { echo "the recommended rule check did not mark exactly the two close pairs"; exit 1; }

# DECOUPLING CAPACITANCE
# Each level's decap on its final database against the capacitance that its
# standard cells switch in one cycle at full load, from the power check's
# reports. The bad lane has fill and no decap.
DECAP_BAD_CASE := tests/cases/decap_none.def
DECAP_POWER = --lane-power $(CHECK_DIR)/power_full_ste_lane.rpt --top-power $(CHECK_DIR)/power_full.rpt

.PHONY: decap-table decap-table-bad

decap-table: $(LANE_DIR)/final.def $(CHECK_TOP_DIR)/final.def
	@python3 scripts/decap_table.py --lane-def $(LANE_DIR)/final.def --top-def $(CHECK_TOP_DIR)/final.def $(DECAP_POWER) \
	  --work $(CHECK_DIR)/decap --out $(CHECK_DIR)/decap_table.txt --rst $(CHECK_DIR)/decap_table.rst $(DECAP_OPTIONS)

decap-table-bad:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/decap_table.py --lane-def $(DECAP_BAD_CASE) --top-def tests/cases/decap_top.def $(DECAP_POWER) \
	  > $(CHECK_DIR)/decap_table_bad.log 2>&1; \
	  $(call expect_failure,decap table,$(CHECK_DIR)/decap_table_bad.log,decap_ste_lane,$(DECAP_BAD_CASE))

include scripts/throughput.mk
include scripts/load_fractions.mk
include scripts/port_trace.mk
include scripts/spares.mk
include scripts/slave_timing.mk
include scripts/core_reset_check.mk

project-checks:
	@MAKE="$(MAKE)" bash scripts/ci.sh flat-timing flat-timing-bad power-ratio power-ratio-bad decap-table decap-table-bad \
	  check-targets check-targets-bad check-spares check-spares-bad throughput-run throughput-run-bad check-ir-taps-bad \
	  port-trace port-trace-bad antenna-strict antenna-strict-bad slave-timing-sweep slave-timing-sweep-bad \
	  check-core-reset-copy check-core-reset-copy-bad recommended-rules recommended-rules-bad

# ---------------------------------------------------------------------------
# LAYOUT PICTURES
# doc/images holds the README's pictures: each level's floorplan and the
# top's supply grid, drawn from the routed DEFs, and the full-load IR maps.
# The maps are those that power-ratio wrote into the check folder. This
# target does not rerun it, and a missing or unreadable map fails here.
PICTURE_LEFS = $(SC_LEF) $(call sram_lefs,$(TOP_MACROS) $(LANE_MACROS)) $(LANE_DIR)/ste_lane.lef
ir_picture = $(PYTHON_EXE) scripts/ir_picture.py --def $(2)/final.def --lef $(PICTURE_LEFS) \
  --map $(CHECK_DIR)/ir_$(1)_$(3).csv --title "$(1) $(3), static IR drop at full load" --label ste_lane \
  --width 450 --out doc/images/ir_$(1)_$(3).png

pictures: $(LANE_DIR)/final.def $(LANE_DIR)/ste_lane.lef $(CHECK_TOP_DIR)/final.def
	$(PYTHON_EXE) scripts/layout_picture.py --def $(LANE_DIR)/final.def --lef $(PICTURE_LEFS) \
	  --width 680 --out doc/images/ste_lane.png
	$(PYTHON_EXE) scripts/layout_picture.py --def $(CHECK_TOP_DIR)/final.def --block $(LANE_DIR)/final.def \
	  --lef $(PICTURE_LEFS) --width 800 --out doc/images/ste_top.png --grid doc/images/ste_top_grid.png
	$(call ir_picture,ste_top,$(CHECK_TOP_DIR),VDD)
	$(call ir_picture,ste_top,$(CHECK_TOP_DIR),VSS)
	$(call ir_picture,ste_lane,$(LANE_DIR),VDD)
	$(call ir_picture,ste_lane,$(LANE_DIR),VSS)

.PHONY: pictures

# ---------------------------------------------------------------------------
# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: both levels to GDS and views, the sign-off command
# on each, whole and --release, then the project's own checks. The lane's
# two runs go one after the other while the top is built on the lane's
# views, and end first, since the top's levels check reads the lane's
# report. The top's two runs and the project's own checks then go side by
# side on six cores each: they read the same layouts and write only to
# their own folders, and decap made the top's DRC and antenna decks too
# long to run them one after another. Only one make at a time may look at
# the stages' stamps, so the runs that go beside the own checks have no
# prerequisites.
PARALLEL_SIGNOFF_CORES := 6

signoff:
	$(MAKE) gds-lane views-lane
	$(MAKE) -j 2 lane-runs top-layout SIGNOFF_CORES=$(PARALLEL_SIGNOFF_CORES)
	$(MAKE) check-ir-taps
	$(MAKE) -j 3 top-whole-run top-release-run own-checks SIGNOFF_CORES=$(PARALLEL_SIGNOFF_CORES)
	$(MAKE) pictures

top-layout: gds-top views-top

own-checks:
	$(MAKE) netlist-sims project-checks

lane-runs: signoff-lane
	signoff run signoff/ste_lane.toml --release -j $(SIGNOFF_CORES) --out build/signoff/ste_lane_release

release-runs: lane-release-run top-release-run

lane-release-run:
	signoff run signoff/ste_lane.toml --release -j $(SIGNOFF_CORES) --out build/signoff/ste_lane_release

top-whole-run:
	signoff run signoff/ste_top.toml -j $(SIGNOFF_CORES)

top-release-run:
	signoff run signoff/ste_top.toml --release -j $(SIGNOFF_CORES) --out build/signoff/ste_top_release

.PHONY: signoff top-layout release-runs lane-runs lane-release-run top-whole-run top-release-run own-checks

# ---------------------------------------------------------------------------
# HAND-OFF
include scripts/handoff.mk
