# ============================================================================
# eco_checks.mk      Release 1.2: layout checks, masks and views of the ECO
# ============================================================================

# The ECO's database, final DEF and netlist, and its list of used spares
ECO_RESULTS_DIR    ?= $(ECO_DIR)/flow/results
ECO_FINAL_DIR      ?= $(ECO_DIR)/final
ECO_DB             ?= $(ECO_RESULTS_DIR)/6_eco.odb
ECO_DEF            ?= $(ECO_FINAL_DIR)/$(DESIGN_NAME).def
ECO_GDS            ?= $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds
ECO_SPARES         ?= $(ECO_RESULTS_DIR)/eco_spares.txt

# Version field of release 1.2, which overrides that of checks.mk in every
# ECO check
ECO_IDCODE_VERSION  = 0x3

# The settings that every ECO check gets in place of release 1.1's
ECO_CHECK_SETTINGS  = ROUTED_DEF=$(ECO_DEF) RESULTS_DIR=$(ECO_RESULTS_DIR) REPORTS_DIR=$(ECO_REPORTS_DIR) \
                      ECO_SPARES=$(ECO_SPARES) IDCODE_VERSION=$(ECO_IDCODE_VERSION)

.PHONY: eco-check-layout eco-check-version eco-check-reset eco-check-exceptions eco-masks eco-views eco-plant

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

# The scripts of check-layout on the ECO's DEF, with the spares of its list
# taken as used
eco-check-layout: $(ECO_DEF) $(ECO_SPARES)
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORTS_DIR)
	@for script in scan area pads version_ties spares; do \
	    $(ECO_CHECK_SETTINGS) $(VIEW_CMD) scripts/check_$$script.tcl > $(ECO_LOG_DIR)/check_$$script.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|      )' $(ECO_LOG_DIR)/check_$$script.log; \
	    [ $$status -eq 0 ] || { grep -E '^Error' $(ECO_LOG_DIR)/check_$$script.log; exit 1; }; \
	done
	@for mode in $(MODES); do for corner in $(CLOCK_CORNERS); do \
	    $(ECO_CHECK_SETTINGS) MODE=$$mode TIMING_CORNERS=$$corner $(VIEW_CMD) scripts/check_clocks.tcl \
	        > $(ECO_LOG_DIR)/check_clocks_$${mode}_$$corner.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|OPEN|INFO)  ' $(ECO_LOG_DIR)/check_clocks_$${mode}_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done; done

eco-check-version: $(ECO_DEF)
	@mkdir -p $(ECO_LOG_DIR)
	@$(ECO_CHECK_SETTINGS) $(VIEW_CMD) scripts/check_version_ties.tcl > $(ECO_LOG_DIR)/check_version_ties.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(ECO_LOG_DIR)/check_version_ties.log; \
	[ $$status -eq 0 ] || { grep -E '^Error' $(ECO_LOG_DIR)/check_version_ties.log; exit 1; }

# A used spare flop whose reset joins the chip reset becomes a sink of the
# reset tree, so the tree is checked again on the ECO's extraction
eco-check-reset: $(ECO_DEF)
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORTS_DIR)
	@failed=0; for mode in $(MODES); do for corner in $(RESET_CORNERS); do \
	    $(ECO_CHECK_SETTINGS) RESET_SPEF=$(ECO_FINAL_DIR)/$(DESIGN_NAME) MODE=$$mode TIMING_CORNERS=$$corner \
	        $(VIEW_CMD) scripts/reset_tree_report.tcl > $(ECO_LOG_DIR)/check_reset_$${mode}_$$corner.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|INFO)  ' $(ECO_LOG_DIR)/check_reset_$${mode}_$$corner.log; \
	    [ $$status -eq 0 ] || { tail -3 $(ECO_LOG_DIR)/check_reset_$${mode}_$$corner.log; failed=1; }; \
	done; done; exit $$failed

# Endpoints under each timing exception in every mode on the ECO's DEF
eco-check-exceptions: $(ECO_DEF)
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORTS_DIR)
	$(ECO_CHECK_SETTINGS) $(VIEW_CMD) scripts/exception_coverage.tcl \
	    > $(ECO_LOG_DIR)/check_exceptions.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/check_exceptions.log; exit 1; }
	@tail -5 $(ECO_LOG_DIR)/check_exceptions.log

# ----------------------------------------------------------------------------
# Masks
# ----------------------------------------------------------------------------

