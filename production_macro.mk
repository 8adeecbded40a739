# ============================================================================
# production_macro.mk      Macro stand-in checks of the production test
# ============================================================================

.PHONY: production-macro-directed production-macro-directed-planted production-bist-edges \
        production-bist-edges-planted production-macro-faults production-macro-faults-planted

MACRO_DIRECTED          =  tests/production/macro/directed.py
MACRO_DIRECTED_NETLIST  =  tests/production/macro/directed.v
MACRO_DIRECTED_BENCH    =  tests/production/macro/directed_tb.sv
MACRO_DIRECTED_DIR      =  $(PRODUCTION_DIR)/macro_directed
MACRO_DIRECTED_LIBERTY  =  --liberty $(PRODUCTION_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_PLANTED_RULES     =  address data collision bist-enable shift

# ----------------------------------------------------------------------------
# Directed sequences
# ----------------------------------------------------------------------------

$(MACRO_DIRECTED_DIR)/directed.pvec $(MACRO_DIRECTED_DIR)/vectors.txt $(MACRO_DIRECTED_DIR)/claims.txt &: $(MACRO_DIRECTED)
	@mkdir -p $(MACRO_DIRECTED_DIR)
	$(PRODUCTION_PYTHON) $(MACRO_DIRECTED) write --program $(MACRO_DIRECTED_DIR)/directed.pvec \
	    --vectors $(MACRO_DIRECTED_DIR)/vectors.txt --claims $(MACRO_DIRECTED_DIR)/claims.txt

$(MACRO_DIRECTED_DIR)/standin.pvec: $(MACRO_DIRECTED_DIR)/directed.pvec $(MACRO_DIRECTED_NETLIST) $(PRODUCTION_FSIM)
	$(PRODUCTION_FSIM) good --netlist $(MACRO_DIRECTED_NETLIST) $(MACRO_DIRECTED_LIBERTY) --program $< --out $@

$(MACRO_DIRECTED_DIR)/planted_%.pvec: $(MACRO_DIRECTED_DIR)/directed.pvec $(MACRO_DIRECTED_NETLIST) $(PRODUCTION_FSIM)
	$(PRODUCTION_FSIM) good --netlist $(MACRO_DIRECTED_NETLIST) $(MACRO_DIRECTED_LIBERTY) --program $< --out $@ \
	    --standin-plant $*

MACRO_COMPARE           =  $(PRODUCTION_PYTHON) $(MACRO_DIRECTED) compare --kit $(MACRO_DIRECTED_DIR)/kit.log \
                           --claims $(MACRO_DIRECTED_DIR)/claims.txt

production-macro-directed: $(MACRO_DIRECTED_DIR)/standin.pvec $(MACRO_DIRECTED_DIR)/kit.log
	$(MACRO_COMPARE) --completed $<

# Each stand-in that leaves one rule out must break an unknown claim of the
# case that needs the rule
production-macro-directed-planted: $(MACRO_PLANTED_RULES:%=$(MACRO_DIRECTED_DIR)/planted_%.pvec) \
                                   $(MACRO_DIRECTED_DIR)/kit.log
	@for rule in $(MACRO_PLANTED_RULES); do \
	    $(MACRO_COMPARE) --completed $(MACRO_DIRECTED_DIR)/planted_$$rule.pvec --planted $$rule \
	        > $(MACRO_DIRECTED_DIR)/planted_$$rule.txt; status=$$?; \
	    tail -1 $(MACRO_DIRECTED_DIR)/planted_$$rule.txt; \
	    [ $$status -eq 0 ] || exit 1; \
	done
	@echo "MACRO DIRECTED PLANTED PASS: every stand-in without one of its rules is refused"

# ----------------------------------------------------------------------------
# BIST_EN changes next to macro edges
# ----------------------------------------------------------------------------

BIST_EDGES_PROGRAM     ?=  $(PRODUCTION_DIR)/program.pvec
BIST_EDGES_PLANTER      =  tests/production/macro/bist_plant.py
BIST_EDGES_PLANTED_DIR  =  $(PRODUCTION_DIR)/planted

production-bist-edges: $(BIST_EDGES_PROGRAM) $(PRODUCTION_FSIM) $(PRODUCTION_NETLIST)
	$(PRODUCTION_FSIM) bist-edges $(FSIM_DESIGN) --program $< --out $(PRODUCTION_DIR)/bist_edges.txt

$(BIST_EDGES_PLANTED_DIR)/bist_held.pvec: $(BIST_EDGES_PROGRAM) $(BIST_EDGES_PLANTER) $(PRODUCTION_CHAINS)
	@mkdir -p $(@D)
	$(PRODUCTION_PYTHON) $(BIST_EDGES_PLANTER) --program $< --chains $(PRODUCTION_CHAINS) --out $@ --hold 0

$(BIST_EDGES_PLANTED_DIR)/bist_turned.pvec: $(BIST_EDGES_PROGRAM) $(BIST_EDGES_PLANTER) $(PRODUCTION_CHAINS)
	@mkdir -p $(@D)
	$(PRODUCTION_PYTHON) $(BIST_EDGES_PLANTER) --program $< --chains $(PRODUCTION_CHAINS) --out $@

# The scan must pass a copy that holds bist_active at 0 over the last two
# shift edges of every capture load, and refuse one that turns it over at
# the last shift edge
production-bist-edges-planted: $(BIST_EDGES_PLANTED_DIR)/bist_held.pvec $(BIST_EDGES_PLANTED_DIR)/bist_turned.pvec \
                               $(PRODUCTION_FSIM) $(PRODUCTION_NETLIST)
	$(PRODUCTION_FSIM) bist-edges $(FSIM_DESIGN) --program $< --out $(BIST_EDGES_PLANTED_DIR)/bist_held.txt
	@if $(PRODUCTION_FSIM) bist-edges $(FSIM_DESIGN) --program $(BIST_EDGES_PLANTED_DIR)/bist_turned.pvec \
	    --out $(BIST_EDGES_PLANTED_DIR)/bist_turned.txt > $(BIST_EDGES_PLANTED_DIR)/bist_turned.log; then \
	    cat $(BIST_EDGES_PLANTED_DIR)/bist_turned.log; echo "FAIL  the BIST_EN scan passed the turned copy"; exit 1; \
	fi
	@grep '^BIST EDGES FAIL' $(BIST_EDGES_PLANTED_DIR)/bist_turned.log \
	    || { cat $(BIST_EDGES_PLANTED_DIR)/bist_turned.log; echo "FAIL  the BIST_EN scan did not run through"; exit 1; }
	@echo "PASS  the BIST_EN scan passes the held copy and refuses the turned one"

# ----------------------------------------------------------------------------
# Stuck-at faults on the drivers of data-SRAM inputs (findings U1 and U3)
# ----------------------------------------------------------------------------

# Both stuck-at faults on the cell that drives a data input, an address bit
# and a byte-mask bit of core 0's data SRAM, found in the final netlist by
# pin, are fault simulated over the whole program, the judge of
# detections, which also names the part that detects each. The control
# fault is simulated in the same run, and the check must refuse it.
MACRO_FAULTS_DIR      =  $(PRODUCTION_DIR)/macro_faults
MACRO_FAULTS_SRAM     =  u_core.u_cpu0.u_dmem.u_macro
MACRO_FAULTS_PINS     =  $(MACRO_FAULTS_SRAM)/A_DIN[0] $(MACRO_FAULTS_SRAM)/A_ADDR[3] $(MACRO_FAULTS_SRAM)/A_BM[31]
MACRO_PIN_DRIVERS     =  tests/production/macro/pin_drivers.py
MACRO_CONTROL_SCRIPT  =  tests/production/macro/control_fault.py
MACRO_CONTROL_DIR     =  $(MACRO_FAULTS_DIR)/control
MACRO_CONTROL_FILE    =  $(MACRO_CONTROL_DIR)/fault.txt
MACRO_CONTROL_FAULT   =  $$(grep -v '^\#' $(MACRO_CONTROL_FILE))
MACRO_FAULTS_CHECK    =  awk -F, 'NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i; next } \
                          { seen++; if ($$column["detected"] == 1) print "detected    " $$1 "  in " $$column["segment"] " at cycle " $$column["cycle"]; \
                            else { print "FAIL  undetected  " $$1; bad = 1 } } \
                          END { if (!seen) { print "FAIL  no fault in " FILENAME; bad = 1 } exit bad }'

# The control fault is taken from the netlist on an open spare cell and
# must be certified as a load of open cell pins alone, by the prover and
# the separate checker, before the run uses it
$(MACRO_CONTROL_FILE): $(PRODUCTION_NETLIST) $(MACRO_CONTROL_SCRIPT) $(UNTESTABLE_SOURCES)
	@mkdir -p $(@D)
	rm -rf $(@D)/proofs
	$(PRODUCTION_PYTHON) $(MACRO_CONTROL_SCRIPT) --netlist $< --out $@.new
	$(PROVE) --netlist $< --faults $@.new --certificates $(@D)/certificates.txt --proofs $(@D)/proofs \
	    --verdicts $(@D)/verdicts.txt
	$(CHECK) --netlist $< --certificates $(@D)/certificates.txt --out $(@D)/checked.txt
	@grep -q "^confirmed $$(grep -v '^#' $@.new) | cone | load is only open cell pins$$" $(@D)/checked.txt \
	    || { echo "MACRO FAULTS FAIL: the control fault is not certified by its open load"; exit 1; }
	mv $@.new $@

$(MACRO_FAULTS_DIR)/faults.txt: $(PRODUCTION_NETLIST) $(MACRO_PIN_DRIVERS) $(MACRO_CONTROL_FILE)
	@mkdir -p $(@D)
	$(PRODUCTION_PYTHON) $(MACRO_PIN_DRIVERS) --netlist $< $(foreach pin,$(MACRO_FAULTS_PINS),--pin '$(pin)') \
	    --out $@.new --report $(@D)/drivers.txt
	grep -v '^#' $(MACRO_CONTROL_FILE) >> $@.new
	mv $@.new $@

$(MACRO_FAULTS_DIR)/results.csv: $(MACRO_FAULTS_DIR)/faults.txt $(PRODUCTION_DIR)/program.pvec $(PRODUCTION_FSIM)
	$(PRODUCTION_FSIM) faults $(FSIM_DESIGN) --program $(PRODUCTION_DIR)/program.pvec --faults $< \
	    --threads 1 --out $@.new
	mv $@.new $@

# A miss passes only while signoff/pending lists it as production.macro-faults,
# and a listed row fails once every fault is detected
production-macro-faults: $(MACRO_FAULTS_DIR)/results.csv
	@awk -F, -v control="$(MACRO_CONTROL_FAULT)" 'NR == 1 || $$1 != control' $< > $(MACRO_FAULTS_DIR)/planted.csv
	@test $$(($$(wc -l < $(MACRO_FAULTS_DIR)/planted.csv) - 1)) -eq $$((2 * $(words $(MACRO_FAULTS_PINS)))) \
	    || { echo "MACRO FAULTS FAIL: $(MACRO_FAULTS_DIR)/planted.csv does not hold two faults a pin"; exit 1; }
	@test -f $(PRODUCTION_PENDING) || { echo "MACRO FAULTS FAIL: no pending list $(PRODUCTION_PENDING)"; exit 1; }
	@listed=$$(grep -c '^production\.macro-faults ' $(PRODUCTION_PENDING)); \
	if $(MACRO_FAULTS_CHECK) $(MACRO_FAULTS_DIR)/planted.csv; then \
	    if [ "$$listed" -ne 0 ]; then echo "MACRO FAULTS FAIL: every fault is detected, but production.macro-faults is still pending"; exit 1; fi; \
	    echo "MACRO FAULTS PASS: the judge detects both stuck-at faults on each driver of $(MACRO_FAULTS_PINS)"; \
	elif [ "$$listed" -ne 0 ]; then \
	    echo "MACRO FAULTS PENDING: undetected faults are listed in $(PRODUCTION_PENDING) as production.macro-faults"; \
	else \
	    echo "MACRO FAULTS FAIL: undetected faults, and production.macro-faults is not pending"; exit 1; \
	fi

production-macro-faults-planted: $(MACRO_FAULTS_DIR)/results.csv
	@awk -F, -v control="$(MACRO_CONTROL_FAULT)" 'NR == 1 || $$1 == control' $< > $(MACRO_FAULTS_DIR)/control.csv
	@test $$(wc -l < $(MACRO_FAULTS_DIR)/control.csv) -eq 2 || { echo "FAIL  the control fault is not in $<"; exit 1; }
	@if $(MACRO_FAULTS_CHECK) $(MACRO_FAULTS_DIR)/control.csv; then \
	    echo "FAIL  the check passed the untestable control fault"; exit 1; fi
	@echo "MACRO FAULTS PLANTED PASS: the check refuses the untestable control fault"
