# ============================================================================
# xcheck.mk      Four-state reset check of the chip in Poppy
# ============================================================================

XCHECK_SIM_TOOL = poppy
XCHECK_BENCH    = tests/xcheck/xcheck_tb.sv
XCHECK_DIR      = build/eq/xcheck

.PHONY: xcheck xcheck-rtl

# The simulator runs in four states from x, with no random start, and
# exits 1 on any $error. The pass line is required too, so that a run
# which ends early does not pass.
xcheck_pass = grep -q '^XCHECK PASS' $(1) || { tail -40 $(1); exit 1; }

# ----------------------------------------------------------------------------
# Final netlist
# ----------------------------------------------------------------------------

# The netlist and its cell models are those of gatesims.mk, which also
# makes the netlist a prerequisite of this target.

# XCHECK_FAULT=no-reset ties off the reset of the flop XCHECK_FAULT_FLOP in a
# copy of the netlist. That run must fail.
XCHECK_FAULT      ?=
XCHECK_FAULT_FLOP ?= u_core.u_ports.u_output_register.out_port[12]
XCHECK_FAULTS      = no-reset

XCHECK_NAME       = xcheck$(if $(XCHECK_FAULT),_$(XCHECK_FAULT))
XCHECK_LOG        = $(XCHECK_DIR)/$(XCHECK_NAME).log
XCHECK_NETLIST    = $(if $(XCHECK_FAULT),$(XCHECK_DIR)/$(XCHECK_NAME).v,$(GATESIM_NETLIST))

xcheck:
	$(if $(filter-out $(XCHECK_FAULTS),$(XCHECK_FAULT)),$(error XCHECK_FAULT is one of $(XCHECK_FAULTS)))
	@mkdir -p $(XCHECK_DIR)
	$(if $(XCHECK_FAULT),$(NETLIST_FAULT) $(XCHECK_FAULT) $(GATESIM_NETLIST) $(XCHECK_NETLIST) --flop '$(XCHECK_FAULT_FLOP)')
	$(GATESIM_COMMAND) $(XCHECK_NETLIST) $(XCHECK_BENCH) --top xcheck_tb > $(XCHECK_LOG) 2>&1 || { tail -40 $(XCHECK_LOG); exit 1; }
	@$(call xcheck_pass,$(XCHECK_LOG))
	@echo "XCHECK PASS"

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# The same bench on the RTL, with the file list of the main testbench,
# for runs that have no final netlist
XCHECK_LIST    ?= tb/chimes_tb.f

xcheck-rtl:
	@mkdir -p $(XCHECK_DIR)
	$(XCHECK_SIM_TOOL) sim -f $(XCHECK_LIST) $(XCHECK_BENCH) --top xcheck_tb > $(XCHECK_DIR)/xcheck_rtl.log 2>&1 || { tail -40 $(XCHECK_DIR)/xcheck_rtl.log; exit 1; }
	@$(call xcheck_pass,$(XCHECK_DIR)/xcheck_rtl.log)
	@echo "XCHECK PASS"
