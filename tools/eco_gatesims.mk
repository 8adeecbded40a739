# ============================================================================
# eco_gatesims.mk      Poppy simulations of the ECO's final netlist
# ============================================================================

# Each ECO run is the release 1.1 target in a second make, pointed at a copy
# of the ECO's netlist and chain list and writing its logs under ECO_DIR.
# The copies have names of their own, which no rule of gatesims.mk makes.
ECO_GATESIM_DIR   = $(ECO_DIR)/gatesims
ECO_GATESIM_INPUT = $(ECO_GATESIM_DIR)/input

ECO_GATESIM_SETTINGS = GATESIM_DIR=$(ECO_GATESIM_DIR) GATESIM_NETLIST=$(ECO_GATESIM_INPUT)/$(DESIGN_NAME).v \
                       SCAN_SIM_CHAINS=$(ECO_GATESIM_INPUT)/chains.txt XCHECK_DIR=$(ECO_DIR)/xcheck \
                       IDCODE_SIM_VERSION=$(ECO_IDCODE_VERSION)

.PHONY: eco-scan-sim eco-bist-sim eco-idcode-sim eco-xcheck

$(ECO_GATESIM_INPUT)/$(DESIGN_NAME).v: $(ECO_FINAL_DIR)/$(DESIGN_NAME).v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_GATESIM_INPUT)/chains.txt: $(ECO_RESULTS_DIR)/chains.txt
	@mkdir -p $(@D)
	cp $< $@

eco-scan-sim: $(ECO_GATESIM_INPUT)/$(DESIGN_NAME).v $(ECO_GATESIM_INPUT)/chains.txt
	$(MAKE) scan-sim $(ECO_GATESIM_SETTINGS)

eco-bist-sim: $(ECO_GATESIM_INPUT)/$(DESIGN_NAME).v
	$(MAKE) bist-sim $(ECO_GATESIM_SETTINGS)

eco-idcode-sim: $(ECO_GATESIM_INPUT)/$(DESIGN_NAME).v
	$(MAKE) idcode-sim $(ECO_GATESIM_SETTINGS)

eco-xcheck: $(ECO_GATESIM_INPUT)/$(DESIGN_NAME).v
	$(MAKE) xcheck $(ECO_GATESIM_SETTINGS)
