# ============================================================================
# production.mk      Production test program, STIL view and coverage
# ============================================================================

.PHONY: production-patterns production-good production-stil-check production-stil-check-planted \
        production-coverage production-coverage-working production-curve production-t1-check \
        production-t1-check-planted production-voter-check production-selftest \
        production-miss-causes production-miss-causes-planted

PRODUCTION_DIR       ?= build/production
PRODUCTION_LEVEL_DIR ?= build/eco1
PRODUCTION_CHAINS    ?= $(PRODUCTION_LEVEL_DIR)/flow/results/chains.txt
PRODUCTION_NETLIST   ?= $(PRODUCTION_LEVEL_DIR)/final/chimes_chip.v
PRODUCTION_KIT       ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
PRODUCTION_LIBERTY   ?= $(PRODUCTION_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(PRODUCTION_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
PRODUCTION_FSIM      ?= $(PRODUCTION_DIR)/fsim
PRODUCTION_THREADS   ?= 8
PRODUCTION_PENDING   ?= signoff/pending
PRODUCTION_PYTHON    ?= python3

GENERATOR            =  tests/production/generate.py
GENERATOR_SOURCES    =  $(GENERATOR) tests/production/rv32e.py tests/production/stil_view.py
STIL_CHECK           =  tests/production/stil_check.py
COVERAGE             =  tests/production/coverage.py

LIBERTY_OPTIONS      =  $(foreach file,$(PRODUCTION_LIBERTY),--liberty $(file))
FSIM_DESIGN          =  --netlist $(PRODUCTION_NETLIST) $(LIBERTY_OPTIONS)

# ----------------------------------------------------------------------------
# Pattern counts and samples
# ----------------------------------------------------------------------------

CAPTURE_PATTERNS     ?= 128
WORKING_SAMPLE       ?= 2000
WORKING_SEED         ?= 0x5745524B
TRACED_SAMPLE        ?= 4600
TRACED_SEED          ?= 0x46524553
FRESH_SAMPLE         ?= 4600
FRESH_SEED           ?= 0x46523134
CURVE_PATTERNS       ?= 256
CURVE_POINTS         ?= 16,32,64,128,256
LATER_SEGMENTS       =  reset,chip_reset,bist,functional,idcode

# ----------------------------------------------------------------------------
# Fault simulator
# ----------------------------------------------------------------------------

# The fault simulator's own make include builds $(PRODUCTION_FSIM). Without
# it every target that needs the binary stops here.
ifneq ($(wildcard tests/production/fsim.mk),)
include tests/production/fsim.mk
else
$(PRODUCTION_FSIM):
	@echo "production: no rule for the fault simulator (tests/production/fsim.mk is missing)"
	@exit 1
endif

# The test generator builds on the fault simulator's netlist and cell reader
include tests/production/atpg.mk

# ----------------------------------------------------------------------------
# Program
# ----------------------------------------------------------------------------

production-patterns: $(PRODUCTION_DIR)/stimulus.pvec

$(PRODUCTION_DIR)/stimulus.pvec: $(PRODUCTION_CHAINS) $(GENERATOR_SOURCES)
	@mkdir -p $(PRODUCTION_DIR)
	$(PRODUCTION_PYTHON) $(GENERATOR) program --chains $(PRODUCTION_CHAINS) --capture-patterns $(CAPTURE_PATTERNS) \
	    --out $@ --report $(PRODUCTION_DIR)/parts.txt

# ----------------------------------------------------------------------------
# Good machine and views
# ----------------------------------------------------------------------------

production-good: $(PRODUCTION_DIR)/chimes_chip.stil $(PRODUCTION_DIR)/program.pvec

$(PRODUCTION_DIR)/completed.pvec: $(PRODUCTION_DIR)/stimulus.pvec $(PRODUCTION_FSIM) $(PRODUCTION_NETLIST)
	$(PRODUCTION_FSIM) good $(FSIM_DESIGN) --chains $(PRODUCTION_CHAINS) --program $< \
	    --out $@ --report $(PRODUCTION_DIR)/good.txt

$(PRODUCTION_DIR)/chimes_chip.stil $(PRODUCTION_DIR)/program.pvec &: $(PRODUCTION_DIR)/completed.pvec $(GENERATOR_SOURCES)
	$(PRODUCTION_PYTHON) $(GENERATOR) views --completed $< --chains $(PRODUCTION_CHAINS) \
	    --macro-fed $(PRODUCTION_DIR)/good.txt --summary $(PRODUCTION_DIR)/masks.txt \
	    --stil $(PRODUCTION_DIR)/chimes_chip.stil --pvec $(PRODUCTION_DIR)/program.pvec

# ----------------------------------------------------------------------------
# STIL agreement
# ----------------------------------------------------------------------------

production-stil-check: $(PRODUCTION_DIR)/chimes_chip.stil $(PRODUCTION_DIR)/program.pvec
	$(PRODUCTION_PYTHON) $(STIL_CHECK) check $^

# Each planted copy must be refused
production-stil-check-planted: $(PRODUCTION_DIR)/chimes_chip.stil $(PRODUCTION_DIR)/program.pvec
	@mkdir -p $(PRODUCTION_DIR)/planted
	$(PRODUCTION_PYTHON) $(STIL_CHECK) plant-vector $< $(PRODUCTION_DIR)/planted/vector.stil
	! $(PRODUCTION_PYTHON) $(STIL_CHECK) check $(PRODUCTION_DIR)/planted/vector.stil $(PRODUCTION_DIR)/program.pvec
	$(PRODUCTION_PYTHON) $(STIL_CHECK) plant-scan $< $(PRODUCTION_DIR)/planted/scan.stil
	! $(PRODUCTION_PYTHON) $(STIL_CHECK) check $(PRODUCTION_DIR)/planted/scan.stil $(PRODUCTION_DIR)/program.pvec
	$(PRODUCTION_PYTHON) $(STIL_CHECK) plant-time $< $(PRODUCTION_DIR)/planted/time.stil
	! $(PRODUCTION_PYTHON) $(STIL_CHECK) check $(PRODUCTION_DIR)/planted/time.stil $(PRODUCTION_DIR)/program.pvec
	@echo "STIL CHECK PLANTED PASS: a changed vector, scan data and waveform time were each refused"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

$(PRODUCTION_DIR)/faults.txt: $(PRODUCTION_FSIM) $(PRODUCTION_NETLIST)
	@mkdir -p $(PRODUCTION_DIR)
	$(PRODUCTION_FSIM) universe $(FSIM_DESIGN) --out $@

$(PRODUCTION_DIR)/working_sample.txt: $(PRODUCTION_DIR)/faults.txt $(COVERAGE)
	$(PRODUCTION_PYTHON) $(COVERAGE) sample --universe $< --count $(WORKING_SAMPLE) --seed $(WORKING_SEED) --out $@

# Release 1.3's fresh sample was traced fault by fault after run R17, so it
# serves as a second working sample. Release 1.4's fresh seed was fixed
# before its deterministic patterns existed, and only the coverage run reads
# the sample.
$(PRODUCTION_DIR)/traced_sample.txt: $(PRODUCTION_DIR)/faults.txt $(COVERAGE)
	$(PRODUCTION_PYTHON) $(COVERAGE) sample --universe $< --count $(TRACED_SAMPLE) --seed $(TRACED_SEED) --out $@

$(PRODUCTION_DIR)/fresh_sample.txt: $(PRODUCTION_DIR)/faults.txt $(COVERAGE)
	$(PRODUCTION_PYTHON) $(COVERAGE) sample --universe $< --count $(FRESH_SAMPLE) --seed $(FRESH_SEED) --out $@

$(PRODUCTION_DIR)/%_results.csv: $(PRODUCTION_DIR)/%_sample.txt $(PRODUCTION_DIR)/program.pvec $(PRODUCTION_FSIM)
	$(PRODUCTION_FSIM) faults $(FSIM_DESIGN) --program $(PRODUCTION_DIR)/program.pvec --faults $< \
	    --threads $(PRODUCTION_THREADS) --out $@

COVERAGE_REPORT = $(PRODUCTION_PYTHON) $(COVERAGE) report --netlist $(PRODUCTION_NETLIST) $(LIBERTY_OPTIONS) \
                  --pending $(PRODUCTION_PENDING)

production-coverage: $(PRODUCTION_DIR)/fresh_results.csv
	$(COVERAGE_REPORT) --sample $(PRODUCTION_DIR)/fresh_sample.txt --results $< --out $(PRODUCTION_DIR)/coverage.txt

production-coverage-working: $(PRODUCTION_DIR)/working_results.csv
	$(COVERAGE_REPORT) --sample $(PRODUCTION_DIR)/working_sample.txt --results $< --out $(PRODUCTION_DIR)/coverage_working.txt

# ----------------------------------------------------------------------------
# Causes of the misses
# ----------------------------------------------------------------------------

MISS_CAUSES          =  tests/production/miss_causes.py
MISS_CAUSES_RUN      =  $(PRODUCTION_PYTHON) $(MISS_CAUSES) --netlist $(PRODUCTION_NETLIST) $(LIBERTY_OPTIONS) \
                        --frames $(PRODUCTION_DIR)/capture_frames --sample $(PRODUCTION_DIR)/fresh_sample.txt

$(PRODUCTION_DIR)/capture_frames.bin: $(PRODUCTION_DIR)/program.pvec $(PRODUCTION_FSIM) $(PRODUCTION_NETLIST)
	$(PRODUCTION_FSIM) frames $(FSIM_DESIGN) --program $< --segment capture --out $(PRODUCTION_DIR)/capture_frames

production-miss-causes: $(PRODUCTION_DIR)/capture_frames.bin $(PRODUCTION_DIR)/fresh_results.csv $(MISS_CAUSES)
	$(MISS_CAUSES_RUN) --results $(PRODUCTION_DIR)/fresh_results.csv --out $(PRODUCTION_DIR)/miss_causes.txt

# A capture-detected fault turned into an undetected one must be refused
production-miss-causes-planted: $(PRODUCTION_DIR)/capture_frames.bin $(PRODUCTION_DIR)/fresh_results.csv $(MISS_CAUSES)
	@mkdir -p $(PRODUCTION_DIR)/planted
	awk -F, 'BEGIN { OFS = "," } NR > 1 && !done && $$2 == 1 && $$3 == "capture" && $$9 ~ /register_file$$/ \
	    && $$1 ~ /\/[AB]/ { $$2 = 0; $$3 = ""; $$4 = ""; $$5 = ""; $$6 = 1; $$7 = 0; $$8 = 0; done = 1 } { print }' \
	    $(PRODUCTION_DIR)/fresh_results.csv > $(PRODUCTION_DIR)/planted/miss_results.csv
	! $(MISS_CAUSES_RUN) --results $(PRODUCTION_DIR)/planted/miss_results.csv --out $(PRODUCTION_DIR)/planted/miss_causes.txt
	@echo "MISS CAUSES PLANTED PASS: a captured fault passed off as a miss was refused"

# Pattern-count curve on the working sample. The full run uses a program
# with $(CURVE_PATTERNS) random patterns. The later parts don't depend on the
# capture part, so their detections come from a program without one.
CURVE_DIR            =  $(PRODUCTION_DIR)/curve

.PRECIOUS: $(CURVE_DIR)/%/stimulus.pvec $(CURVE_DIR)/%/completed.pvec $(CURVE_DIR)/%/program.pvec

$(CURVE_DIR)/full/stimulus.pvec: CURVE_OPTIONS = --capture-patterns $(CURVE_PATTERNS)
$(CURVE_DIR)/later/stimulus.pvec: CURVE_OPTIONS = --capture-patterns 0 --no-voter-patterns

$(CURVE_DIR)/%/stimulus.pvec: $(PRODUCTION_CHAINS) $(GENERATOR_SOURCES)
	@mkdir -p $(@D)
	$(PRODUCTION_PYTHON) $(GENERATOR) program --chains $(PRODUCTION_CHAINS) $(CURVE_OPTIONS) \
	    --out $@ --report $(@D)/parts.txt

$(CURVE_DIR)/%/completed.pvec: $(CURVE_DIR)/%/stimulus.pvec $(PRODUCTION_FSIM) $(PRODUCTION_NETLIST)
	$(PRODUCTION_FSIM) good $(FSIM_DESIGN) --chains $(PRODUCTION_CHAINS) --program $< \
	    --out $@ --report $(@D)/good.txt

$(CURVE_DIR)/%/program.pvec: $(CURVE_DIR)/%/completed.pvec $(GENERATOR_SOURCES)
	$(PRODUCTION_PYTHON) $(GENERATOR) views --completed $< --chains $(PRODUCTION_CHAINS) \
	    --macro-fed $(@D)/good.txt --summary $(@D)/masks.txt --stil $(@D)/chimes_chip.stil --pvec $@

$(CURVE_DIR)/full/results.csv: $(CURVE_DIR)/full/program.pvec $(PRODUCTION_DIR)/working_sample.txt
	$(PRODUCTION_FSIM) faults $(FSIM_DESIGN) --program $< --faults $(PRODUCTION_DIR)/working_sample.txt \
	    --threads $(PRODUCTION_THREADS) --out $@

$(CURVE_DIR)/later/results.csv: $(CURVE_DIR)/later/program.pvec $(PRODUCTION_DIR)/working_sample.txt
	$(PRODUCTION_FSIM) faults $(FSIM_DESIGN) --program $< --faults $(PRODUCTION_DIR)/working_sample.txt \
	    --threads $(PRODUCTION_THREADS) --segments $(LATER_SEGMENTS) --out $@

production-curve: $(CURVE_DIR)/full/results.csv $(CURVE_DIR)/later/results.csv
	$(PRODUCTION_PYTHON) $(COVERAGE) curve --sample $(PRODUCTION_DIR)/working_sample.txt \
	    --results $(CURVE_DIR)/full/results.csv --later $(CURVE_DIR)/later/results.csv \
	    --parts $(CURVE_DIR)/full/parts.txt --points $(CURVE_POINTS) \
	    --netlist $(PRODUCTION_NETLIST) $(LIBERTY_OPTIONS) --out $(CURVE_DIR)/curve.txt

# The voter patterns must release, fail a core or find no majority as their
# heads say, in the good machine
production-voter-check: $(PRODUCTION_DIR)/program.pvec
	$(PRODUCTION_PYTHON) $(GENERATOR) voter-check --program $< --chains $(PRODUCTION_CHAINS)

# ----------------------------------------------------------------------------
# Macro-fed bits
# ----------------------------------------------------------------------------

# The good-machine report lists the flops whose capture can come from a macro
production-t1-check: $(PRODUCTION_DIR)/program.pvec
	$(PRODUCTION_PYTHON) $(GENERATOR) t1-check --program $< --chains $(PRODUCTION_CHAINS) \
	    --macro-fed $(PRODUCTION_DIR)/good.txt

production-t1-check-planted: $(PRODUCTION_DIR)/program.pvec
	@mkdir -p $(PRODUCTION_DIR)/planted
	$(PRODUCTION_PYTHON) $(GENERATOR) t1-plant --program $< --chains $(PRODUCTION_CHAINS) \
	    --macro-fed $(PRODUCTION_DIR)/good.txt --out $(PRODUCTION_DIR)/planted/t1.pvec
	! $(PRODUCTION_PYTHON) $(GENERATOR) t1-check --program $(PRODUCTION_DIR)/planted/t1.pvec \
	    --chains $(PRODUCTION_CHAINS) --macro-fed $(PRODUCTION_DIR)/good.txt
	@echo "T1 CHECK PLANTED PASS: an expected bit from a macro-fed flop was refused"

# ----------------------------------------------------------------------------
# Self-test without a database
# ----------------------------------------------------------------------------

production-selftest:
	@mkdir -p $(PRODUCTION_DIR)/selftest
	$(PRODUCTION_PYTHON) $(GENERATOR) selftest --chains tests/production/selftest_chains.txt \
	    --out $(PRODUCTION_DIR)/selftest
