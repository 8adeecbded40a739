# ============================================================================
# xcheck.mk      Four-state reset check of the chip in Poppy
# ============================================================================

XCHECK_SIM_TOOL = poppy
XCHECK_LIST    ?= tb/chimes_tb.f
XCHECK_BENCH    = tests/xcheck/xcheck_tb.sv
XCHECK_DIR      = build/eq/xcheck

.PHONY: xcheck

# The simulator runs in four states from x, with no random start, and
# exits 1 on any $error. The pass line is required too, so that a run
# which ends early does not pass.
xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(XCHECK_SIM_TOOL) sim -f $(XCHECK_LIST) $(XCHECK_BENCH) --top xcheck_tb > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -40 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log || { tail -40 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@echo "XCHECK PASS"
