# ============================================================================
# untestable.mk      Untestable-fault proofs, certificate checks, planted cases
# ============================================================================

.PHONY: production-untestable production-untestable-detected production-untestable-planted \
        production-untestable-selftest

UNTESTABLE_TOOLS     =  tests/production/untestable
UNTESTABLE_DIR       ?= $(PRODUCTION_DIR)/untestable
UNTESTABLE_SAMPLE    ?= $(COVERAGE_SAMPLE)
UNTESTABLE_CASES     =  $(UNTESTABLE_TOOLS)/cases
UNTESTABLE_SOURCES   =  $(UNTESTABLE_TOOLS)/prove.py $(UNTESTABLE_TOOLS)/check.py $(UNTESTABLE_TOOLS)/plant.py

PROVE                =  $(PRODUCTION_PYTHON) $(UNTESTABLE_TOOLS)/prove.py $(LIBERTY_OPTIONS)
CHECK                =  $(PRODUCTION_PYTHON) $(UNTESTABLE_TOOLS)/check.py $(LIBERTY_OPTIONS)
PLANT                =  $(PRODUCTION_PYTHON) $(UNTESTABLE_TOOLS)/plant.py

# Faults of a results file by the fault simulator's verdict, found by the
# header so that a new column cannot shift them
results_column       =  awk -F, 'NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i; \
                            if (!column["fault"] || !column["detected"]) { print FILENAME ": no fault or detected column" > "/dev/stderr"; exit 1 } next } \
                            $$column["detected"] == $(1) { print $$column["fault"] }'

# ----------------------------------------------------------------------------
# Undetected faults of a sample
# ----------------------------------------------------------------------------

.PRECIOUS: $(UNTESTABLE_DIR)/%/undetected.txt $(UNTESTABLE_DIR)/%/certificates.txt

$(UNTESTABLE_DIR)/%/undetected.txt: $(PRODUCTION_DIR)/%_results.csv
	@mkdir -p $(@D)
	$(call results_column,0) $< > $@

# The prover writes its verdicts, with the sinks each fault reaches, beside
# the certificates
$(UNTESTABLE_DIR)/%/certificates.txt: $(UNTESTABLE_DIR)/%/undetected.txt $(PRODUCTION_NETLIST) $(UNTESTABLE_SOURCES)
	rm -rf $(@D)/proofs
	$(PROVE) --netlist $(PRODUCTION_NETLIST) --faults $< --certificates $@ --proofs $(@D)/proofs \
	    --verdicts $(@D)/verdicts.txt

# A refused certificate leaves its report under another name, so that no
# later target reads it as checked
$(UNTESTABLE_DIR)/%/checked.txt: $(UNTESTABLE_DIR)/%/certificates.txt
	$(CHECK) --netlist $(PRODUCTION_NETLIST) --certificates $< --out $@.new
	mv $@.new $@

production-untestable: $(UNTESTABLE_DIR)/$(UNTESTABLE_SAMPLE)/checked.txt

# ----------------------------------------------------------------------------
# Detected faults of the working sample
# ----------------------------------------------------------------------------

$(UNTESTABLE_DIR)/detected/faults.txt: $(PRODUCTION_DIR)/working_results.csv
	@mkdir -p $(@D)
	$(call results_column,1) $< > $@

production-untestable-detected: $(UNTESTABLE_DIR)/detected/faults.txt $(PRODUCTION_NETLIST)
	$(PROVE) --netlist $(PRODUCTION_NETLIST) --faults $< --certificates $(<D)/certificates.txt \
	    --proofs $(<D)/proofs --verdicts $(<D)/verdicts.txt --detected $(PRODUCTION_DIR)/working_results.csv

# ----------------------------------------------------------------------------
# Planted testable faults
# ----------------------------------------------------------------------------

