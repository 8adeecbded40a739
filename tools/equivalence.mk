# ============================================================================
# equivalence.mk  Equivalence of a flow netlist with the RTL
# ============================================================================

EQ_TOOL         = eqcheck
EQ_REF_TOOL     = gatesyn

# The last netlist of the CI flow
NETLIST        ?= $(RESULTS_DIR)/4_1_global_place.v

# eqcheck refuses a path through a symbolic link, such as build/, and an
# input in its own folder, so each run has a real folder with its inputs
# one level below
EQ_DIR          = $(realpath build)/eq/chip

EQ_RTL_FILES    = $(sort $(wildcard rtl/*.sv))
EQ_PADS         = tools/eqcheck_pads.v
EQ_JOB          = tools/eqcheck_job.yaml.in
EQ_CLOCKS       = clk spi_sck tck
EQ_THREADS      = 4

# A pass takes seconds. A faulty netlist can search for minutes and then
# end without an answer, which fails too.
EQ_BUDGET       = 600

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner. The pad Liberty is left out, because eqcheck_pads.v stands
# in for the pads. The platform carries some SRAM views and the kit all.
EQ_SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
eq_macro_lib    = $(or $(wildcard $(PLATFORM_DIR)/lib/$(1)_slow_1p08V_125C.lib),$(EQ_SRAM_LIB_DIR)/$(1)_slow_1p08V_125C.lib)
EQ_LIBERTY      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  views/supply_supervisor_slow_1p08V_125C.lib \
                  $(foreach macro,$(MACROS),$(call eq_macro_lib,$(macro)))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# In test mode out_port[7:0] carries the scan outputs, which the netlist
# takes from the stitched chains and the RTL cannot. The functional run
# holds the TAP in reset, so test_mode stays 0 and every output is
# compared. The TAP run lets the TAP work and leaves out_port out, since
# only whole ports can be removed.
EQ_RUNS                 = functional tap
EQ_CONSTANTS_functional = $(SCAN_ENABLE_PORT): 0, trst_n: 0
EQ_REMOVED_functional   =
EQ_CONSTANTS_tap        = $(SCAN_ENABLE_PORT): 0
EQ_REMOVED_tap          = out_port

.PHONY: equivalence

equivalence: $(NETLIST) $(addprefix equivalence-,$(EQ_RUNS))
	@echo "EQUIVALENCE PASS"

equivalence-%: $(NETLIST)
	rm -rf $(EQ_DIR)/$*
	mkdir -p $(EQ_DIR)/$*/inputs
	$(EQ_REF_TOOL) ref --top $(DESIGN_NAME) --three-state $(addprefix --lib ,$(EQ_LIBERTY)) \
	    $(addprefix --remove-port ,$(EQ_REMOVED_$*)) --findings $(EQ_DIR)/$*/inputs/reference.findings \
	    -o $(EQ_DIR)/$*/inputs/reference.v $(EQ_RTL_FILES) $(EQ_PADS) > $(EQ_DIR)/$*/reference.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/$*/reference.log; exit 1; }
	python3 tools/eqcheck_netlist.py $(NETLIST) $(EQ_DIR)/$*/inputs/netlist.v $(EQ_REMOVED_$*)
	cp $(EQ_PADS) $(EQ_DIR)/$*/inputs/pads.v
	realpath -e $(EQ_LIBERTY) > /dev/null
	{ echo "# Generated from $(EQ_JOB) by make equivalence"; \
	  sed -e "1,3d" \
	      -e "s|@TOP@|$(DESIGN_NAME)|" \
	      -e "s|@LIBERTY@|$$(realpath -e $(EQ_LIBERTY) | sed "s/.*/'&'/" | paste -sd,)|" \
	      -e "s|@CLOCKS@|$$(printf "'%s'\n" $(EQ_CLOCKS) | paste -sd,)|" \
	      -e "s|@CONSTANTS@|$(EQ_CONSTANTS_$*)|" \
	      -e "s|@BUDGET@|$(EQ_BUDGET)|" \
	      -e "s|@THREADS@|$(EQ_THREADS)|" $(EQ_JOB); } > $(EQ_DIR)/$*/job.yaml
	cd $(EQ_DIR)/$* && $(EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ]; then tail -20 run.log; echo "eqcheck $* exit $$status"; exit 1; fi; \
	    grep -h 'Verdict' run.log
