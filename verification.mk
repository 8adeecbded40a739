# ============================================================================
# verification.mk      Models, CI and sign-off targets
# ============================================================================

SIGNOFF        = signoff
SIGNOFF_CONFIG = signoff/chimes.toml
SIGNOFF_JOBS   = 8

.PHONY: test ci ci-function ci-early ci-production model signoff signoff-own production-test \
        readme-picture record-pictures

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: ci

ci: ci-function ci-flow equivalence ci-early xcheck-rtl mutant-equivalence ci-production
	@echo "CI PASS"

# Sources, bench, coverage and mutants; the sign-off command compares the lock itself
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Constraints and taps on the placed database of the CI flow
ci-early: $(RESULTS_DIR)/4_1_global_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $< --out build/signoff/ci-early

# ----------------------------------------------------------------------------
# Sign-off, outside CI
# ----------------------------------------------------------------------------

# The production test needs the routed netlist and extraction only, so it
# starts once the chip is routed and runs beside the GDS, the project's
# checks and the sign-off, with its log in PRODUCTION_DIR. Any failure
# fails the target.
# SIGNOFF_OPTIONS=--record renews runs/signoff.csv from the run
signoff: $(RESULTS_DIR)/6_finish.odb
	@mkdir -p $(PRODUCTION_DIR)
	@status=0; \
	$(MAKE) production-test PRODUCTION_THREADS=$(PRODUCTION_SIGNOFF_THREADS) > $(PRODUCTION_DIR)/production_test.log 2>&1 & \
	production=$$!; \
	$(MAKE) gds signoff-own || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) || status=1; \
	wait $$production || { echo "production test failed, see $(PRODUCTION_DIR)/production_test.log"; status=1; }; \
	grep -E '^PRODUCTION ' $(PRODUCTION_DIR)/production_test.log; \
	exit $$status

# The floorplan check runs at both placement stages
signoff-own: check check-floorplan check-layout check-reset check-frame-reset check-exceptions check-tm2-space xcheck scan-sim \
             bist-sim idcode-sim idcode-sim-planted

# ----------------------------------------------------------------------------
# Production test
# ----------------------------------------------------------------------------

# Threads of the fault simulator while the sign-off runs beside it. Eight
# jobs let the four whole-program timed runs (slow, fast, the flipped bit
# and the lengthened path, about 100 minutes each on one thread) run side
# by side with the program's two fault simulations.
PRODUCTION_SIGNOFF_THREADS = 4
PRODUCTION_JOBS            = 8

PRODUCTION_TARGETS = production-good production-stil-check production-stil-check-planted \
                     production-t1-check production-t1-check-planted production-voter-check \
                     production-coverage production-chain-check production-chain-check-swap \
                     production-sim-zero production-sim-slow production-sim-fast production-sim-negatives \
                     production-untestable-detected production-untestable-planted \
                     production-sdf-entries production-program-times production-sync-stages \
                     production-macro-directed production-macro-directed-planted \
                     production-bist-edges production-bist-edges-planted \
                     production-macro-faults production-macro-faults-planted \
                     atpg-frames-check atpg-frames-check-planted atpg-hold-check atpg-hold-check-planted \
                     atpg-checkset-judged atpg-checkset-judged-planted

production-test:
	$(MAKE) -j $(PRODUCTION_JOBS) $(PRODUCTION_TARGETS)
	@echo "PRODUCTION TEST PASS"

# Generator, STIL reader, fault simulator, test generator, the
# untestable-fault prover and the seed list, without a database
ci-production: production-selftest fsim-selftest fsim-selftest-negative production-untestable-selftest atpg-selftest \
               production-seed-check production-seed-check-planted

# The CI flow's netlist is written with its placed database
$(RESULTS_DIR)/4_1_global_place.v: $(RESULTS_DIR)/4_1_global_place.odb

# ----------------------------------------------------------------------------
# README picture of the final layout, at 5 um a pixel
# ----------------------------------------------------------------------------

readme-picture: $(RESULTS_DIR)/6_finish.odb
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def PICTURE_PNG=runs/chimes_layout.png PICTURE_RESOLUTION=5.0 \
	    $(VIEW_CMD) flow/picture.tcl > $(LOG_DIR)/readme_picture.log 2>&1

# Plan view with macros, core regions and the notch, and a close view of
# the memory strip where rows 0 and 1 of the north arm meet
STRIP_VIEW_AREA = 1110 1862 1240 1962

record-pictures: $(RESULTS_DIR)/6_finish.odb
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def PICTURE_PNG=runs/chimes_plan.png PICTURE_WIDTH=2000 \
	    PICTURE_REGIONS=1 PICTURE_NAMES=1 PICTURE_WIRES=0 $(VIEW_CMD) flow/picture.tcl > $(LOG_DIR)/plan_picture.log 2>&1
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def PICTURE_PNG=runs/chimes_strip.png PICTURE_WIDTH=2000 \
	    PICTURE_AREA="$(STRIP_VIEW_AREA)" PICTURE_NAMES=1 PICTURE_WIRES=0 $(VIEW_CMD) flow/picture.tcl > $(LOG_DIR)/strip_picture.log 2>&1
