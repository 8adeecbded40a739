# ============================================================================
# production.mk      Production test program, STIL view and coverage
# ============================================================================

.PHONY: production-patterns production-good production-stil-check production-stil-check-planted \
        production-coverage production-coverage-working production-coverage-traced production-curve production-t1-check \
        production-t1-check-planted production-voter-check production-selftest \
        production-miss-causes production-miss-causes-planted
.PHONY: production-t1-masks production-export-patterns production-sync-first-stages production-seed-check \
        production-seed-check-planted

PRODUCTION_DIR       ?= build/production
PRODUCTION_CHAINS    ?= $(RESULTS_DIR)/chains.txt
PRODUCTION_NETLIST   ?= $(FINAL_DIR)/$(DESIGN_NAME).v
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
# IDCODE version
# ----------------------------------------------------------------------------

# The last part of the program expects the level's IDCODE_VERSION, which the
# Makefile exports from flow/settings/checks.mk. The stamp is rewritten only
# when that value changes, so that the programs are written again then.
IDCODE_STAMP         =  $(PRODUCTION_DIR)/idcode_version.txt
IDCODE_OPTION        =  --idcode-version $(IDCODE_VERSION)

$(IDCODE_STAMP): FORCE
	@test -n '$(IDCODE_VERSION)' || { echo "production: IDCODE_VERSION is not set"; exit 1; }
	@mkdir -p $(@D)
	@echo '$(IDCODE_VERSION)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "production: IDCODE version $(IDCODE_VERSION)"; fi

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# The timed runs waive the data checks of exactly the flops of this list.
# It is written from the final netlist and committed, so that a layout whose
# first stages differ from it is refused until it is written again.
PRODUCTION_FIRST_STAGES =  tests/production/sync_first_stages.txt
SYNC_WRAPPER_OPTIONS    =  --rtl rtl --wrapper sync_bit

production-sync-first-stages: $(PRODUCTION_NETLIST)
	$(PRODUCTION_PYTHON) tests/production/sync_stages.py $(SYNC_WRAPPER_OPTIONS) --netlist $< \
	    --write $(PRODUCTION_FIRST_STAGES)

# ----------------------------------------------------------------------------
# Pattern counts and samples
# ----------------------------------------------------------------------------

CAPTURE_PATTERNS     ?= 128
EXPORT_PATTERNS      ?= 48
EXPORT_CAPTURES      ?= 1,2,3
WORKING_SAMPLE       ?= 2000
WORKING_SEED         ?= 0x5745524B
TRACED_SAMPLE        ?= 4600
TRACED_SEED          ?= 0x46524553
FRESH_SAMPLE         ?= 4600
CURVE_PATTERNS       ?= 256
CURVE_POINTS         ?= 16,32,64,128,256
LATER_SEGMENTS       =  reset,chip_reset,bist,functional,idcode

# ----------------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------------

# Coverage is judged on a fresh sample only where the commit of a release
# run has written a fresh seed into PRODUCTION_FRESH_FILE, and on the
# working sample otherwise. PRODUCTION_SEEDS lists every seed drawn so far,
# and a fresh seed found there is refused.
PRODUCTION_SEEDS      =  tests/production/seeds.txt
PRODUCTION_FRESH_FILE =  tests/production/fresh_seed.txt
FRESH_SEED            := $(strip $(shell sed -e 's/[#].*//' $(PRODUCTION_FRESH_FILE)))
COVERAGE_SAMPLE       =  $(if $(FRESH_SEED),fresh,working)
SEED_CHECK            =  $(PRODUCTION_PYTHON) $(COVERAGE) seed-check --seeds $(PRODUCTION_SEEDS) \
                         --drawn $(WORKING_SEED) --drawn $(TRACED_SEED)

production-seed-check:
	$(SEED_CHECK) --fresh $(PRODUCTION_FRESH_FILE)