# Three certified faults are made testable by wiring their cones to a flop,
# three certificates are forged for detected faults, and one certified fault
# is passed off as detected. Each must be refused. Arguments: netlist,
# checked certificates, fault simulator results, folder.
define untestable_planted
	@mkdir -p $(4)
	$(PLANT) netlist --netlist $(1) $(LIBERTY_OPTIONS) --certificates $(2) --out $(4)/planted.v \
	    --expect $(4)/netlist_faults.txt --detected-out $(4)/netlist_detected.csv
	$(CHECK) --netlist $(4)/planted.v --certificates $(2) --out $(4)/netlist_checked.txt \
	    --expect-refused $(4)/netlist_faults.txt
	$(PROVE) --netlist $(4)/planted.v --faults $(4)/netlist_faults.txt --certificates $(4)/netlist_certificates.txt \
	    --proofs $(4)/netlist_proofs --verdicts $(4)/netlist_verdicts.txt --detected $(4)/netlist_detected.csv
	$(PLANT) certificates --netlist $(1) $(LIBERTY_OPTIONS) --certificates $(2) --detected $(3) \
	    --proofs $(4)/forged_proofs --out $(4)/forged.txt --expect $(4)/forged_faults.txt \
	    --detected-out $(4)/forged_detected.csv
	$(CHECK) --netlist $(1) --certificates $(4)/forged.txt --out $(4)/forged_checked.txt \
	    --expect-refused $(4)/forged_faults.txt
	sed -n 's/^certificate //p' $(2) | head -1 > $(4)/passed_off.txt
	test -s $(4)/passed_off.txt
	{ echo fault,detected; sed 's/$$/,1/' $(4)/passed_off.txt; } > $(4)/passed_off.csv
	{ $(PROVE) --netlist $(1) --faults $(4)/passed_off.txt --certificates $(4)/passed_off_certificates.txt \
	    --proofs $(4)/passed_off_proofs --verdicts $(4)/passed_off_verdicts.txt --detected $(4)/passed_off.csv \
	    && echo "prove passed"; } > $(4)/passed_off.log 2>&1 || true
	grep "^PROVE FAIL: .* proved untestable$$" $(4)/passed_off.log
	@echo "UNTESTABLE PLANTED PASS: reconnected cones, forged certificates and a certified fault passed off as detected were refused"
endef

UNTESTABLE_CERTIFIED =  $(UNTESTABLE_DIR)/$(UNTESTABLE_SAMPLE)/certificates.txt

production-untestable-planted: $(UNTESTABLE_DIR)/$(UNTESTABLE_SAMPLE)/checked.txt $(PRODUCTION_DIR)/$(UNTESTABLE_SAMPLE)_results.csv
	$(call untestable_planted,$(PRODUCTION_NETLIST),$(UNTESTABLE_CERTIFIED),$(PRODUCTION_DIR)/$(UNTESTABLE_SAMPLE)_results.csv,$(UNTESTABLE_DIR)/planted)

# ----------------------------------------------------------------------------
# Self-test on a small netlist
# ----------------------------------------------------------------------------

UNTESTABLE_SELFTEST  =  $(PRODUCTION_DIR)/untestable_selftest

