# ============================================================================
# production_macro_sims.mk      Poppy run of the directed macro sequences
# ============================================================================

# The kit's behavioural macro cores under FUNCTIONAL, as in the zero-delay
# program runs
MACRO_DIRECTED_SIM = $(GATESIM_TOOL) sim $(GATESIM_OPTIONS) $(GATESIM_MODELS)

# The bench prints the read data of every cycle and a closing line, which
# the comparison requires
$(MACRO_DIRECTED_DIR)/kit.log: $(MACRO_DIRECTED_DIR)/vectors.txt $(MACRO_DIRECTED_NETLIST) $(MACRO_DIRECTED_BENCH)
	$(MACRO_DIRECTED_SIM) $(MACRO_DIRECTED_NETLIST) $(MACRO_DIRECTED_BENCH) --top directed_tb +vectors=$< \
	    > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	@mv $@.run $@