# The latest seed of the list, written as the fresh one, must be refused
production-seed-check-planted:
	@mkdir -p $(PRODUCTION_DIR)/planted
	awk '!/^#/ && NF { seed = $$1 } END { print seed }' $(PRODUCTION_SEEDS) > $(PRODUCTION_DIR)/planted/fresh_seed.txt
	! $(SEED_CHECK) --fresh $(PRODUCTION_DIR)/planted/fresh_seed.txt
	@echo "SEED CHECK PLANTED PASS: a fresh seed drawn before was refused"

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

# ----------------------------------------------------------------------------
# Untestable faults
# ----------------------------------------------------------------------------

# A fault leaves the testable count only with a certificate that the
# separate checker confirmed
include tests/production/untestable.mk

# ----------------------------------------------------------------------------
# Program
# ----------------------------------------------------------------------------

# The test generator starts from release 1.3's program, which is built
# without a pattern file in a folder of its own, so that the program that
# holds the generator's patterns never feeds the generator
BASE_DIR             =  $(PRODUCTION_DIR)/base
ATPG_PROGRAM         ?= $(BASE_DIR)/program.pvec
ATPG_NETLIST         ?= $(PRODUCTION_NETLIST)
ATPG_CHAINS          ?= $(PRODUCTION_CHAINS)

# The check set takes the faults that release 1.3's program missed on the
# working sample, so that the judge confirms detections new to release 1.4
ATPG_JUDGED          ?= $(BASE_DIR)/working_results.csv

# Only the whole release program's fault simulation counts a detection
ATPG_JUDGE_PROGRAM   ?= $(PRODUCTION_DIR)/program.pvec
ATPG_JUDGE_SEGMENTS  ?=

# Where the test generator's make include is present, its pattern file
# feeds the program. Without a pattern file the capture part holds release
# 1.3's voter and random patterns alone.
ifneq ($(wildcard tests/production/atpg.mk),)
include tests/production/atpg.mk
PRODUCTION_PATTERNS  ?= $(ATPG_WORK)/atpg.patterns
endif
PRODUCTION_PATTERNS  ?=
PATTERN_OPTION       =  $(if $(PRODUCTION_PATTERNS),--atpg-patterns $(PRODUCTION_PATTERNS))

# The voter patterns hold bist_active as the generator's patterns do, so
# that BIST_EN cannot change next to a capture edge (make
# production-bist-edges). Release 1.3's program, the generator's starting
# point, keeps its own loads.
#
# The test generator is offered release 1.3's random patterns and keeps
# those that detect a fault no other pattern does, so the program adds no
# random pattern of its own after the generator's
PROGRAM_RANDOM       ?= $(if $(PRODUCTION_PATTERNS),0,$(CAPTURE_PATTERNS))

production-patterns: $(PRODUCTION_DIR)/stimulus.pvec

$(PRODUCTION_DIR)/stimulus.pvec: $(PRODUCTION_CHAINS) $(GENERATOR_SOURCES) $(PRODUCTION_PATTERNS) $(IDCODE_STAMP)
	@mkdir -p $(PRODUCTION_DIR)
	$(PRODUCTION_PYTHON) $(GENERATOR) program --chains $(PRODUCTION_CHAINS) $(PATTERN_OPTION) $(IDCODE_OPTION) \
	    --capture-patterns $(PROGRAM_RANDOM) --hold-bist --out $@ --report $(PRODUCTION_DIR)/parts.txt

# Release 1.3's patterns written as a pattern file, with further capture
# edges and free inputs drawn for the multi-capture ones, to exercise the
# reader and the judge's captures on the real chains
EXPORT_DIR           =  $(PRODUCTION_DIR)/export

production-export-patterns: $(EXPORT_DIR)/patterns.txt

$(EXPORT_DIR)/patterns.txt: $(PRODUCTION_CHAINS) $(GENERATOR_SOURCES)
	@mkdir -p $(@D)
	$(PRODUCTION_PYTHON) $(GENERATOR) export-patterns --chains $(PRODUCTION_CHAINS) --no-voter-patterns \
	    --capture-patterns $(EXPORT_PATTERNS) --captures $(EXPORT_CAPTURES) --out $@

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