# The small case brings its own generator status where it needs one, and
# its own pending list, since its few faults keep the lower bound under 95%
production-untestable-selftest: GENERATOR_STATUS =
production-untestable-selftest: PRODUCTION_PENDING = $(UNTESTABLE_CASES)/pending
production-untestable-selftest:
	rm -rf $(UNTESTABLE_SELFTEST)
	@mkdir -p $(UNTESTABLE_SELFTEST)
	$(PROVE) --netlist $(UNTESTABLE_CASES)/frame.v --faults $(UNTESTABLE_CASES)/frame.faults --expected \
	    --certificates $(UNTESTABLE_SELFTEST)/certificates.txt --proofs $(UNTESTABLE_SELFTEST)/proofs \
	    --verdicts $(UNTESTABLE_SELFTEST)/verdicts.txt
	$(CHECK) --netlist $(UNTESTABLE_CASES)/frame.v --certificates $(UNTESTABLE_SELFTEST)/certificates.txt \
	    --out $(UNTESTABLE_SELFTEST)/checked.txt
	sed 's/^\(u_bc\/X sa0 *\)# untestable solver$$/\1# testable/' $(UNTESTABLE_CASES)/frame.faults \
	    > $(UNTESTABLE_SELFTEST)/wrong.faults
	{ $(PROVE) --netlist $(UNTESTABLE_CASES)/frame.v --faults $(UNTESTABLE_SELFTEST)/wrong.faults --expected \
	    --certificates $(UNTESTABLE_SELFTEST)/wrong_certificates.txt --proofs $(UNTESTABLE_SELFTEST)/wrong_proofs \
	    --verdicts $(UNTESTABLE_SELFTEST)/wrong_verdicts.txt && echo "prove passed"; } \
	    > $(UNTESTABLE_SELFTEST)/wrong.log 2>&1 || true
	grep "^PROVE FAIL: u_bc/X sa0 is untestable solver, the case says testable$$" $(UNTESTABLE_SELFTEST)/wrong.log
	{ echo fault,detected; sed -n 's/^\(.*[^ ]\) *# *testable$$/\1,1/p' $(UNTESTABLE_CASES)/frame.faults; } \
	    > $(UNTESTABLE_SELFTEST)/detected.csv
	$(call untestable_planted,$(UNTESTABLE_CASES)/frame.v,$(UNTESTABLE_SELFTEST)/certificates.txt,$(UNTESTABLE_SELFTEST)/detected.csv,$(UNTESTABLE_SELFTEST)/planted)
	{ echo fault,detected,segment,pattern,excited,reached_state,reached_masked; \
	  sed -n 's/^\(.*[^ ]\) *# *testable$$/\1,1,capture,1,1,1,0/p; s/^\(.*[^ ]\) *# *untestable.*$$/\1,0,,,0,0,0/p' \
	    $(UNTESTABLE_CASES)/frame.faults; } > $(UNTESTABLE_SELFTEST)/results.csv
	$(COVERAGE_REPORT) --netlist $(UNTESTABLE_CASES)/frame.v --sample $(UNTESTABLE_CASES)/frame.faults \
	    --results $(UNTESTABLE_SELFTEST)/results.csv --certified $(UNTESTABLE_SELFTEST)/checked.txt \
	    --verdicts $(UNTESTABLE_SELFTEST)/verdicts.txt --out $(UNTESTABLE_SELFTEST)/coverage.txt
	grep -q "^untestable, certificate confirmed  *10$$" $(UNTESTABLE_SELFTEST)/coverage.txt
	sed 's/^\(u_low\/L_LO sa1\|u_bc\/X sa1\),1,capture,1,1,1,0$$/\1,0,,,1,0,0/' $(UNTESTABLE_SELFTEST)/results.csv \
	    > $(UNTESTABLE_SELFTEST)/missed.csv
	sed -n 's/^\(.*[^ ]\) *# *testable$$/\1 detected 1/p; s/^\(.*[^ ]\) *# *untestable.*$$/\1 untestable-capture/p' \
	    $(UNTESTABLE_CASES)/frame.faults | sed -e 's/^\(u_low\/L_LO sa1\) detected 1$$/\1 untestable-capture/' \
	    -e 's/^\(u_bc\/X sa1\) detected 1$$/\1 aborted/' > $(UNTESTABLE_SELFTEST)/status.txt
	$(COVERAGE_REPORT) --netlist $(UNTESTABLE_CASES)/frame.v --sample $(UNTESTABLE_CASES)/frame.faults \
	    --results $(UNTESTABLE_SELFTEST)/missed.csv --certified $(UNTESTABLE_SELFTEST)/checked.txt \
	    --verdicts $(UNTESTABLE_SELFTEST)/verdicts.txt --status $(UNTESTABLE_SELFTEST)/status.txt \
	    --out $(UNTESTABLE_SELFTEST)/missed_coverage.txt --classes $(UNTESTABLE_SELFTEST)/missed_classes.txt
	grep -q "^u_low/L_LO sa1 | test-mode | " $(UNTESTABLE_SELFTEST)/missed_classes.txt
	grep -q "^u_bc/X sa1 | aborted | " $(UNTESTABLE_SELFTEST)/missed_classes.txt
	test $$(grep -c " | untestable | " $(UNTESTABLE_SELFTEST)/missed_classes.txt) -eq 10
	sed 's/^\(u_bc\/X sa0\),0,,,0,0,0$$/\1,1,capture,1,1,1,0/' $(UNTESTABLE_SELFTEST)/results.csv \
	    > $(UNTESTABLE_SELFTEST)/planted/results.csv
	{ $(COVERAGE_REPORT) --netlist $(UNTESTABLE_CASES)/frame.v --sample $(UNTESTABLE_CASES)/frame.faults \
	    --results $(UNTESTABLE_SELFTEST)/planted/results.csv --certified $(UNTESTABLE_SELFTEST)/checked.txt \
	    --verdicts $(UNTESTABLE_SELFTEST)/verdicts.txt --out $(UNTESTABLE_SELFTEST)/planted/coverage.txt \
	    && echo "coverage passed"; } > $(UNTESTABLE_SELFTEST)/planted/coverage.log 2>&1 || true
	grep "^COVERAGE FAIL: u_bc/X sa0 is detected by the fault simulator and certified untestable$$" \
	    $(UNTESTABLE_SELFTEST)/planted/coverage.log
	@echo "UNTESTABLE SELFTEST PASS"
