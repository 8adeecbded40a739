# ============================================================================
# production_macro.mk      Macro stand-in checks of the production test
# ============================================================================

.PHONY: production-macro-directed production-macro-directed-planted production-bist-edges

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

production-bist-edges: $(BIST_EDGES_PROGRAM) $(PRODUCTION_FSIM) $(PRODUCTION_NETLIST)
	$(PRODUCTION_FSIM) bist-edges $(FSIM_DESIGN) --program $< --out $(PRODUCTION_DIR)/bist_edges.txt