# The view must agree with the vectors, and its idcode part must expect the
# level's IDCODE on tdo
production-stil-check: $(PRODUCTION_DIR)/chimes_chip.stil $(PRODUCTION_DIR)/program.pvec
	$(PRODUCTION_PYTHON) $(STIL_CHECK) check $^
	$(PRODUCTION_PYTHON) $(STIL_CHECK) idcode $< --version $(IDCODE_VERSION)

# Each planted copy must be refused
production-stil-check-planted: $(PRODUCTION_DIR)/chimes_chip.stil $(PRODUCTION_DIR)/program.pvec
	@mkdir -p $(PRODUCTION_DIR)/planted
	$(PRODUCTION_PYTHON) $(STIL_CHECK) plant-vector $< $(PRODUCTION_DIR)/planted/vector.stil
	! $(PRODUCTION_PYTHON) $(STIL_CHECK) check $(PRODUCTION_DIR)/planted/vector.stil $(PRODUCTION_DIR)/program.pvec
	$(PRODUCTION_PYTHON) $(STIL_CHECK) plant-scan $< $(PRODUCTION_DIR)/planted/scan.stil
	! $(PRODUCTION_PYTHON) $(STIL_CHECK) check $(PRODUCTION_DIR)/planted/scan.stil $(PRODUCTION_DIR)/program.pvec
	$(PRODUCTION_PYTHON) $(STIL_CHECK) plant-time $< $(PRODUCTION_DIR)/planted/time.stil
	! $(PRODUCTION_PYTHON) $(STIL_CHECK) check $(PRODUCTION_DIR)/planted/time.stil $(PRODUCTION_DIR)/program.pvec
	$(PRODUCTION_PYTHON) $(STIL_CHECK) plant-capture $< $(PRODUCTION_DIR)/planted/capture.stil
	! $(PRODUCTION_PYTHON) $(STIL_CHECK) check $(PRODUCTION_DIR)/planted/capture.stil $(PRODUCTION_DIR)/program.pvec
	$(PRODUCTION_PYTHON) $(STIL_CHECK) plant-idcode $< $(PRODUCTION_DIR)/planted/idcode.stil
	! $(PRODUCTION_PYTHON) $(STIL_CHECK) idcode $(PRODUCTION_DIR)/planted/idcode.stil --version $(IDCODE_VERSION)
	@echo "STIL CHECK PLANTED PASS: a changed vector, scan data, waveform time, capture input and IDCODE bit were each refused"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

$(PRODUCTION_DIR)/faults.txt: $(PRODUCTION_FSIM) $(PRODUCTION_NETLIST)
	@mkdir -p $(PRODUCTION_DIR)
	$(PRODUCTION_FSIM) universe $(FSIM_DESIGN) --out $@

$(PRODUCTION_DIR)/working_sample.txt: $(PRODUCTION_DIR)/faults.txt $(COVERAGE)
	$(PRODUCTION_PYTHON) $(COVERAGE) sample --universe $< --count $(WORKING_SAMPLE) --seed $(WORKING_SEED) --out $@

# Release 1.3's fresh sample was traced fault by fault after run R17, so it
# serves as a second working sample
$(PRODUCTION_DIR)/traced_sample.txt: $(PRODUCTION_DIR)/faults.txt $(COVERAGE)
	$(PRODUCTION_PYTHON) $(COVERAGE) sample --universe $< --count $(TRACED_SAMPLE) --seed $(TRACED_SEED) --out $@

$(PRODUCTION_DIR)/fresh_sample.txt: $(PRODUCTION_DIR)/faults.txt $(COVERAGE) $(PRODUCTION_SEEDS) $(PRODUCTION_FRESH_FILE)
	$(SEED_CHECK) --fresh $(PRODUCTION_FRESH_FILE) --require-fresh
	$(PRODUCTION_PYTHON) $(COVERAGE) sample --universe $< --count $(FRESH_SAMPLE) --seed $(FRESH_SEED) --out $@

$(PRODUCTION_DIR)/%_results.csv: $(PRODUCTION_DIR)/%_sample.txt $(PRODUCTION_DIR)/program.pvec $(PRODUCTION_FSIM)
	$(PRODUCTION_FSIM) faults $(FSIM_DESIGN) --program $(PRODUCTION_DIR)/program.pvec --faults $< \
	    --threads $(PRODUCTION_THREADS) --out $@

