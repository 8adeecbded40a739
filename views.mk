# ============================================================================
# views.mk      Hand-off views of the final chip
# ============================================================================

VIEWS_SOURCE          ?= build/flow
VIEWS_DIR             ?= build/views
VIEWS_WORK             = $(VIEWS_DIR)/work
VIEWS_LOGS             = $(VIEWS_DIR)/logs
export VIEWS_THREADS  ?= 4

# The flow's results are named by their full paths, which no flow rule
# matches, so that the views never start a flow stage
VIEWS_DB               = $(abspath $(VIEWS_SOURCE))/results/6_finish.odb
VIEWS_GDS_SOURCE       = $(abspath $(VIEWS_SOURCE))/final/$(DESIGN_NAME).gds
VIEWS_FLOW_CHAINS      = $(abspath $(VIEWS_SOURCE))/results/chains.txt

VIEW_CORNERS           = slow typ fast
VIEW_MODES             = $(MODES)
VIEW_MODEL_SDC         = constraints/func.sdc

# Largest difference (ns) between a path of the timing model and the same
# path of the routed chip
VIEWS_MODEL_TOLERANCE  = 0.01

VIEWS_GDS              = $(VIEWS_DIR)/gds/$(DESIGN_NAME).gds
VIEWS_LEF              = $(VIEWS_DIR)/lef/$(DESIGN_NAME).lef
VIEWS_NETLIST          = $(VIEWS_DIR)/netlist/$(DESIGN_NAME).v
VIEWS_NETLIST_PHYSICAL = $(VIEWS_DIR)/netlist/$(DESIGN_NAME)_physical.v
VIEWS_SPEF             = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/spef/$(DESIGN_NAME)_$(corner).spef)
VIEWS_LIB              = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lib/$(DESIGN_NAME)_$(corner).lib)
VIEWS_SDC              = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc/$(DESIGN_NAME)_$(mode).sdc)
VIEWS_CHAINS           = $(VIEWS_DIR)/scan/$(DESIGN_NAME)_chains.txt
VIEWS_SPARES           = $(VIEWS_DIR)/spares/$(DESIGN_NAME)_spares.txt

# The production test's patterns in STIL, copied once their check passes
VIEWS_STIL             = $(VIEWS_DIR)/stil/$(DESIGN_NAME).stil
VIEWS_EXTRA           ?= $(VIEWS_STIL)

VIEWS_ALL              = $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_NETLIST_PHYSICAL) \
                         $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS_SDC) $(VIEWS_CHAINS) $(VIEWS_SPARES) $(VIEWS_EXTRA)

VIEWS_SESSION          = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)

.PHONY: views

views: $(VIEWS_DIR)/$(DESIGN_NAME).sha256
	@cat $(VIEWS_DIR)/model_check.txt
	@echo "VIEWS PASS"

# ----------------------------------------------------------------------------
# Test patterns
# ----------------------------------------------------------------------------

$(VIEWS_STIL): $(PRODUCTION_DIR)/$(DESIGN_NAME).stil
	$(MAKE) production-stil-check
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The GDS that sign-off checked, which must hold the seal ring and fill
$(VIEWS_GDS): $(VIEWS_GDS_SOURCE) scripts/check_gds_view.py
	@mkdir -p $(@D)
	cp $< $@
	cmp $< $@
	python3 scripts/check_gds_view.py $@ --top $(DESIGN_NAME) || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

$(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_NETLIST_PHYSICAL) &: $(VIEWS_DB) flow/views/abstract.tcl
	@mkdir -p $(VIEWS_DIR)/lef $(VIEWS_DIR)/netlist $(VIEWS_LOGS)
	$(VIEWS_SESSION) $(PNR_CMD) flow/views/abstract.tcl > $(VIEWS_LOGS)/abstract.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/abstract.log; rm -f $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_NETLIST_PHYSICAL); exit 1; }
	@grep -E '^(abstract|netlists):' $(VIEWS_LOGS)/abstract.log

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

$(VIEWS_WORK)/nominal.spef: $(VIEWS_DB) flow/views/parasitics.tcl
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	$(VIEWS_SESSION) $(PNR_CMD) flow/views/parasitics.tcl > $(VIEWS_LOGS)/parasitics.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/parasitics.log; rm -f $@; exit 1; }

# Capacitance of each corner against the router's extraction: sign-off
# reads its corners at 1.12, 1.00 and 0.88 times its nominal extraction,
# which the router's reads 1.7% over (run R05)
capacitance_factor_slow = 1.10
capacitance_factor_typ  = 0.983
capacitance_factor_fast = 0.865

