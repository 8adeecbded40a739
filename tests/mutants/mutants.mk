# ============================================================================
# mutants.mk      Equivalence proof of the surviving SPI address mutant
# ============================================================================

MUTANT_PROOF_DIR   = build/mutant_proof
MUTANT_SCRIPT      = tests/mutants/address_mutant.py
MUTANT_EQUAL_SBY   = tests/mutants/address_equal.sby
MUTANT_CONTROL_SBY = tests/mutants/address_control.sby

.PHONY: mutant-proof

# The proof must end in PASS and the control in FAIL with a trace. A
# timeout, an unknown result or an error fails the target.
mutant-proof:
	@mkdir -p $(MUTANT_PROOF_DIR)
	python3 $(MUTANT_SCRIPT) rtl/spi_slave.sv $(MUTANT_PROOF_DIR)/spi_slave_mutant.sv
	python3 $(MUTANT_SCRIPT) --control rtl/spi_slave.sv $(MUTANT_PROOF_DIR)/spi_slave_control.sv

# Mutant against the design
	MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR) sby -f -d $(MUTANT_PROOF_DIR)/equal $(MUTANT_EQUAL_SBY) \
	    > $(MUTANT_PROOF_DIR)/equal.log 2>&1 || { tail -20 $(MUTANT_PROOF_DIR)/equal.log; exit 1; }
	@grep -q 'DONE (PASS, rc=0)' $(MUTANT_PROOF_DIR)/equal.log || { tail -20 $(MUTANT_PROOF_DIR)/equal.log; exit 1; }

# Broken control, sby exit 2 for a failed property
	@status=0; MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR) sby -f -d $(MUTANT_PROOF_DIR)/control $(MUTANT_CONTROL_SBY) \
	    > $(MUTANT_PROOF_DIR)/control.log 2>&1 || status=$$?; \
	    if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL, rc=2)' $(MUTANT_PROOF_DIR)/control.log \
	        || [ ! -s $(MUTANT_PROOF_DIR)/control/engine_0/trace.vcd ]; then \
	        tail -20 $(MUTANT_PROOF_DIR)/control.log; echo "control not refuted (sby exit $$status)"; exit 1; \
	    fi

	@grep -h 'summary: Elapsed clock\|DONE' $(MUTANT_PROOF_DIR)/equal.log $(MUTANT_PROOF_DIR)/control.log
	@echo "MUTANT PROOF PASS"
