# ============================================================================
# gatesims.mk      Scan, BIST and IDCODE simulations of the final netlist
# ============================================================================

GATESIM_TOOL      =  poppy
GATESIM_DIR       =  build/gatesims
GATESIM_KIT       =  $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref

# Runs read copies of the layout's results, which are taken again
# whenever the layout has written newer ones
GATESIM_NETLIST   ?= $(GATESIM_DIR)/chimes_chip.v
SCAN_SIM_CHAINS   ?= $(GATESIM_DIR)/chains.txt

$(GATESIM_DIR)/chimes_chip.v: build/flow/final/chimes_chip.v
	@mkdir -p $(GATESIM_DIR)
	cp $< $@

$(GATESIM_DIR)/chains.txt: build/flow/results/chains.txt
	@mkdir -p $(GATESIM_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Netlist models
# ----------------------------------------------------------------------------

# The netlist runs from x on the kit's cell models with their specify
# blocks off, which makes every cell zero delay
GATESIM_OPTIONS   =  --timescale 1ns/1ps +define+FUNCTIONAL -Wno-ASSIGNIN -nospecify

GATESIM_MODELS    =  $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                     $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                     $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                     $(GATESIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                     $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                     $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     tests/scan/netlist_stand_ins.sv \
                     tb/models/supply_supervisor_model.sv \
                     tb/jtag_master.sv

GATESIM_COMMAND   =  $(GATESIM_TOOL) sim $(GATESIM_OPTIONS) $(GATESIM_MODELS)

# Faulty copies of the netlist, written beside the runs' logs
NETLIST_FAULT     =  python3 tests/netlist_fault.py
GATESIM_FAULT_DIR =  $(GATESIM_DIR)/faults

.PHONY: scan-sim bist-sim idcode-sim

# The reset check of xcheck.mk runs on the same netlist
xcheck: $(GATESIM_NETLIST)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_SIM_BENCH    =  tests/scan/scan_shift_tb.sv

# SCAN_SIM_FAULT=broken-link gives one flop the scan input of the flop ahead
# of it, which the chain then skips, and cut-link ties that input low, both
# in a copy of the netlist. skip-lockup connects the flop after the lockup
# latch at SCAN_SIM_FAULT_POSITION to the latch's input. Every such run must
# fail.
SCAN_SIM_FAULT          ?=
SCAN_SIM_FAULT_CHAIN    ?= 3
SCAN_SIM_FAULT_POSITION ?= 300
SCAN_SIM_FAULTS          = broken-link cut-link skip-lockup

SCAN_SIM_NAME     =  scan_sim$(if $(SCAN_SIM_FAULT),_$(SCAN_SIM_FAULT))
SCAN_SIM_LOG      =  $(GATESIM_DIR)/$(SCAN_SIM_NAME).log
SCAN_SIM_NETLIST  =  $(if $(SCAN_SIM_FAULT),$(GATESIM_FAULT_DIR)/$(SCAN_SIM_NAME).v,$(GATESIM_NETLIST))

# The simulator exits 1 on $fatal, and the pass line is required as well,
# so that a run that stops early does not pass
scan-sim: $(GATESIM_NETLIST) $(SCAN_SIM_CHAINS)
	$(if $(filter-out $(SCAN_SIM_FAULTS),$(SCAN_SIM_FAULT)),$(error SCAN_SIM_FAULT is one of $(SCAN_SIM_FAULTS)))
	@mkdir -p $(GATESIM_DIR) $(GATESIM_FAULT_DIR)
	$(if $(SCAN_SIM_FAULT),$(NETLIST_FAULT) $(SCAN_SIM_FAULT) $(GATESIM_NETLIST) $(SCAN_SIM_NETLIST) \
	    --chains $(SCAN_SIM_CHAINS) --chain $(SCAN_SIM_FAULT_CHAIN) --position $(SCAN_SIM_FAULT_POSITION))
	awk -f tests/scan/scan_lengths.awk $(SCAN_SIM_CHAINS) > $(GATESIM_DIR)/scan_lengths.f
	$(GATESIM_COMMAND) $(SCAN_SIM_NETLIST) $(SCAN_SIM_BENCH) -f $(GATESIM_DIR)/scan_lengths.f --top scan_shift_tb \
	    > $(SCAN_SIM_LOG) 2>&1 || { tail -30 $(SCAN_SIM_LOG); exit 1; }
	@grep -E '^chain ' $(SCAN_SIM_LOG)
	@grep -q '^SCAN PASS' $(SCAN_SIM_LOG) || { tail -30 $(SCAN_SIM_LOG); exit 1; }
	@echo "SCAN PASS"

# ----------------------------------------------------------------------------
# BIST from the TAP
# ----------------------------------------------------------------------------

BIST_SIM_BENCH    =  tests/bist/bist_netlist_tb.sv

# BIST_SIM_FAULT=stuck-bit holds one cell of the macro whose pass bit is
# BIST_SIM_FAULT_MACRO at 0, through tests/bist/stuck_bit.sv. The run must fail.
BIST_SIM_FAULT       ?=
BIST_SIM_FAULT_MACRO ?= 5
BIST_SIM_FAULTS       = stuck-bit

BIST_SIM_NAME     =  bist_sim$(if $(BIST_SIM_FAULT),_$(BIST_SIM_FAULT))
BIST_SIM_LOG      =  $(GATESIM_DIR)/$(BIST_SIM_NAME).log
BIST_SIM_FILES    =  $(if $(BIST_SIM_FAULT),+define+BIST_STUCK_MACRO=$(BIST_SIM_FAULT_MACRO) tests/bist/stuck_bit.sv)

bist-sim: $(GATESIM_NETLIST)
	$(if $(filter-out $(BIST_SIM_FAULTS),$(BIST_SIM_FAULT)),$(error BIST_SIM_FAULT is one of $(BIST_SIM_FAULTS)))
	@mkdir -p $(GATESIM_DIR)
	$(GATESIM_COMMAND) $(GATESIM_NETLIST) $(BIST_SIM_FILES) $(BIST_SIM_BENCH) --top bist_netlist_tb \
	    > $(BIST_SIM_LOG) 2>&1 || { tail -30 $(BIST_SIM_LOG); exit 1; }
	@grep -E '^FIGURE ' $(BIST_SIM_LOG)
	@grep -q '^BIST PASS' $(BIST_SIM_LOG) || { tail -30 $(BIST_SIM_LOG); exit 1; }
	@echo "BIST PASS"

# ----------------------------------------------------------------------------
# IDCODE from the TAP
# ----------------------------------------------------------------------------

IDCODE_SIM_BENCH  =  tests/idcode/idcode_netlist_tb.sv

# IDCODE_SIM_FAULT=moved-tie takes version bit IDCODE_SIM_FAULT_BIT from the
# other tie of its pair, in a copy of the netlist, as the metal change does.
# It must fail against the stated version, and pass when IDCODE_SIM_VERSION
# gives the new one.
IDCODE_SIM_FAULT     ?=
IDCODE_SIM_FAULT_BIT ?= 29
IDCODE_SIM_FAULTS     = moved-tie
IDCODE_SIM_VERSION   ?= $(IDCODE_VERSION)

IDCODE_SIM_NAME    =  idcode_sim$(if $(IDCODE_SIM_FAULT),_$(IDCODE_SIM_FAULT))
IDCODE_SIM_LOG     =  $(GATESIM_DIR)/$(IDCODE_SIM_NAME).log
IDCODE_SIM_NETLIST =  $(if $(IDCODE_SIM_FAULT),$(GATESIM_FAULT_DIR)/$(IDCODE_SIM_NAME).v,$(GATESIM_NETLIST))
IDCODE_SIM_VALUE   =  32'h$(patsubst 0x%,%,$(IDCODE_SIM_VERSION))CE31001

idcode-sim: $(GATESIM_NETLIST)
	$(if $(filter-out $(IDCODE_SIM_FAULTS),$(IDCODE_SIM_FAULT)),$(error IDCODE_SIM_FAULT is one of $(IDCODE_SIM_FAULTS)))
	@mkdir -p $(GATESIM_DIR) $(GATESIM_FAULT_DIR)
	$(if $(IDCODE_SIM_FAULT),$(NETLIST_FAULT) $(IDCODE_SIM_FAULT) $(GATESIM_NETLIST) $(IDCODE_SIM_NETLIST) --bit $(IDCODE_SIM_FAULT_BIT))
	$(GATESIM_COMMAND) +define+IDCODE_EXPECTED="$(IDCODE_SIM_VALUE)" $(IDCODE_SIM_NETLIST) $(IDCODE_SIM_BENCH) --top idcode_netlist_tb \
	    > $(IDCODE_SIM_LOG) 2>&1 || { tail -30 $(IDCODE_SIM_LOG); exit 1; }
	@grep -E '^IDCODE [a-z]' $(IDCODE_SIM_LOG)
	@grep -q '^IDCODE PASS' $(IDCODE_SIM_LOG) || { tail -30 $(IDCODE_SIM_LOG); exit 1; }
	@echo "IDCODE PASS"

# The moved-tie copy must be refused against the stated version
.PHONY: idcode-sim-planted
idcode-sim-planted: $(GATESIM_NETLIST)
	@if $(MAKE) --no-print-directory idcode-sim IDCODE_SIM_FAULT=moved-tie > $(GATESIM_DIR)/idcode_sim_planted.make.log 2>&1; then \
	    cat $(GATESIM_DIR)/idcode_sim_planted.make.log; echo "FAIL  the moved-tie copy passed the IDCODE simulation"; exit 1; fi
	@grep -E '^IDCODE [a-z]' $(GATESIM_DIR)/idcode_sim_planted.make.log || { echo "FAIL  the moved-tie copy failed without reading IDCODE"; exit 1; }
	@echo "IDCODE PLANTED PASS: version bit $(IDCODE_SIM_FAULT_BIT) taken from its other tie was refused"
