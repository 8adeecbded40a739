# ============================================================================
# production_macro.mk      Macro stand-in checks of the production test
# ============================================================================

.PHONY: production-macro-directed production-macro-directed-planted production-bist-edges \
        production-bist-edges-planted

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
