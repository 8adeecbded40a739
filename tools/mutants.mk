# ============================================================================
# mutants.mk      SPI address mutant against the RTL in eqcheck
# ============================================================================

MUTANT_EQ_TOOL     = eqcheck
MUTANT_SYNTH_TOOL  = gatesyn
MUTANT_EQ_DIR      = $(realpath build)/eq/mutant
MUTANT_EQ_JOB      = tools/eqcheck_mutant_job.yaml.in
MUTANT_EQ_LIBERTY  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUTANT_EQ_THREADS  = 2
MUTANT_EQ_BUDGET   = 600

# The mutant must be proved equal (exit 0) and the broken control refuted
# (exit 1). No answer (exit 2) fails both.
MUTANT_EQ_RUNS           = equal control
MUTANT_EQ_OPTION_equal   =
MUTANT_EQ_OPTION_control = --control
MUTANT_EQ_EXIT_equal     = 0
MUTANT_EQ_EXIT_control   = 1

.PHONY: mutant-equivalence

mutant-equivalence: $(addprefix mutant-equivalence-,$(MUTANT_EQ_RUNS))
	@echo "MUTANT EQUIVALENCE PASS"

mutant-equivalence-%:
	rm -rf $(MUTANT_EQ_DIR)/$*
	mkdir -p $(MUTANT_EQ_DIR)/$*/inputs
	python3 tests/mutants/address_mutant.py $(MUTANT_EQ_OPTION_$*) rtl/spi_slave.sv $(MUTANT_EQ_DIR)/$*/spi_slave_mutant.sv

# Reference of the design and netlist of the mutant
	$(MUTANT_SYNTH_TOOL) ref --top spi_slave --lib $(MUTANT_EQ_LIBERTY) --ignore-assertions \
	    -o $(MUTANT_EQ_DIR)/$*/inputs/reference.v rtl/spi_slave.sv rtl/sync_bit.sv \
	    > $(MUTANT_EQ_DIR)/$*/reference.log 2>&1 || { tail -20 $(MUTANT_EQ_DIR)/$*/reference.log; exit 1; }
	$(MUTANT_SYNTH_TOOL) --top spi_slave_mutant --lib $(MUTANT_EQ_LIBERTY) --threads $(MUTANT_EQ_THREADS) \
	    --same-polarity --ignore-assertions -o $(MUTANT_EQ_DIR)/$*/inputs/netlist.v \
	    $(MUTANT_EQ_DIR)/$*/spi_slave_mutant.sv rtl/sync_bit.sv \
	    > $(MUTANT_EQ_DIR)/$*/synth.log 2>&1 || { tail -20 $(MUTANT_EQ_DIR)/$*/synth.log; exit 1; }

# Job and check
	realpath -e $(MUTANT_EQ_LIBERTY) > /dev/null
	{ echo "# Generated from $(MUTANT_EQ_JOB) by make mutant-equivalence"; \
	  sed -e "1,3d" \
	      -e "s|@LIBERTY@|$$(realpath -e $(MUTANT_EQ_LIBERTY))|" \
	      -e "s|@BUDGET@|$(MUTANT_EQ_BUDGET)|" \
	      -e "s|@THREADS@|$(MUTANT_EQ_THREADS)|" $(MUTANT_EQ_JOB); } > $(MUTANT_EQ_DIR)/$*/job.yaml
	cd $(MUTANT_EQ_DIR)/$* && $(MUTANT_EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	    if [ $$status -ne $(MUTANT_EQ_EXIT_$*) ]; then tail -20 run.log; echo "eqcheck $* exit $$status"; exit 1; fi; \
	    grep -h 'Verdict' run.log
