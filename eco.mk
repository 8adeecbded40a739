# ============================================================================
# eco.mk      Release 1.2: patched sources and the metal-only ECO
# ============================================================================

include flow/settings/eco.mk

ECO_DIR      = build/eco1
ECO_SRC_DIR  = $(ECO_DIR)/src
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_CONFIG   = signoff/chimes_eco1.toml

.PHONY: eco-sources

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

# The frozen sources stay as they are; release 1.2's RTL, model and bench
# are a copy with the patches of eco/ applied in name order
eco-sources:
	@mkdir -p $(ECO_DIR)
	@new=$$(mktemp -d $(ECO_DIR)/src.XXXXXX); \
	cp -r rtl tb $$new/; \
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $$new < $$patch || { rm -rf $$new; exit 1; }; \
	done; \
	if [ -d $(ECO_SRC_DIR) ] && diff -r -q $(ECO_SRC_DIR) $$new > /dev/null; then \
	    rm -rf $$new; \
	else \
	    rm -rf $(ECO_SRC_DIR); mv $$new $(ECO_SRC_DIR); echo "eco sources patched"; \
	fi

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

ECO_BUILD_DIR     = $(ECO_DIR)/flow
ECO_KEY_DIR       = $(ECO_BUILD_DIR)/keys
ECO_LOG_DIR       = $(ECO_BUILD_DIR)/logs
ECO_RESULTS_DIR   = $(ECO_BUILD_DIR)/results
ECO_REPORTS_DIR   = $(ECO_BUILD_DIR)/reports
ECO_FINAL_DIR     = $(ECO_DIR)/final
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/$(DESIGN_NAME).v
ECO_RTL_FILES     = $(addprefix $(ECO_SRC_DIR)/,$(RTL_FILES))

# The netlist that the ECO netlist is compared with; the layout is not
# built from it
ECO_SYNTH_INPUTS    = $(ECO_RTL_FILES) tools/synth.tcl $(CONSTRAINTS) $(VIEWS) flow/settings/design.mk
ECO_SYNTH_SETTINGS  = $(SYNTH_SETTINGS)
ECO_LAYOUT_INPUTS   = $(ECO_KEY_DIR)/synth.key $(KEY_DIR)/finish.key flow/eco_safe_output.tcl flow/eco_route.tcl \
                      flow/eco_held_wires.py flow/eco_finish.tcl flow/settings/eco.mk \
                      flow/settings/route.mk $(CORNER_SCRIPTS) $(CONSTRAINTS)
ECO_LAYOUT_SETTINGS = $(call settings_of,flow/settings/eco.mk flow/settings/route.mk)

$(ECO_KEY_DIR)/synth.key: eco-sources
$(ECO_KEY_DIR)/layout.key: $(ECO_KEY_DIR)/synth.key $(KEY_DIR)/finish.key

$(ECO_KEY_DIR)/%.key: FORCE
	@mkdir -p $(ECO_KEY_DIR)
	@{ sha256sum $(ECO_$(call stage_name,$*)_INPUTS); echo '$(ECO_$(call stage_name,$*)_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco $* inputs changed"; fi

$(ECO_SYNTH_NETLIST): $(ECO_KEY_DIR)/synth.key
	@mkdir -p $(ECO_LOG_DIR)
	$(SYNTH_CMD) $(ECO_DIR)/synth $(ECO_RTL_FILES) > $(ECO_LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/1_synth.log; exit 1; }
	@cat $(ECO_DIR)/synth/cells_by_unit.rpt

# ----------------------------------------------------------------------------
# Metal-only ECO on release 1.1's finished database
# ----------------------------------------------------------------------------

.PHONY: eco-synth eco-layout eco-report

eco-synth: $(ECO_SYNTH_NETLIST)

eco-layout: $(ECO_RESULTS_DIR)/6_eco.odb

# The netlist is edited in the database, the changed nets are routed in a
# scratch session that holds every other wire, and their wires are spliced
# into the edited DEF
ECO_ENV = ECO_SOURCE=$(RESULTS_DIR)/6_finish.odb ECO_RESULTS=$(ECO_RESULTS_DIR) ECO_REPORTS=$(ECO_REPORTS_DIR) \
          ECO_FINAL=$(ECO_FINAL_DIR) ECO_SCRATCH_DEF=$(ECO_RESULTS_DIR)/6_eco_scratch.def \
          ECO_ROUTED_DEF=$(ECO_RESULTS_DIR)/6_eco_scratch_routed.def

$(ECO_RESULTS_DIR)/6_eco.odb: $(ECO_KEY_DIR)/layout.key | $(RESULTS_DIR)/6_finish.odb $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_RESULTS_DIR) $(ECO_REPORTS_DIR) $(ECO_LOG_DIR) $(ECO_FINAL_DIR)
	$(ECO_ENV) $(PNR_CMD) flow/eco_safe_output.tcl > $(ECO_LOG_DIR)/6_eco_edit.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/6_eco_edit.log; exit 1; }
	@grep -E '^ECO' $(ECO_LOG_DIR)/6_eco_edit.log
	python3 flow/eco_held_wires.py hold $(ECO_RESULTS_DIR)/6_eco_edit.def $(ECO_RESULTS_DIR)/eco_nets.txt \
	    $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(ECO_RESULTS_DIR)/6_eco_scratch.def \
	    $(ECO_RESULTS_DIR)/eco_routed_nets.txt
	$(ECO_ENV) $(PNR_CMD) flow/eco_route.tcl > $(ECO_LOG_DIR)/6_eco_route.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/6_eco_route.log; exit 1; }
	@grep -E 'Number of violations' $(ECO_LOG_DIR)/6_eco_route.log | tail -1
	python3 flow/eco_held_wires.py splice $(ECO_RESULTS_DIR)/6_eco_edit.def $(ECO_RESULTS_DIR)/eco_routed_nets.txt \
	    $(ECO_RESULTS_DIR)/6_eco_scratch_routed.def $(ECO_FINAL_DIR)/$(DESIGN_NAME).def
	$(ECO_ENV) $(PNR_CMD) flow/eco_finish.tcl > $(ECO_LOG_DIR)/6_eco_finish.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/6_eco_finish.log; exit 1; }
	cp $(RESULTS_DIR)/chains.txt $(ECO_RESULTS_DIR)/chains.txt