# Every miss of a sample is proved or kept testable, and the generator's
# status of each fault names the class of a miss where the program holds
# the generator's patterns
GENERATOR_STATUS     ?= $(if $(PRODUCTION_PATTERNS),$(ATPG_WORK)/status.txt)

$(ATPG_WORK)/status.txt: $(ATPG_WORK)/atpg.patterns
	@test -f $@
COVERAGE_REPORT      =  $(PRODUCTION_PYTHON) $(COVERAGE) report --netlist $(PRODUCTION_NETLIST) $(LIBERTY_OPTIONS) \
                        --pending $(PRODUCTION_PENDING) $(if $(GENERATOR_STATUS),--status $(GENERATOR_STATUS))
coverage_inputs      =  --sample $(PRODUCTION_DIR)/$(1)_sample.txt --results $(PRODUCTION_DIR)/$(1)_results.csv \
                        --certified $(UNTESTABLE_DIR)/$(1)/checked.txt --verdicts $(UNTESTABLE_DIR)/$(1)/verdicts.txt

production-coverage: production-seed-check production-seed-check-planted $(PRODUCTION_DIR)/$(COVERAGE_SAMPLE)_results.csv \
                     $(UNTESTABLE_DIR)/$(COVERAGE_SAMPLE)/checked.txt $(GENERATOR_STATUS)
	@echo "coverage judged on the $(COVERAGE_SAMPLE) sample"
	$(COVERAGE_REPORT) $(call coverage_inputs,$(COVERAGE_SAMPLE)) --out $(PRODUCTION_DIR)/coverage.txt \
	    --classes $(PRODUCTION_DIR)/coverage_classes.txt

production-coverage-working: $(PRODUCTION_DIR)/working_results.csv $(UNTESTABLE_DIR)/working/checked.txt $(GENERATOR_STATUS)
	$(COVERAGE_REPORT) $(call coverage_inputs,working) --out $(PRODUCTION_DIR)/coverage_working.txt \
	    --classes $(PRODUCTION_DIR)/coverage_working_classes.txt

production-coverage-traced: $(PRODUCTION_DIR)/traced_results.csv $(UNTESTABLE_DIR)/traced/checked.txt $(GENERATOR_STATUS)
	$(COVERAGE_REPORT) $(call coverage_inputs,traced) --out $(PRODUCTION_DIR)/coverage_traced.txt \
	    --classes $(PRODUCTION_DIR)/coverage_traced_classes.txt

# ----------------------------------------------------------------------------
# Causes of the misses
# ----------------------------------------------------------------------------

MISS_CAUSES          =  tests/production/miss_causes.py
MISS_CAUSES_RUN      =  $(PRODUCTION_PYTHON) $(MISS_CAUSES) --netlist $(PRODUCTION_NETLIST) $(LIBERTY_OPTIONS) \
                        --frames $(PRODUCTION_DIR)/capture_frames --sample $(PRODUCTION_DIR)/$(COVERAGE_SAMPLE)_sample.txt

$(PRODUCTION_DIR)/capture_frames.bin: $(PRODUCTION_DIR)/program.pvec $(PRODUCTION_FSIM) $(PRODUCTION_NETLIST)
	$(PRODUCTION_FSIM) frames $(FSIM_DESIGN) --program $< --segment capture --out $(PRODUCTION_DIR)/capture_frames

production-miss-causes: $(PRODUCTION_DIR)/capture_frames.bin $(PRODUCTION_DIR)/$(COVERAGE_SAMPLE)_results.csv $(MISS_CAUSES)
	$(MISS_CAUSES_RUN) --results $(PRODUCTION_DIR)/$(COVERAGE_SAMPLE)_results.csv --out $(PRODUCTION_DIR)/miss_causes.txt