$(VIEWS_DIR)/spef/$(DESIGN_NAME)_%.spef: $(VIEWS_WORK)/nominal.spef scripts/corner_spef.py
	@mkdir -p $(@D)
	python3 scripts/corner_spef.py --nominal $< --corner $* --capacitance-factor $(capacitance_factor_$*) --output $@

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Each corner in a session of its own, then the model in a second session
# against the chip's own paths
$(VIEWS_DIR)/lib/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/spef/$(DESIGN_NAME)_%.spef $(VIEWS_DB) $(VIEW_MODEL_SDC) $(CONSTRAINTS) \
                                       flow/views/corner.tcl flow/views/timing_model.tcl flow/views/path_checks.tcl flow/views/model_check.tcl
	@mkdir -p $(@D) $(VIEWS_WORK) $(VIEWS_LOGS)
	! grep -n set_driving_cell $(CONSTRAINTS)
	$(VIEWS_SESSION) VIEW_CORNER=$* VIEWS_SDC=$(VIEW_MODEL_SDC) VIEWS_SPEF=$< VIEWS_LIB=$(VIEWS_WORK)/$(@F) \
	    $(PNR_CMD) flow/views/timing_model.tcl > $(VIEWS_LOGS)/timing_model_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/timing_model_$*.log; exit 1; }
	$(VIEWS_SESSION) VIEW_CORNER=$* VIEWS_LIB=$(VIEWS_WORK)/$(@F) VIEWS_CHECK=$(VIEWS_WORK)/model_check_$*.txt \
	    VIEWS_MODEL_TOLERANCE=$(VIEWS_MODEL_TOLERANCE) $(PNR_CMD) flow/views/model_check.tcl > $(VIEWS_LOGS)/model_check_$*.log 2>&1 \
	    || { cat $(VIEWS_WORK)/model_check_$*.txt; tail -5 $(VIEWS_LOGS)/model_check_$*.log; exit 1; }
	cp $(VIEWS_WORK)/$(@F) $@

$(VIEWS_DIR)/model_check.txt: $(VIEWS_LIB)
	cat $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/model_check_$(corner).txt) | awk 'NR == 1 || $$1 != "corner"' > $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# One file a mode, each read by the timer beside the signed-off sources:
# both must give the same constraints
$(VIEWS_SDC) &: signoff/chimes.toml $(CONSTRAINTS) scripts/mode_sdc.py flow/views/sdc.tcl flow/views/corner.tcl $(VIEWS_DB)
	@mkdir -p $(VIEWS_WORK)/sdc $(VIEWS_DIR)/sdc $(VIEWS_LOGS)
	python3 scripts/mode_sdc.py --config signoff/chimes.toml --prefix $(DESIGN_NAME)_ --output $(VIEWS_WORK)/sdc
	@for mode in $(VIEW_MODES); do \
	    for form in source view; do \
	        if [ $$form = source ]; then sdc=constraints/$$mode.sdc; else sdc=$(VIEWS_WORK)/sdc/$(DESIGN_NAME)_$$mode.sdc; fi; \
	        $(VIEWS_SESSION) VIEW_CORNER=slow VIEWS_SDC=$$sdc VIEWS_SDC_READ=$(VIEWS_WORK)/sdc/$${mode}_$$form.read \
	            $(PNR_CMD) flow/views/sdc.tcl > $(VIEWS_LOGS)/sdc_$${mode}_$$form.log 2>&1 \
	            || { tail -20 $(VIEWS_LOGS)/sdc_$${mode}_$$form.log; exit 1; }; \
	    done; \
	    cmp $(VIEWS_WORK)/sdc/$${mode}_source.read $(VIEWS_WORK)/sdc/$${mode}_view.read || exit 1; \
	    echo "sdc: $$mode reads as its sources"; \
	    cp $(VIEWS_WORK)/sdc/$(DESIGN_NAME)_$$mode.sdc $(VIEWS_DIR)/sdc/; \
	done

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

$(VIEWS_CHAINS): $(VIEWS_NETLIST) $(VIEWS_FLOW_CHAINS) scripts/chain_description.py
	@mkdir -p $(@D)
	python3 scripts/chain_description.py --netlist $(VIEWS_NETLIST) --flow-list $(VIEWS_FLOW_CHAINS) --output $@ \
	    || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

$(VIEWS_SPARES): $(VIEWS_DB) flow/views/spares.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	$(VIEWS_SESSION) VIEWS_SPARES=$@ $(PNR_CMD) flow/views/spares.tcl > $(VIEWS_LOGS)/spares.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/spares.log; rm -f $@; exit 1; }
	@grep -E '^spares:' $(VIEWS_LOGS)/spares.log

# ----------------------------------------------------------------------------
# Checksums
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(DESIGN_NAME).sha256: $(VIEWS_ALL) $(VIEWS_DIR)/model_check.txt
	cd $(VIEWS_DIR) && sha256sum $(patsubst $(VIEWS_DIR)/%,%,$(VIEWS_ALL)) > $(@F)
