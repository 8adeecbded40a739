# ============================================================================
# Makefile      Chimes-TMR: synthesis, floorplan and placement
# ============================================================================

include tools/flow.mk
include flow/settings/design.mk
include flow/settings/floorplan.mk
include flow/settings/scan.mk
include flow/settings/pdn.mk
include flow/settings/place.mk

export FLOW_HOME           ?= /opt/orfs/flow
export PDK_ROOT            ?= /opt/pdk

BUILD_DIR                   = build/flow
KEY_DIR                     = $(BUILD_DIR)/keys
LOG_DIR                     = $(BUILD_DIR)/logs
export RESULTS_DIR          = $(BUILD_DIR)/results
export REPORTS_DIR          = $(BUILD_DIR)/reports
export SYNTH_NETLIST_FILES  = $(BUILD_DIR)/synth/$(DESIGN_NAME).v

RTL_FILES                   = $(sort $(wildcard rtl/*.sv))
CONSTRAINTS                 = $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
VIEWS                       = $(sort $(wildcard views/*))
LIBRARY_SCRIPTS             = flow/abstracts.tcl flow/libraries.tcl flow/settings/design.mk

.PHONY: all synth floorplan scan pdn global_place place picture check ci-flow clean FORCE

all: place

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their
# dates. Each key holds a hash of the stage's files, of its settings and of
# the key before it, and is rewritten only when that hash changes.
SYNTH_INPUTS        = $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) $(VIEWS) flow/settings/design.mk
FLOORPLAN_INPUTS    = $(KEY_DIR)/synth.key flow/floorplan.tcl flow/pad_ring.tcl flow/macros.tcl \
                      flow/settings/floorplan.mk $(LIBRARY_SCRIPTS) $(CONSTRAINTS) $(VIEWS)
SCAN_INPUTS         = $(KEY_DIR)/floorplan.key flow/scan_replace.tcl flow/settings/scan.mk $(LIBRARY_SCRIPTS)
PDN_INPUTS          = $(KEY_DIR)/scan.key flow/pdn.tcl flow/settings/pdn.mk $(LIBRARY_SCRIPTS)
GLOBAL_PLACE_INPUTS = $(KEY_DIR)/pdn.key flow/global_place.tcl flow/forwarded_clocks.tcl flow/settings/place.mk \
                      $(LIBRARY_SCRIPTS) $(CONSTRAINTS)
DETAIL_PLACE_INPUTS = $(KEY_DIR)/global_place.key flow/detail_place.tcl flow/forwarded_clocks.tcl \
                      flow/settings/place.mk $(LIBRARY_SCRIPTS) $(CONSTRAINTS)

# The values of every variable that a stage's settings files export
settings_of = $(foreach name,$(shell sed -n 's/^export \([A-Z_]*\).*/\1/p' $(1)),$(name)=$($(name)))

SYNTH_SETTINGS        = $(call settings_of,flow/settings/design.mk)
FLOORPLAN_SETTINGS    = $(call settings_of,flow/settings/design.mk flow/settings/floorplan.mk)
SCAN_SETTINGS         = $(call settings_of,flow/settings/scan.mk)
PDN_SETTINGS          = $(call settings_of,flow/settings/pdn.mk)
GLOBAL_PLACE_SETTINGS = $(call settings_of,flow/settings/place.mk)
DETAIL_PLACE_SETTINGS = $(call settings_of,flow/settings/place.mk)

stage_name = $(shell echo $(1) | tr a-z A-Z)

$(KEY_DIR)/%.key: FORCE
	@mkdir -p $(KEY_DIR)
	@{ sha256sum $($(call stage_name,$*)_INPUTS); echo '$($(call stage_name,$*)_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

FORCE:

# Keys are made in the order of the stages, each after the one it holds
$(KEY_DIR)/floorplan.key:    $(KEY_DIR)/synth.key
$(KEY_DIR)/scan.key:         $(KEY_DIR)/floorplan.key
$(KEY_DIR)/pdn.key:          $(KEY_DIR)/scan.key
$(KEY_DIR)/global_place.key: $(KEY_DIR)/pdn.key
$(KEY_DIR)/detail_place.key: $(KEY_DIR)/global_place.key

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST_FILES)

$(SYNTH_NETLIST_FILES): $(KEY_DIR)/synth.key
	@mkdir -p $(LOG_DIR)
	$(SYNTH_CMD) $(BUILD_DIR)/synth $(RTL_FILES) > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	@grep -E "FLOW-040" $(LOG_DIR)/1_synth.log || true
	@cat $(BUILD_DIR)/synth/cells_by_unit.rpt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage saves a database and a DEF, from which the next one starts. The
# database before it is needed first, but only the key decides a new run.
define layout_stage
$(RESULTS_DIR)/$(1).odb: $(KEY_DIR)/$(2).key | $(4)
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$$(PNR_CMD) flow/$(3).tcl > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,floorplan,floorplan,$(SYNTH_NETLIST_FILES)))
$(eval $(call layout_stage,2_scan,scan,scan_replace,$(RESULTS_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_pdn,pdn,pdn,$(RESULTS_DIR)/2_scan.odb))
$(eval $(call layout_stage,4_1_global_place,global_place,global_place,$(RESULTS_DIR)/3_pdn.odb))
$(eval $(call layout_stage,4_2_detail_place,detail_place,detail_place,$(RESULTS_DIR)/4_1_global_place.odb))

floorplan:    $(RESULTS_DIR)/1_floorplan.odb
scan:         $(RESULTS_DIR)/2_scan.odb
pdn:          $(RESULTS_DIR)/3_pdn.odb
global_place: $(RESULTS_DIR)/4_1_global_place.odb
place:        $(RESULTS_DIR)/4_2_detail_place.odb picture
	@head -3 $(REPORTS_DIR)/4_place.rpt

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

picture: $(BUILD_DIR)/placed.png

$(BUILD_DIR)/placed.png: $(RESULTS_DIR)/4_2_detail_place.odb
	PICTURE_DEF=$(RESULTS_DIR)/4_2_detail_place.def PICTURE_PNG=$@ $(VIEW_CMD) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

# The floorplan and scan targets, held against the latest placement
check: $(RESULTS_DIR)/4_2_detail_place.odb
	PLACED_DEF=$(RESULTS_DIR)/4_2_detail_place.def PLACED_STAGE=detail $(VIEW_CMD) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

MODES = func jtag bist shift capture

# Through global placement, then the constraint, macro and supply checks in
# every mode, and the floorplan check
ci-flow: $(RESULTS_DIR)/4_1_global_place.odb
	@for mode in $(MODES); do \
	    echo "ci checks, $$mode mode"; \
	    MODE=$$mode $(PNR_CI_CMD) flow/ci_checks.tcl > $(LOG_DIR)/ci_checks_$$mode.log 2>&1 || { tail -30 $(LOG_DIR)/ci_checks_$$mode.log; exit 1; }; \
	done
	PLACED_DEF=$(RESULTS_DIR)/4_1_global_place.def PLACED_STAGE=global $(VIEW_CMD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD_DIR)/synth $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR) $(KEY_DIR) $(BUILD_DIR)/placed.png