# A capture-detected fault turned into an undetected one must be refused
production-miss-causes-planted: $(PRODUCTION_DIR)/capture_frames.bin $(PRODUCTION_DIR)/$(COVERAGE_SAMPLE)_results.csv $(MISS_CAUSES)
	@mkdir -p $(PRODUCTION_DIR)/planted
	awk -F, 'BEGIN { OFS = "," } NR > 1 && !done && $$2 == 1 && $$3 == "capture" && $$9 ~ /register_file$$/ \
	    && $$1 ~ /\/[AB]/ { $$2 = 0; $$3 = ""; $$4 = ""; $$5 = ""; $$6 = 1; $$7 = 0; $$8 = 0; done = 1 } { print }' \
	    $(PRODUCTION_DIR)/$(COVERAGE_SAMPLE)_results.csv > $(PRODUCTION_DIR)/planted/miss_results.csv
	! $(MISS_CAUSES_RUN) --results $(PRODUCTION_DIR)/planted/miss_results.csv --out $(PRODUCTION_DIR)/planted/miss_causes.txt
	@echo "MISS CAUSES PLANTED PASS: a captured fault passed off as a miss was refused"

# Pattern-count curve on the working sample. The full run uses a program
# with $(CURVE_PATTERNS) random patterns. The later parts don't depend on the
# capture part, so their detections come from a program without one.
CURVE_DIR            =  $(PRODUCTION_DIR)/curve

# Programs other than the release one: the curve's two and the test
# generator's starting point, each in a folder of its own
PROGRAM_VARIANTS     =  $(CURVE_DIR)/full $(CURVE_DIR)/later $(BASE_DIR)

.PRECIOUS: $(foreach folder,$(PROGRAM_VARIANTS),$(folder)/stimulus.pvec $(folder)/completed.pvec $(folder)/program.pvec)

$(CURVE_DIR)/full/stimulus.pvec: PROGRAM_OPTIONS = $(PATTERN_OPTION) --capture-patterns $(CURVE_PATTERNS)
$(CURVE_DIR)/later/stimulus.pvec: PROGRAM_OPTIONS = --capture-patterns 0 --no-voter-patterns
$(BASE_DIR)/stimulus.pvec: PROGRAM_OPTIONS = --capture-patterns $(CAPTURE_PATTERNS)

$(PROGRAM_VARIANTS:%=%/stimulus.pvec): %/stimulus.pvec: $(PRODUCTION_CHAINS) $(GENERATOR_SOURCES) $(IDCODE_STAMP)
	@mkdir -p $(@D)
	$(PRODUCTION_PYTHON) $(GENERATOR) program --chains $(PRODUCTION_CHAINS) $(PROGRAM_OPTIONS) $(IDCODE_OPTION) \
	    --out $@ --report $(@D)/parts.txt

$(CURVE_DIR)/full/stimulus.pvec: $(PRODUCTION_PATTERNS)

$(PROGRAM_VARIANTS:%=%/completed.pvec): %/completed.pvec: %/stimulus.pvec $(PRODUCTION_FSIM) $(PRODUCTION_NETLIST)
	$(PRODUCTION_FSIM) good $(FSIM_DESIGN) --chains $(PRODUCTION_CHAINS) --program $< \
	    --out $@ --report $(@D)/good.txt

$(PROGRAM_VARIANTS:%=%/program.pvec): %/program.pvec: %/completed.pvec $(GENERATOR_SOURCES)
	$(PRODUCTION_PYTHON) $(GENERATOR) views --completed $< --chains $(PRODUCTION_CHAINS) \
	    --macro-fed $(@D)/good.txt --summary $(@D)/masks.txt --stil $(@D)/chimes_chip.stil --pvec $@

$(BASE_DIR)/working_results.csv: $(BASE_DIR)/program.pvec $(PRODUCTION_DIR)/working_sample.txt $(PRODUCTION_FSIM)
	$(PRODUCTION_FSIM) faults $(FSIM_DESIGN) --program $< --faults $(PRODUCTION_DIR)/working_sample.txt \
	    --threads $(PRODUCTION_THREADS) --out $@

