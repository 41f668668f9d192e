# SPARE CELLS AND SCAN
# Spare groups, their reach and the scan chains of both levels, on the final
# layouts or on those that SPARES_LANE_DEF and SPARES_TOP_DEF name, such as
# 7_detail_place.def. The flow's databases are of a newer schema than the
# check's tool reads, so each level is read from the DEF written beside its
# database. The bad cases change the lane in memory and must fail the item
# that each names.
SPARES_DIR := $(CHECK_DIR)/spares
SPARES_LANE_DEF ?= $(LANE_DIR)/final.def
SPARES_TOP_DEF ?= $(CHECK_TOP_DIR)/final.def
SPARES_LANE_CHAINS ?= $(LANE_DIR)/6_scan_chains.tsv
SPARES_TOP_CHAINS ?= $(CHECK_TOP_DIR)/6_scan_chains.tsv

spares_check = THREADS=$(CHECK_THREADS) SPARES_LEVEL=$(1) SPARES_DEF=$(2) SPARES_CHAINS=$(3) SPARES_LEFS="$(4)" \
  SPARES_LIBS="$(LIB_FILES)" SPARES_RESULT=$(5) SPARES_CASE=$(6) $(check_layout) scripts/check_spares.tcl

define spares_bad_case
@$(call spares_check,ste_lane,$(SPARES_LANE_DEF),$(SPARES_LANE_CHAINS),$(LANE_CHECK_LEFS),$(SPARES_DIR)/$(1).txt,tests/cases/$(1).txt) \
  > $(SPARES_DIR)/$(1).log 2>&1; \
  $(call expect_failure,spare check,$(SPARES_DIR)/$(1).log,$(2),tests/cases/$(1).txt)
endef

.PHONY: check-spares check-spares-bad

check-spares:
	@mkdir -p $(SPARES_DIR)
	@$(call spares_check,ste_lane,$(SPARES_LANE_DEF),$(SPARES_LANE_CHAINS),$(LANE_CHECK_LEFS),$(SPARES_DIR)/ste_lane.txt) \
	  > $(SPARES_DIR)/ste_lane.log 2>&1; lane=$$?; \
	  $(call spares_check,ste_top,$(SPARES_TOP_DEF),$(SPARES_TOP_CHAINS),$(TOP_CHECK_LEFS),$(SPARES_DIR)/ste_top.txt) \
	  > $(SPARES_DIR)/ste_top.log 2>&1; top=$$?; \
	  grep -hE '^(PASS|FAIL|Error)|^check_spares ' $(SPARES_DIR)/ste_lane.log $(SPARES_DIR)/ste_top.log; \
	  [ $$lane -eq 0 ] && [ $$top -eq 0 ]

check-spares-bad:
	@mkdir -p $(SPARES_DIR)
	$(call spares_bad_case,chain_plain_flop,scan_chains_ste_lane)
	$(call spares_bad_case,spare_group_dropped,spare_reach_ste_lane)
