# ============================================================================
# release_equivalence.mk      Two releases' synthesized netlists, version held
# ============================================================================

# RELEASE_EQ_GOLDEN and RELEASE_EQ_CANDIDATE are given on the command line,
# and nothing here builds them
RELEASE_EQ_TOOL      = eqcheck
RELEASE_EQ_DIR       = $(realpath build)/eq/release
RELEASE_EQ_JOB       = tools/eqcheck_release_job.yaml.in
RELEASE_EQ_THREADS   = 4
RELEASE_EQ_BUDGET    = 600

# Libraries, pad models and clocks of the flow check
RELEASE_EQ_LIBERTY   = $(EQ_LIBERTY)
RELEASE_EQ_PADS      = $(EQ_PADS)
RELEASE_EQ_CLOCKS    = $(EQ_CLOCKS)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The held run reads the candidate's version ties in a copy of the golden
# and must be equivalent. The free run compares the golden as it is and
# must differ, at the IDCODE version bits alone.
RELEASE_EQ_RUNS           = held free
RELEASE_EQ_EXIT_held      = 0
RELEASE_EQ_EXIT_free      = 1
RELEASE_EQ_SOURCE_held    = $(RELEASE_EQ_DIR)/held/golden_held.v
RELEASE_EQ_SOURCE_free    = $(RELEASE_EQ_GOLDEN)
RELEASE_EQ_VERSION_POINTS = ^u_core\.u_tap\.dr_shift\[(28|29|30|31)\]\$$_

.PHONY: release-equivalence release-equivalence-inputs

release-equivalence: $(addprefix release-equivalence-,$(RELEASE_EQ_RUNS))
	@echo "RELEASE EQUIVALENCE PASS"

release-equivalence-inputs:
	$(if $(RELEASE_EQ_GOLDEN),,$(error RELEASE_EQ_GOLDEN is not set))
	$(if $(RELEASE_EQ_CANDIDATE),,$(error RELEASE_EQ_CANDIDATE is not set))
	realpath -e $(RELEASE_EQ_GOLDEN) $(RELEASE_EQ_CANDIDATE) $(RELEASE_EQ_LIBERTY) > /dev/null

release-equivalence-%: release-equivalence-inputs
	rm -rf $(RELEASE_EQ_DIR)/$*
	mkdir -p $(RELEASE_EQ_DIR)/$*/inputs

# Netlists
	$(if $(filter held,$*),python3 tools/hold_version.py $(RELEASE_EQ_GOLDEN) $(RELEASE_EQ_CANDIDATE) \
	    $(RELEASE_EQ_SOURCE_held) > $(RELEASE_EQ_DIR)/$*/hold_version.log 2>&1; \
	    status=$$?; cat $(RELEASE_EQ_DIR)/$*/hold_version.log; exit $$status)
	python3 tools/eqcheck_netlist.py $(RELEASE_EQ_SOURCE_$*) $(RELEASE_EQ_DIR)/$*/inputs/golden.v
	python3 tools/eqcheck_netlist.py $(RELEASE_EQ_CANDIDATE) $(RELEASE_EQ_DIR)/$*/inputs/candidate.v
	cp $(RELEASE_EQ_PADS) $(RELEASE_EQ_DIR)/$*/inputs/pads.v

# Job and check
	{ echo "# Generated from $(RELEASE_EQ_JOB) by make release-equivalence"; \
	  sed -e "1,3d" \
	      -e "s|@TOP@|$(DESIGN_NAME)|" \
	      -e "s|@LIBERTY@|$$(realpath -e $(RELEASE_EQ_LIBERTY) | sed "s/.*/'&'/" | paste -sd,)|" \
	      -e "s|@CLOCKS@|$$(printf "'%s'\n" $(RELEASE_EQ_CLOCKS) | paste -sd,)|" \
	      -e "s|@BUDGET@|$(RELEASE_EQ_BUDGET)|" \
	      -e "s|@THREADS@|$(RELEASE_EQ_THREADS)|" $(RELEASE_EQ_JOB); } > $(RELEASE_EQ_DIR)/$*/job.yaml
	cd $(RELEASE_EQ_DIR)/$* && $(RELEASE_EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	    if [ $$status -ne $(RELEASE_EQ_EXIT_$*) ]; then tail -20 run.log; echo "eqcheck $* exit $$status"; exit 1; fi; \
	    grep -h 'Found difference for PO\|Verdict' run.log

# Differences other than the version bits fail the free run, and so does
# a refutation that lists no point
	@points=$$(sed -n 's/.*Found difference for PO: \(.*\) (index [0-9]*)$$/\1/p' $(RELEASE_EQ_DIR)/$*/run.log); \
	    if [ -n "$$points" ] && echo "$$points" | grep -Ev '$(RELEASE_EQ_VERSION_POINTS)'; then \
	        echo "eqcheck $*: a point other than the version differs"; exit 1; fi; \
	    if [ $(RELEASE_EQ_EXIT_$*) -ne 0 ] && [ -z "$$points" ]; then \
	        echo "eqcheck $*: no differing point listed"; exit 1; fi