$(CURVE_DIR)/full/results.csv: $(CURVE_DIR)/full/program.pvec $(PRODUCTION_DIR)/working_sample.txt
	$(PRODUCTION_FSIM) faults $(FSIM_DESIGN) --program $< --faults $(PRODUCTION_DIR)/working_sample.txt \
	    --threads $(PRODUCTION_THREADS) --out $@

$(CURVE_DIR)/later/results.csv: $(CURVE_DIR)/later/program.pvec $(PRODUCTION_DIR)/working_sample.txt
	$(PRODUCTION_FSIM) faults $(FSIM_DESIGN) --program $< --faults $(PRODUCTION_DIR)/working_sample.txt \
	    --threads $(PRODUCTION_THREADS) --segments $(LATER_SEGMENTS) --out $@

production-curve: $(CURVE_DIR)/full/results.csv $(CURVE_DIR)/later/results.csv $(UNTESTABLE_DIR)/working/checked.txt
	$(PRODUCTION_PYTHON) $(COVERAGE) curve --sample $(PRODUCTION_DIR)/working_sample.txt \
	    --results $(CURVE_DIR)/full/results.csv --later $(CURVE_DIR)/later/results.csv \
	    --parts $(CURVE_DIR)/full/parts.txt --points $(CURVE_POINTS) \
	    --netlist $(PRODUCTION_NETLIST) --certified $(UNTESTABLE_DIR)/working/checked.txt --out $(CURVE_DIR)/curve.txt

# The voter patterns must release, fail a core or find no majority as their
# heads say, in the good machine
production-voter-check: $(PRODUCTION_DIR)/program.pvec
	$(PRODUCTION_PYTHON) $(GENERATOR) voter-check --program $< --chains $(PRODUCTION_CHAINS)

# ----------------------------------------------------------------------------
# Bit-by-bit masks
# ----------------------------------------------------------------------------

# The masks must be exactly the good run's unknown bits. The full check
# also reads the three simulations of the program, which use the kit's
# macro models, so that every compared macro-fed bit is seen to match.
T1_CHECK             =  $(PRODUCTION_PYTHON) $(GENERATOR) t1-check --chains $(PRODUCTION_CHAINS) \
                        --completed $(PRODUCTION_DIR)/completed.pvec --macro-fed $(PRODUCTION_DIR)/good.txt
T1_SIMULATIONS       =  zero slow fast

production-t1-masks: $(PRODUCTION_DIR)/program.pvec
	$(T1_CHECK) --program $<

production-t1-check: $(PRODUCTION_DIR)/program.pvec $(addprefix production-sim-,$(T1_SIMULATIONS))
	$(T1_CHECK) --program $< $(foreach run,$(T1_SIMULATIONS),--simulation-log $(PRODUCTION_SIM_DIR)/$(run)/program.log)

production-t1-check-planted: $(PRODUCTION_DIR)/program.pvec
	@mkdir -p $(PRODUCTION_DIR)/planted
	$(PRODUCTION_PYTHON) $(GENERATOR) t1-plant --program $< --chains $(PRODUCTION_CHAINS) \
	    --macro-fed $(PRODUCTION_DIR)/good.txt --out $(PRODUCTION_DIR)/planted/t1.pvec
	! $(T1_CHECK) --program $(PRODUCTION_DIR)/planted/t1.pvec > $(PRODUCTION_DIR)/planted/t1.txt
	@grep -E '^(compared unknown bit|T1 CHECK)' $(PRODUCTION_DIR)/planted/t1.txt
	@grep -q '^compared unknown bit' $(PRODUCTION_DIR)/planted/t1.txt
	@echo "T1 CHECK PLANTED PASS: an unknown macro-fed unload bit that was compared was refused"

# ----------------------------------------------------------------------------
# Self-test without a database
# ----------------------------------------------------------------------------

production-selftest:
	@mkdir -p $(PRODUCTION_DIR)/selftest
	$(PRODUCTION_PYTHON) $(GENERATOR) selftest --chains tests/production/selftest_chains.txt \
	    --patterns tests/production/selftest_patterns.txt --out $(PRODUCTION_DIR)/selftest $(IDCODE_OPTION)
