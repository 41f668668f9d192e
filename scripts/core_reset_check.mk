# CORE RESET COPY
# The bus side's copy of rst_core_n falls at any time in an hclk cycle, so
# exactly one register may take it at its data input and none at a clock or
# asynchronous pin. The check traces the copy through the gates of the top's
# synthesized and routed netlists. It reads what the flow has written and
# rebuilds nothing, so a missing netlist fails. The bad case feeds the copy
# to the data inputs of two slave registers.
CORE_RESET_DIR := $(CHECK_DIR)/core_reset_copy
CORE_RESET_NETLISTS = $(CHECK_TOP_DIR)/1_synth.v $(CHECK_TOP_DIR)/final.v
CORE_RESET_BAD_CASE := tests/cases/core_reset_copy_split.v
CORE_RESET_BAD_RESULT := FAIL core_reset_fanout: 2 registers take the copy at their data inputs \
  (u_ahb_slave.request$$_DFFE_PP0P_, u_ahb_slave.state[0]$$_DFFE_PP0P_)
core_reset_fanout = python3 scripts/core_reset_fanout.py --netlist $(1) --liberty $(LIB_FILES) --macro ste_lane $(TOP_MACROS)

.PHONY: check-core-reset-copy check-core-reset-copy-bad

check-core-reset-copy:
	@mkdir -p $(CORE_RESET_DIR)
	@failed=0; \
	  for netlist in $(CORE_RESET_NETLISTS); do \
	    log=$(CORE_RESET_DIR)/$$(basename $$netlist .v).log; \
	    $(call core_reset_fanout,$$netlist) > $$log 2>&1 || failed=1; \
	    echo "$$netlist: $$(grep -E '^(PASS|FAIL) ' $$log || echo "no result line, see $$log")"; \
	  done; \
	  [ $$failed -eq 0 ]

# Passes only when the check fails on the bad case and names both of its
# registers; an unreadable input or a crash names neither.
check-core-reset-copy-bad:
	@mkdir -p $(CORE_RESET_DIR)
	@$(call core_reset_fanout,$(CORE_RESET_BAD_CASE)) > $(CORE_RESET_DIR)/bad.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(CORE_RESET_DIR)/bad.log; \
	  if [ $$status -eq 0 ]; then echo "the core reset copy check passed $(CORE_RESET_BAD_CASE)"; exit 1; fi; \
	  grep -qF '$(CORE_RESET_BAD_RESULT)' $(CORE_RESET_DIR)/bad.log || \
	    { echo "the core reset copy check did not name the two registers of $(CORE_RESET_BAD_CASE)"; exit 1; }; \
	  echo "the core reset copy check caught $(CORE_RESET_BAD_CASE)"
