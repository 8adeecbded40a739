# ============================================================================
# atpg.mk      Production-test generator and its checks
# ============================================================================

PDK_ROOT          ?= /opt/pdk
PRODUCTION_DIR    ?= build/production

ATPG_DIR           = tests/production/atpg
ATPG               = $(PRODUCTION_DIR)/atpg
ATPG_FSIM_SOURCES  = $(filter-out %/main.cpp %/selftest.cpp,$(sort $(wildcard tests/production/fsim/*.cpp)))
ATPG_SOURCES       = $(sort $(wildcard $(ATPG_DIR)/*.cpp)) $(ATPG_FSIM_SOURCES)
ATPG_HEADERS       = $(sort $(wildcard $(ATPG_DIR)/*.h tests/production/fsim/*.h))
ATPG_CXXFLAGS      = -std=c++17 -O2 -Wall -Wextra -pthread -Itests/production/fsim
# The SAT solver comes from the distribution's libcadical-dev package
ATPG_LIBRARIES     = -lcadical

ATPG_CELL_LIBERTY  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_PAD_LIBERTY   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
ATPG_NETLIST      ?= $(PRODUCTION_NETLIST)
ATPG_CHAINS       ?= $(PRODUCTION_CHAINS)
ATPG_PROGRAM      ?= $(PRODUCTION_DIR)/program.pvec
ATPG_JUDGED       ?= $(PRODUCTION_DIR)/working_results.csv
ATPG_THREADS      ?= 6
ATPG_CONFLICTS    ?= 10000
ATPG_SEED         ?= 0x43484D4514000001
ATPG_CHECK_SEED   ?= 0x43484D4514000002
ATPG_CHECK_COUNT  ?= 40
ATPG_WORK          = $(PRODUCTION_DIR)/atpg_run

ATPG_DESIGN        = --netlist $(ATPG_NETLIST) --liberty $(ATPG_CELL_LIBERTY) --liberty $(ATPG_PAD_LIBERTY) \
                     --chains $(ATPG_CHAINS) --conditions $(ATPG_WORK)/conditions.txt
ATPG_FRAMES        = $(ATPG_WORK)/capture_frames

.PHONY: atpg atpg-selftest atpg-frames-check atpg-frames-check-planted atpg-patterns atpg-hold-check \
        atpg-hold-check-planted atpg-checkset atpg-checkset-judged atpg-checkset-judged-planted

atpg: $(ATPG)

$(ATPG): $(ATPG_SOURCES) $(ATPG_HEADERS)
	@mkdir -p $(@D)
	g++ $(ATPG_CXXFLAGS) -o $@ $(ATPG_SOURCES) $(ATPG_LIBRARIES)

# ----------------------------------------------------------------------------
# Small netlists with known verdicts
# ----------------------------------------------------------------------------

atpg-selftest: $(ATPG)
	$(ATPG) selftest --liberty $(ATPG_CELL_LIBERTY) --cases $(ATPG_DIR)/cases

# ----------------------------------------------------------------------------
# Inputs from release 1.3's program
# ----------------------------------------------------------------------------

$(ATPG_WORK)/conditions.txt: $(ATPG_DIR)/program_patterns.py tests/production/generate.py $(ATPG_CHAINS)
	@mkdir -p $(@D)
	python3 $(ATPG_DIR)/program_patterns.py conditions --chains $(ATPG_CHAINS) --out $@

$(ATPG_WORK)/program.patterns: $(ATPG_PROGRAM) $(ATPG_CHAINS) $(ATPG_DIR)/program_patterns.py
	@mkdir -p $(@D)
	python3 $(ATPG_DIR)/program_patterns.py patterns --program $(ATPG_PROGRAM) --chains $(ATPG_CHAINS) --out $@

$(ATPG_FRAMES).bin: $(ATPG_PROGRAM) $(PRODUCTION_DIR)/fsim $(ATPG_NETLIST)
	@mkdir -p $(@D)
	$(PRODUCTION_DIR)/fsim frames --netlist $(ATPG_NETLIST) --liberty $(ATPG_CELL_LIBERTY) \
	    --liberty $(ATPG_PAD_LIBERTY) --program $(ATPG_PROGRAM) --segment capture --out $(ATPG_FRAMES)

$(ATPG_WORK)/faults.txt: $(PRODUCTION_DIR)/fsim $(ATPG_NETLIST)
	@mkdir -p $(@D)
	$(PRODUCTION_DIR)/fsim universe --netlist $(ATPG_NETLIST) --liberty $(ATPG_CELL_LIBERTY) \
	    --liberty $(ATPG_PAD_LIBERTY) --out $@

# ----------------------------------------------------------------------------
# Frame against the fault simulator's capture frames
# ----------------------------------------------------------------------------

ATPG_FRAME_INPUTS = $(ATPG) $(ATPG_FRAMES).bin $(ATPG_WORK)/program.patterns $(ATPG_WORK)/conditions.txt

atpg-frames-check: $(ATPG_FRAME_INPUTS)
	$(ATPG) frames-check $(ATPG_DESIGN) --frames $(ATPG_FRAMES) --patterns $(ATPG_WORK)/program.patterns --count 64

# A frame without the fall must be refused
atpg-frames-check-planted: $(ATPG_FRAME_INPUTS)
	@if $(ATPG) frames-check $(ATPG_DESIGN) --frames $(ATPG_FRAMES) --patterns $(ATPG_WORK)/program.patterns \
	    --count 64 --plant skip-fall > $(ATPG_WORK)/frames_planted.txt; then \
	    cat $(ATPG_WORK)/frames_planted.txt; echo "FAIL  the frame check passed a frame without the fall"; exit 1; \
	fi
	@grep FAIL $(ATPG_WORK)/frames_planted.txt
	@echo "PASS  the frame check refuses a frame without the fall"

# ----------------------------------------------------------------------------
# Patterns over the whole fault list
# ----------------------------------------------------------------------------

atpg-patterns: $(ATPG_WORK)/atpg.patterns

$(ATPG_WORK)/atpg.patterns: $(ATPG_FRAME_INPUTS) $(ATPG_WORK)/faults.txt
	$(ATPG) run $(ATPG_DESIGN) --frames $(ATPG_FRAMES) --faults $(ATPG_WORK)/faults.txt \
	    --initial $(ATPG_WORK)/program.patterns --seed $(ATPG_SEED) --conflicts $(ATPG_CONFLICTS) \
	    --threads $(ATPG_THREADS) --patterns $@ --status $(ATPG_WORK)/status.txt --summary $(ATPG_WORK)/summary.txt \
	    --trace $(ATPG_WORK)/trace.txt

# bist_active must not change over the last two shift edges or the capture
# edges, so every pattern loads it, the two flops after it and the BIST wait
# count with 0
atpg-hold-check: $(ATPG_WORK)/atpg.patterns $(ATPG) $(ATPG_WORK)/conditions.txt
	$(ATPG) hold-check $(ATPG_DESIGN) --patterns $<

atpg-hold-check-planted: $(ATPG_WORK)/atpg.patterns $(ATPG) $(ATPG_WORK)/conditions.txt
	@if $(ATPG) hold-check $(ATPG_DESIGN) --patterns $< --plant turn-over > $(ATPG_WORK)/hold_planted.txt; then \
	    cat $(ATPG_WORK)/hold_planted.txt; echo "FAIL  the hold check passed a pattern that turns bist_active over"; exit 1; \
	fi
	@grep FAIL $(ATPG_WORK)/hold_planted.txt
	@echo "PASS  the hold check refuses a pattern that turns bist_active over"

# Claimed faults that the last judged program missed, for the judge to confirm
atpg-checkset: $(ATPG_WORK)/checkset.txt

$(ATPG_WORK)/checkset.txt $(ATPG_WORK)/checkset_planted.txt &: $(ATPG_WORK)/atpg.patterns $(ATPG_JUDGED)
	$(ATPG) checkset $(ATPG_DESIGN) --frames $(ATPG_FRAMES) --patterns $< --status $(ATPG_WORK)/status.txt \
	    --judged $(ATPG_JUDGED) --count $(ATPG_CHECK_COUNT) --seed $(ATPG_CHECK_SEED) \
	    --out $(ATPG_WORK)/checkset.txt --planted $(ATPG_WORK)/checkset_planted.txt

# The fault simulator judges the claims on a check program of entry, flush
# and the patterns that detect the check set, counting only the capture
# part's strobes. Every fault of the check set must be detected, and the same
# check must refuse the planted fault, whose cube misses it. With the release
# program in ATPG_JUDGE_PROGRAM and no segment, the whole program judges.
$(ATPG_WORK)/check_program.pvec: $(ATPG_WORK)/checkset.txt $(ATPG_DIR)/program_patterns.py
	python3 $(ATPG_DIR)/program_patterns.py check-program --patterns $(ATPG_WORK)/atpg.patterns \
	    --status $(ATPG_WORK)/status.txt --faults $< --faults $(ATPG_WORK)/checkset_planted.txt \
	    --chains $(ATPG_CHAINS) --out $@

$(ATPG_WORK)/check_completed.pvec: $(ATPG_WORK)/check_program.pvec $(PRODUCTION_DIR)/fsim
	$(PRODUCTION_DIR)/fsim good --netlist $(ATPG_NETLIST) --liberty $(ATPG_CELL_LIBERTY) \
	    --liberty $(ATPG_PAD_LIBERTY) --chains $(ATPG_CHAINS) --program $< --out $@

ATPG_JUDGE_PROGRAM  ?= $(ATPG_WORK)/check_completed.pvec
ATPG_JUDGE_SEGMENTS ?= capture
ATPG_JUDGE_CHECK     = awk -F, 'NR > 1 && $$2 != 1 { print "FAIL  the judge leaves " $$1 " undetected"; bad = 1 } \
                       END { exit bad }'

$(ATPG_WORK)/judged_%.csv: $(ATPG_WORK)/%.txt $(ATPG_JUDGE_PROGRAM) $(PRODUCTION_DIR)/fsim
	$(PRODUCTION_DIR)/fsim faults --netlist $(ATPG_NETLIST) --liberty $(ATPG_CELL_LIBERTY) \
	    --liberty $(ATPG_PAD_LIBERTY) --program $(ATPG_JUDGE_PROGRAM) --faults $< --threads $(ATPG_THREADS) \
	    $(if $(ATPG_JUDGE_SEGMENTS),--segments $(ATPG_JUDGE_SEGMENTS)) --out $@

atpg-checkset-judged: $(ATPG_WORK)/judged_checkset.csv
	@$(ATPG_JUDGE_CHECK) $<
	@echo "PASS  the judge detects all $$(($$(wc -l < $<) - 1)) faults of the check set"

atpg-checkset-judged-planted: $(ATPG_WORK)/judged_checkset_planted.csv
	@if $(ATPG_JUDGE_CHECK) $<; then echo "FAIL  the check passed the planted fault"; exit 1; fi
	@echo "PASS  the check refuses the planted fault"