# Every mode at both corners, before and after
eco-report: $(ECO_RESULTS_DIR)/6_eco.odb
	@rm -f $(ECO_REPORTS_DIR)/eco_modes.rpt
	@for mode in $(MODES); do \
	    ECO_MODE=$$mode ECO_REPORT_DB=$(RESULTS_DIR)/6_finish.odb ECO_REPORT_SPEF=$(FINAL_DIR)/$(DESIGN_NAME) \
	        $(PNR_CMD) flow/eco_safe_report.tcl > $(ECO_LOG_DIR)/eco_before_$$mode.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/eco_before_$$mode.log; exit 1; }; \
	    ECO_MODE=$$mode ECO_REPORT_DB=$(ECO_RESULTS_DIR)/6_eco.odb ECO_REPORT_SPEF=$(ECO_FINAL_DIR)/$(DESIGN_NAME) \
	        $(PNR_CMD) flow/eco_safe_report.tcl > $(ECO_LOG_DIR)/eco_after_$$mode.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/eco_after_$$mode.log; exit 1; }; \
	    sed -n "s/^\($$mode .*\)/before  \1/p" $(ECO_LOG_DIR)/eco_before_$$mode.log >> $(ECO_REPORTS_DIR)/eco_modes.rpt; \
	    sed -n "s/^\($$mode .*\)/after   \1/p" $(ECO_LOG_DIR)/eco_after_$$mode.log >> $(ECO_REPORTS_DIR)/eco_modes.rpt; \
	done
	@cat $(ECO_REPORTS_DIR)/eco_modes.rpt

# ----------------------------------------------------------------------------
# GDS of release 1.2
# ----------------------------------------------------------------------------

ECO_GDS = $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds

.PHONY: eco-gds

eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_RESULTS_DIR)/6_eco.odb flow/gds_merge.py flow/fill.py flow/settings/gds.mk
	$(call gds_steps,$(ECO_FINAL_DIR)/$(DESIGN_NAME).def,$(ECO_RESULTS_DIR),$(ECO_LOG_DIR),$@)

# ----------------------------------------------------------------------------
# Project checks of release 1.2
# ----------------------------------------------------------------------------

# The same checks as release 1.1's, on the ECO's database and netlist with
# version 0x3 and the used spares, and the comparison of the two GDS
.PHONY: eco-signoff-own
eco-signoff-own: eco-check-layout eco-check-reset eco-check-exceptions eco-xcheck eco-scan-sim eco-bist-sim \
                 eco-idcode-sim eco-equivalence eco-report eco-masks

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The east edge with the nets that the ECO changed, in red
ECO_VIEW_AREA = 2180 380 2480 1720

.PHONY: eco-picture
eco-picture: $(ECO_RESULTS_DIR)/6_eco.odb
	klayout -zz -r flow/eco_picture.py -rd def_file=$(ECO_FINAL_DIR)/$(DESIGN_NAME).def \
	    -rd nets_file=$(ECO_RESULTS_DIR)/eco_nets.txt -rd area="$(ECO_VIEW_AREA)" -rd width=700 \
	    -rd picture=runs/chimes_eco_east.png > $(ECO_LOG_DIR)/eco_picture.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/eco_picture.log; exit 1; }
	@tail -1 $(ECO_LOG_DIR)/eco_picture.log
