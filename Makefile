# ============================================================================
# Makefile      Chimes-TMR: synthesis, floorplan and placement
# ============================================================================

include tools/flow.mk
include flow/settings/design.mk
include flow/settings/floorplan.mk
include flow/settings/scan.mk
include flow/settings/pdn.mk
include flow/settings/place.mk
include flow/settings/scan_stitch.mk
include flow/settings/cts.mk
include flow/settings/route.mk
include flow/settings/gds.mk
include flow/settings/checks.mk

export FLOW_HOME           ?= /opt/orfs/flow
export PDK_ROOT            ?= /opt/pdk

BUILD_DIR                   = build/flow
KEY_DIR                     = $(BUILD_DIR)/keys
LOG_DIR                     = $(BUILD_DIR)/logs
export RESULTS_DIR          = $(BUILD_DIR)/results
export REPORTS_DIR          = $(BUILD_DIR)/reports
export SYNTH_NETLIST_FILES  = $(BUILD_DIR)/synth/$(DESIGN_NAME).v
export FINAL_DIR            = $(BUILD_DIR)/final

RTL_FILES                   = $(sort $(wildcard rtl/*.sv))
CONSTRAINTS                 = $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
VIEWS                       = $(sort $(wildcard views/*))
LIBRARY_SCRIPTS             = flow/abstracts.tcl flow/libraries.tcl flow/layer_rc.tcl flow/settings/design.mk

.PHONY: all synth floorplan scan pdn global_place place picture check check-floorplan macro-spacing drc-macro-edges ci-flow clean FORCE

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
GLOBAL_PLACE_INPUTS = $(KEY_DIR)/pdn.key flow/global_place.tcl flow/version_ties.tcl flow/spare_cells.tcl flow/forwarded_clocks.tcl \
                      flow/forwarded_pads.tcl flow/sram_drivers.tcl flow/settings/place.mk $(LIBRARY_SCRIPTS) $(CONSTRAINTS)
DETAIL_PLACE_INPUTS = $(KEY_DIR)/global_place.key flow/detail_place.tcl flow/forwarded_clocks.tcl flow/forwarded_registers.tcl \
                      flow/reset_tree.tcl flow/frame_reset.tcl flow/tdo_budget.tcl flow/sram_drivers.tcl flow/settings/place.mk \
                      $(LIBRARY_SCRIPTS) $(CONSTRAINTS)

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
	@new=$@.$$$$; { sha256sum $($(call stage_name,$*)_INPUTS); echo '$($(call stage_name,$*)_SETTINGS)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$* inputs changed"; fi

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
check: $(RESULTS_DIR)/4_2_detail_place.odb macro-spacing
	PLACED_DEF=$(RESULTS_DIR)/4_2_detail_place.def PLACED_STAGE=detail $(VIEW_CMD) scripts/check_floorplan.tcl

# The floorplan check alone on a DEF that is given, such as an older
# release's, which builds nothing
FLOORPLAN_DEF   ?= $(RESULTS_DIR)/4_1_global_place.def
FLOORPLAN_STAGE ?= global
check-floorplan:
	PLACED_DEF=$(FLOORPLAN_DEF) PLACED_STAGE=$(FLOORPLAN_STAGE) $(VIEW_CMD) scripts/check_floorplan.tcl

# MACRO_SPACING against the space rules of the layers at the macros' edges
macro-spacing:
	python3 scripts/macro_spacing.py --expect $(MACRO_SPACING)

# Markers of the DRC deck's raw output in the gaps between macros, which
# must hold none, and along the macro edges
DRC_REPORTS ?= build/signoff/chimes/drc
DRC_DEF     ?= $(FINAL_DIR)/$(DESIGN_NAME).def
drc-macro-edges:
	python3 scripts/drc_macro_edges.py --def $(DRC_DEF) --reports $(DRC_REPORTS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

MODES = func jtag bist shift capture

# Through global placement, then the constraint, macro and supply checks in
# every mode, and the floorplan check
ci-flow: $(RESULTS_DIR)/4_1_global_place.odb macro-spacing
	@for mode in $(MODES); do \
	    echo "ci checks, $$mode mode"; \
	    MODE=$$mode $(PNR_CI_CMD) flow/ci_checks.tcl > $(LOG_DIR)/ci_checks_$$mode.log 2>&1 || { tail -30 $(LOG_DIR)/ci_checks_$$mode.log; exit 1; }; \
	done
	PLACED_DEF=$(RESULTS_DIR)/4_1_global_place.def PLACED_STAGE=global $(VIEW_CMD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD_DIR)/synth $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR) $(KEY_DIR) $(BUILD_DIR)/placed.png

# ----------------------------------------------------------------------------
# Scan chains, clock tree and routing
# ----------------------------------------------------------------------------

SCAN_STITCH_INPUTS   = $(KEY_DIR)/detail_place.key flow/scan_stitch.tcl flow/forwarded_clocks.tcl \
                       flow/settings/scan_stitch.mk $(LIBRARY_SCRIPTS) $(CONSTRAINTS)
SCAN_STITCH_SETTINGS = $(call settings_of,flow/settings/scan_stitch.mk)

CORNER_SCRIPTS       = flow/corners.tcl flow/layer_rc.tcl flow/scale_spef.py flow/settings/design.mk
CTS_INPUTS           = $(KEY_DIR)/scan_stitch.key flow/cts.tcl flow/flow_timing.tcl flow/tdo_budget.tcl flow/settings/cts.mk \
                       $(CORNER_SCRIPTS) $(CONSTRAINTS)
CTS_SETTINGS         = $(call settings_of,flow/settings/cts.mk) CTS_TOOL_OPTIONS=$(CTS_TOOL_OPTIONS)
GLOBAL_ROUTE_INPUTS  = $(KEY_DIR)/cts.key flow/global_route.tcl flow/flow_timing.tcl flow/tdo_budget.tcl flow/settings/route.mk \
                       $(CORNER_SCRIPTS) $(CONSTRAINTS)
GLOBAL_ROUTE_SETTINGS = $(call settings_of,flow/settings/route.mk flow/settings/cts.mk)
DETAIL_ROUTE_INPUTS  = $(KEY_DIR)/global_route.key flow/detail_route.tcl flow/flow_timing.tcl flow/tdo_budget.tcl flow/settings/route.mk \
                       $(CORNER_SCRIPTS) $(CONSTRAINTS)
DETAIL_ROUTE_SETTINGS = $(call settings_of,flow/settings/route.mk flow/settings/cts.mk)
ECO_INPUTS           = $(KEY_DIR)/detail_route.key flow/eco.tcl flow/tdo_budget.tcl flow/eco_report.tcl flow/settings/route.mk \
                       $(CORNER_SCRIPTS) $(CONSTRAINTS)
ECO_SETTINGS         = $(call settings_of,flow/settings/route.mk flow/settings/cts.mk)
FINISH_KEY           = $(if $(filter 5_4_eco,$(FINISH_SOURCE)),eco,detail_route)
FINISH_INPUTS        = $(KEY_DIR)/$(FINISH_KEY).key flow/finish.tcl flow/settings/route.mk $(CORNER_SCRIPTS) $(CONSTRAINTS)
FINISH_SETTINGS      = $(call settings_of,flow/settings/route.mk)

$(KEY_DIR)/scan_stitch.key: $(KEY_DIR)/detail_place.key
$(KEY_DIR)/cts.key:         $(KEY_DIR)/scan_stitch.key
$(KEY_DIR)/global_route.key: $(KEY_DIR)/cts.key
$(KEY_DIR)/detail_route.key: $(KEY_DIR)/global_route.key
$(KEY_DIR)/eco.key:          $(KEY_DIR)/detail_route.key
$(KEY_DIR)/finish.key:       $(KEY_DIR)/$(FINISH_KEY).key

$(eval $(call layout_stage,4_3_scan_stitch,scan_stitch,scan_stitch,$(RESULTS_DIR)/4_2_detail_place.odb))
$(eval $(call layout_stage,5_1_cts,cts,cts,$(RESULTS_DIR)/4_3_scan_stitch.odb))
$(eval $(call layout_stage,5_2_global_route,global_route,global_route,$(RESULTS_DIR)/5_1_cts.odb))
$(eval $(call layout_stage,5_3_detail_route,detail_route,detail_route,$(RESULTS_DIR)/5_2_global_route.odb))

# The ECO repairs one mode at a time, each session starting from the last
# one's database, and then reports every mode at both corners
$(RESULTS_DIR)/5_4_eco.odb: $(KEY_DIR)/eco.key | $(RESULTS_DIR)/5_3_detail_route.odb
	@previous=$(RESULTS_DIR)/5_3_detail_route; \
	for mode in $(ECO_MODES); do \
	    ECO_MODE=$$mode ECO_SOURCE=$$previous ECO_TARGET=$(RESULTS_DIR)/5_4_eco_$$mode \
	        $(PNR_CMD) flow/eco.tcl > $(LOG_DIR)/5_4_eco_$$mode.log 2>&1 || { tail -20 $(LOG_DIR)/5_4_eco_$$mode.log; exit 1; }; \
	    grep -E '^ECO (round|delay)' $(LOG_DIR)/5_4_eco_$$mode.log; \
	    previous=$(RESULTS_DIR)/5_4_eco_$$mode; \
	done; \
	cp $$previous.odb $@; cp $$previous.def $(RESULTS_DIR)/5_4_eco.def
	@rm -f $(REPORTS_DIR)/5_4_eco_modes.rpt; \
	for mode in $(MODES); do \
	    ECO_MODE=$$mode ECO_LAST_MODE=$(lastword $(ECO_MODES)) $(PNR_CMD) flow/eco_report.tcl > $(LOG_DIR)/5_4_eco_report_$$mode.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/5_4_eco_report_$$mode.log; exit 1; }; \
	    grep -E "^$$mode " $(LOG_DIR)/5_4_eco_report_$$mode.log >> $(REPORTS_DIR)/5_4_eco_modes.rpt || exit 1; \
	done; \
	cat $(REPORTS_DIR)/5_4_eco_modes.rpt

$(eval $(call layout_stage,6_finish,finish,finish,$(RESULTS_DIR)/$(FINISH_SOURCE).odb))

.PHONY: scan_stitch cts global_route detail_route eco finish gds final_picture
scan_stitch: $(RESULTS_DIR)/4_3_scan_stitch.odb
	@head -9 $(RESULTS_DIR)/chains.txt

cts: $(RESULTS_DIR)/5_1_cts.odb
	@head -4 $(REPORTS_DIR)/5_cts.rpt

global_route: $(RESULTS_DIR)/5_2_global_route.odb
	@head -4 $(REPORTS_DIR)/5_2_global_route.rpt

detail_route: $(RESULTS_DIR)/5_3_detail_route.odb

eco: $(RESULTS_DIR)/5_4_eco.odb

finish: $(RESULTS_DIR)/6_finish.odb
	@head -4 $(REPORTS_DIR)/6_finish.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

KIT_SCRIPTS   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT   = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
FINAL_GDS     = $(FINAL_DIR)/$(DESIGN_NAME).gds

gds: $(FINAL_GDS)

# The cells' layouts replace their abstracts and the kit's seal ring goes
# into the top cell. The kit's Activ and GatPoly fill is made on a copy of
# the cells' extents, its metal fill on the chip, and flow/fill.py joins the
# two and fills the gaps that the kit's metal fill leaves.
define gds_steps
	klayout -zz -r flow/gds_merge.py -rd def_file=$(1) \
	    -rd output=$(2)/6_merged.gds > $(3)/6_gds_merge.log 2>&1 || { tail -20 $(3)/6_gds_merge.log; exit 1; }
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(SEAL_RING_WIDTH) -rd height=$(SEAL_RING_HEIGHT) \
	    -rd input=$(2)/6_merged.gds -rd output=$(2)/6_sealed.gds > $(3)/6_seal_ring.log 2>&1 || { tail -20 $(3)/6_seal_ring.log; exit 1; }
	klayout -zz -r flow/fill.py -rd step=outlines -rd input=$(2)/6_sealed.gds \
	    -rd output=$(2)/6_fill_outlines.gds > $(3)/6_fill_outlines.log 2>&1 || { tail -20 $(3)/6_fill_outlines.log; exit 1; }
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(2)/6_activ_fill.gds $(ACTIV_FILL_OPTIONS) \
	    $(2)/6_fill_outlines.gds > $(3)/6_activ_fill.log 2>&1 || { tail -20 $(3)/6_activ_fill.log; exit 1; }
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(2)/6_metal_fill.gds $(FILL_OPTIONS) \
	    $(2)/6_sealed.gds > $(3)/6_metal_fill.log 2>&1 || { tail -20 $(3)/6_metal_fill.log; exit 1; }
	klayout -zz -r flow/fill.py -rd input=$(2)/6_metal_fill.gds -rd activ_fill=$(2)/6_activ_fill.gds \
	    -rd output=$(4) > $(3)/6_fill.log 2>&1 || { tail -20 $(3)/6_fill.log; exit 1; }
	@grep -E "density|lowest" $(3)/6_fill.log
endef

$(FINAL_GDS): $(RESULTS_DIR)/6_finish.odb flow/gds_merge.py flow/fill.py flow/settings/gds.mk
	$(call gds_steps,$(FINAL_DIR)/$(DESIGN_NAME).def,$(RESULTS_DIR),$(LOG_DIR),$@)

final_picture: $(BUILD_DIR)/final.png

$(BUILD_DIR)/final.png: $(RESULTS_DIR)/6_finish.odb
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def PICTURE_PNG=$@ $(VIEW_CMD) flow/picture.tcl > $(LOG_DIR)/final_picture.log 2>&1

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

.PHONY: check-layout
CLOCK_CORNERS = slow fast

# Chains, scan wire, hold buffers, pads, version ties and spare cells on the final DEF,
# then clock insertion and skew in every mode at both corners
check-layout: $(RESULTS_DIR)/6_finish.odb
	@for script in scan area pads version_ties spares; do \
	    ROUTED_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def $(VIEW_CMD) scripts/check_$$script.tcl > $(LOG_DIR)/check_$$script.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(LOG_DIR)/check_$$script.log; [ $$status -eq 0 ] || exit 1; \
	done
	@for mode in $(MODES); do for corner in $(CLOCK_CORNERS); do \
	    ROUTED_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def MODE=$$mode TIMING_CORNERS=$$corner $(VIEW_CMD) scripts/check_clocks.tcl \
	        > $(LOG_DIR)/check_clocks_$${mode}_$$corner.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|OPEN|INFO)  ' $(LOG_DIR)/check_clocks_$${mode}_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done; done

# The IDCODE version ties on one DEF, the final one unless VERSION_DEF
# names another
.PHONY: check-version
VERSION_DEF ?= $(FINAL_DIR)/$(DESIGN_NAME).def

check-version:
	@mkdir -p $(LOG_DIR)
	@ROUTED_DEF=$(VERSION_DEF) $(VIEW_CMD) scripts/check_version_ties.tcl > $(LOG_DIR)/check_version_ties.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(LOG_DIR)/check_version_ties.log; \
	[ $$status -eq 0 ] || { grep -E '^Error' $(LOG_DIR)/check_version_ties.log; exit 1; }

# Chip reset tree: equal depth to every sink, insertion and spread, limits,
# recovery and removal, in every mode at every corner
.PHONY: check-reset
RESET_CORNERS = slow typ fast

check-reset: $(RESULTS_DIR)/6_finish.odb
	@failed=0; for mode in $(MODES); do for corner in $(RESET_CORNERS); do \
	    ROUTED_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def RESET_SPEF=$(FINAL_DIR)/$(DESIGN_NAME) MODE=$$mode TIMING_CORNERS=$$corner \
	        $(VIEW_CMD) scripts/reset_tree_report.tcl > $(LOG_DIR)/check_reset_$${mode}_$$corner.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|INFO)  ' $(LOG_DIR)/check_reset_$${mode}_$$corner.log; \
	    [ $$status -eq 0 ] || { tail -3 $(LOG_DIR)/check_reset_$${mode}_$$corner.log; failed=1; }; \
	done; done; exit $$failed

# spi_sck paths from spi_cs_n through the frame registers' clear arcs, in
# every mode at both corners, on the final database unless FRAME_RESET_DEF
# and FRAME_RESET_SPEF (the SPEF name without _CORNER.spef) name another
.PHONY: check-frame-reset
FRAME_RESET_DEF  ?= $(FINAL_DIR)/$(DESIGN_NAME).def
FRAME_RESET_SPEF ?= $(FINAL_DIR)/$(DESIGN_NAME)

check-frame-reset: $(if $(filter $(FINAL_DIR)/%,$(FRAME_RESET_DEF)),$(RESULTS_DIR)/6_finish.odb)
	@mkdir -p $(LOG_DIR)
	@failed=0; for mode in $(MODES); do for corner in $(CLOCK_CORNERS); do \
	    ROUTED_DEF=$(FRAME_RESET_DEF) FRAME_SPEF=$(FRAME_RESET_SPEF) MODE=$$mode TIMING_CORNERS=$$corner \
	        $(VIEW_CMD) scripts/check_frame_reset.tcl > $(LOG_DIR)/check_frame_reset_$${mode}_$$corner.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)  ' $(LOG_DIR)/check_frame_reset_$${mode}_$$corner.log; \
	    [ $$status -eq 0 ] || { grep -E '^(FAIL|Error)' $(LOG_DIR)/check_frame_reset_$${mode}_$$corner.log | tail -3; failed=1; }; \
	done; done; exit $$failed

# Endpoints under each timing exception in every mode, and no bound across
# clocks over a path between registers of one clock
.PHONY: check-exceptions
check-exceptions: $(RESULTS_DIR)/6_finish.odb
	REPORTS_DIR=$(REPORTS_DIR) ROUTED_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def $(VIEW_CMD) scripts/exception_coverage.tcl \
	    > $(LOG_DIR)/check_exceptions.log 2>&1 || { tail -20 $(LOG_DIR)/check_exceptions.log; exit 1; }
	@tail -5 $(LOG_DIR)/check_exceptions.log

# TopMetal2 space beside wide lines (the kit's rule TM2.bR) on the chip GDS,
# or on TM2_GDS
.PHONY: check-tm2-space
TM2_GDS ?= $(FINAL_GDS)

check-tm2-space: $(if $(filter $(FINAL_GDS),$(TM2_GDS)),$(FINAL_GDS))
	@mkdir -p $(LOG_DIR)
	@klayout -zz -r scripts/check_tm2_space.py -rd gds=$(TM2_GDS) -rd top=$(DESIGN_NAME) > $(LOG_DIR)/check_tm2_space.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|INFO)  ' $(LOG_DIR)/check_tm2_space.log; \
	[ $$status -eq 0 ] || { grep -qE '^(PASS|FAIL)  ' $(LOG_DIR)/check_tm2_space.log || tail -5 $(LOG_DIR)/check_tm2_space.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence, reset check, CI and sign-off, after the stage variables
# ----------------------------------------------------------------------------

include tools/equivalence.mk
include tools/xcheck.mk
include tools/gatesims.mk
include tools/mutants.mk
include tools/release_equivalence.mk
include verification.mk
include production.mk
include tools/production_sims.mk
include production_macro.mk
include tools/production_macro_sims.mk
-include views.mk