# Layers that the metal-only change must leave as they are: the base layers
# and the layers that sign-off holds frozen. Release 1.1's GDS is named by
# its full path, which no flow rule matches, so that no flow stage runs.
ECO_FROZEN_LAYERS   = base,TopVia1,TopMetal1,TopVia2,TopMetal2
ECO_BASE_GDS       ?= $(abspath $(FINAL_GDS))
ECO_MASKS           = $(ECO_REPORTS_DIR)/masks.txt
ECO_MASK_THREADS   ?= 3

eco-masks: $(ECO_MASKS)

# A failed comparison keeps its report as masks.txt.failed, so that the
# next run compares again
$(ECO_MASKS): $(ECO_BASE_GDS) $(ECO_GDS) scripts/gds_layer_diff.py
	@mkdir -p $(@D)
	@rm -f $@.failed
	python3 scripts/gds_layer_diff.py $(ECO_BASE_GDS) $(ECO_GDS) --frozen $(ECO_FROZEN_LAYERS) \
	    --threads $(ECO_MASK_THREADS) --output $@ || { mv $@ $@.failed; grep -E 'differs|FAIL' $@.failed; exit 1; }

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Release 1.2's views are those of views.mk, written from the ECO's
# database and GDS, with the mask list added and the used spares marked
ECO_VIEWS_DIR       = $(ECO_DIR)/views
ECO_VIEWS_MASKS     = $(ECO_VIEWS_DIR)/masks/$(DESIGN_NAME)_masks.txt

$(ECO_VIEWS_MASKS): $(ECO_MASKS)
	@mkdir -p $(@D)
	cp $< $@

# Release 1.3 adds the production test patterns in STIL
ECO_VIEWS_STIL      = $(ECO_VIEWS_DIR)/stil/$(DESIGN_NAME).stil

$(ECO_VIEWS_STIL): $(PRODUCTION_DIR)/$(DESIGN_NAME).stil
	$(MAKE) production-stil-check
	@mkdir -p $(@D)
	cp $< $@

eco-views: $(ECO_VIEWS_MASKS) $(ECO_VIEWS_STIL) $(ECO_SPARES)
	$(MAKE) views VIEWS_SOURCE=$(ECO_DIR)/flow VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_DB=$(abspath $(ECO_DB)) \
	    VIEWS_GDS_SOURCE=$(abspath $(ECO_GDS)) VIEWS_FLOW_CHAINS=$(abspath $(ECO_RESULTS_DIR))/chains.txt \
	    VIEWS_EXTRA="$(ECO_VIEWS_MASKS) $(ECO_VIEWS_STIL)" ECO_SPARES=$(abspath $(ECO_SPARES))
	@grep -E '^# masks:' $(ECO_VIEWS_MASKS)

# ----------------------------------------------------------------------------
# Planted ECO
# ----------------------------------------------------------------------------

# A stand-in for the ECO's results, written into ECO_PLANT_DIR from release
# 1.1's database: spare group ECO_PLANT_GROUP's NAND and flop leave their
# ties and version bit 28 moves to its tie-high cell. The release 1.1 GDS
# and extraction are copied beside it unchanged. The moved pins keep the
# old wires, so the extraction of eco-views refuses the stand-in as open.
ECO_PLANT_DIR      ?= build/eco1_plant
ECO_PLANT_GROUP    ?= 7

eco-plant: $(abspath $(RESULTS_DIR))/6_finish.odb
	@mkdir -p $(ECO_PLANT_DIR)/flow/results $(ECO_PLANT_DIR)/final
	PLANT_SOURCE=$< PLANT_GROUP=$(ECO_PLANT_GROUP) PLANT_DIR=$(ECO_PLANT_DIR) $(PNR_CMD) tests/eco/plant_eco.tcl \
	    > $(ECO_PLANT_DIR)/plant.log 2>&1 || { tail -20 $(ECO_PLANT_DIR)/plant.log; exit 1; }
	@grep -E '^plant:' $(ECO_PLANT_DIR)/plant.log
	cp $(RESULTS_DIR)/chains.txt $(ECO_PLANT_DIR)/flow/results/
	for file in $(FINAL_GDS) $(foreach corner,$(RESET_CORNERS),$(FINAL_DIR)/$(DESIGN_NAME)$(if $(filter-out typ,$(corner)),_$(corner)).spef); do \
	    cp $$file $(ECO_PLANT_DIR)/final/ || exit 1; \
	done

# ----------------------------------------------------------------------------
# Simulations of the ECO's netlist
# ----------------------------------------------------------------------------

include tools/eco_gatesims.mk
