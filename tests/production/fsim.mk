# ============================================================================
# fsim.mk      Production-test fault simulator and its checks
# ============================================================================

PDK_ROOT          ?= /opt/pdk
PRODUCTION_DIR    ?= build/production

FSIM_DIR           = tests/production/fsim
FSIM               = $(PRODUCTION_DIR)/fsim
FSIM_SOURCES       = $(sort $(wildcard $(FSIM_DIR)/*.cpp))
FSIM_HEADERS       = $(sort $(wildcard $(FSIM_DIR)/*.h))
FSIM_CXXFLAGS      = -std=c++17 -O2 -Wall -Wextra -pthread

FSIM_CELL_LIBERTY  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
FSIM_PAD_LIBERTY   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
FSIM_LIBERTY       = --liberty $(FSIM_CELL_LIBERTY) --liberty $(FSIM_PAD_LIBERTY)
FSIM_NETLIST      ?= $(PRODUCTION_NETLIST)
FSIM_CHAINS       ?= $(PRODUCTION_CHAINS)
FSIM_THREADS      ?= 8
FSIM_WORK          = $(PRODUCTION_DIR)/fsim_checks

.PHONY: fsim fsim-checks fsim-selftest fsim-selftest-negative fsim-flush fsim-flush-negative fsim-speed \
        fsim-crosscheck fsim-crosscheck-negative fsim-repeat

fsim: $(FSIM)

$(FSIM): $(FSIM_SOURCES) $(FSIM_HEADERS)
	@mkdir -p $(@D)
	g++ $(FSIM_CXXFLAGS) -o $@ $(FSIM_SOURCES)

fsim-checks: fsim-selftest fsim-selftest-negative fsim-flush fsim-flush-negative fsim-crosscheck \
             fsim-crosscheck-negative fsim-repeat

# ----------------------------------------------------------------------------
# Small netlists with known results
# ----------------------------------------------------------------------------

fsim-selftest: $(FSIM)
	$(FSIM) selftest --liberty $(FSIM_CELL_LIBERTY) --cases $(FSIM_DIR)/cases

# The wrong cases hold one false strobe, one false fault label and a latch
# that oscillates, and the self-test must report all three
fsim-selftest-negative: $(FSIM)
	@mkdir -p $(FSIM_WORK)
	@if $(FSIM) selftest --liberty $(FSIM_CELL_LIBERTY) --cases $(FSIM_DIR)/wrong_cases > $(FSIM_WORK)/negative.txt; then \
	    cat $(FSIM_WORK)/negative.txt; echo "FAIL  self-test passed wrong expectations"; exit 1; \
	fi
	@grep -q "got H, expected L" $(FSIM_WORK)/negative.txt && grep -q "u_out/A sa0 detected" $(FSIM_WORK)/negative.txt \
	    && grep -q "did not settle" $(FSIM_WORK)/negative.txt \
	    || { cat $(FSIM_WORK)/negative.txt; echo "FAIL  self-test missed a planted error"; exit 1; }
	@echo "PASS  self-test rejects the wrong cases"

# ----------------------------------------------------------------------------
# Chain flush on the final netlist
# ----------------------------------------------------------------------------

$(FSIM_WORK)/flush.pvec: $(FSIM_DIR)/flush_program.py $(FSIM_CHAINS)
	@mkdir -p $(@D)
	python3 $(FSIM_DIR)/flush_program.py --chains $(FSIM_CHAINS) --out $@

$(FSIM_WORK)/flush_expected.pvec: $(FSIM) $(FSIM_WORK)/flush.pvec $(FSIM_NETLIST)
	$(FSIM) good --netlist $(FSIM_NETLIST) $(FSIM_LIBERTY) --chains $(FSIM_CHAINS) \
	    --program $(FSIM_WORK)/flush.pvec --out $@ --report $(FSIM_WORK)/flush_good.txt

fsim-flush: $(FSIM_WORK)/flush_expected.pvec
	python3 $(FSIM_DIR)/flush_check.py --chains $(FSIM_CHAINS) --program $<

# One bit of the last shift cycle turned over must fail the flush check
fsim-flush-negative: $(FSIM_WORK)/flush_expected.pvec
	@awk 'NR == FNR { if (/^V scan/ && $$4 ~ /[HL]/) last = FNR; next } \
	    FNR == last { n = match($$4, /[HL]/); c = substr($$4, n, 1) == "H" ? "L" : "H"; \
	    $$4 = substr($$4, 1, n - 1) c substr($$4, n + 1) } { print }' $< $< > $(FSIM_WORK)/flush_turned.pvec
	@if python3 $(FSIM_DIR)/flush_check.py --chains $(FSIM_CHAINS) --program $(FSIM_WORK)/flush_turned.pvec \
	    > $(FSIM_WORK)/flush_turned.txt; then \
	    cat $(FSIM_WORK)/flush_turned.txt; echo "FAIL  flush check passed a turned bit"; exit 1; \
	fi
	@grep FAIL $(FSIM_WORK)/flush_turned.txt
	@echo "PASS  flush check rejects a turned bit"

# ----------------------------------------------------------------------------
# Speed
# ----------------------------------------------------------------------------

FSIM_SPEED_FAULTS ?= 2000

$(FSIM_WORK)/universe.txt: $(FSIM) $(FSIM_NETLIST)
	@mkdir -p $(@D)
	$(FSIM) universe --netlist $(FSIM_NETLIST) $(FSIM_LIBERTY) --out $@

# Every n-th fault of the universe, so the sample repeats exactly
fsim-speed: $(FSIM_WORK)/universe.txt $(FSIM_WORK)/flush_expected.pvec
	grep -v '^#' $< | awk -v total=$$(grep -vc '^#' $<) -v wanted=$(FSIM_SPEED_FAULTS) \
	    'NR % int(total / wanted) == 0 && taken < wanted { print; taken++ }' > $(FSIM_WORK)/speed_faults.txt
	$(FSIM) faults --netlist $(FSIM_NETLIST) $(FSIM_LIBERTY) --program $(FSIM_WORK)/flush_expected.pvec \
	    --faults $(FSIM_WORK)/speed_faults.txt --threads $(FSIM_THREADS) --out $(FSIM_WORK)/speed_results.csv

# ----------------------------------------------------------------------------
# Fault injection against faulty netlists, and repeatability
# ----------------------------------------------------------------------------

# The first FSIM_CROSS_CYCLES cycles of a completed program, and every n-th
# fault of the universe
FSIM_CROSS_PROGRAM ?= $(FSIM_WORK)/flush_expected.pvec
FSIM_CROSS_CYCLES  ?= 2500
FSIM_CROSS_FAULTS  ?= 600

$(FSIM_WORK)/cross_program.pvec: $(FSIM_CROSS_PROGRAM)
	awk '/^[VR] / { cycles++ } cycles <= $(FSIM_CROSS_CYCLES)' $< > $@

$(FSIM_WORK)/cross_faults.txt: $(FSIM_WORK)/universe.txt
	grep -v '^#' $< | awk -v total=$$(grep -vc '^#' $<) -v wanted=$(FSIM_CROSS_FAULTS) \
	    'NR % int(total / wanted) == 1 && taken < wanted { print; taken++ }' > $@

$(FSIM_WORK)/cross_results.csv: $(FSIM) $(FSIM_WORK)/cross_program.pvec $(FSIM_WORK)/cross_faults.txt
	$(FSIM) faults --netlist $(FSIM_NETLIST) $(FSIM_LIBERTY) --program $(FSIM_WORK)/cross_program.pvec \
	    --faults $(FSIM_WORK)/cross_faults.txt --threads $(FSIM_THREADS) --out $@

FSIM_CROSS_ARGS = --fsim $(FSIM) --netlist $(FSIM_NETLIST) --liberty $(FSIM_CELL_LIBERTY) \
                  --liberty $(FSIM_PAD_LIBERTY) --chains $(FSIM_CHAINS) --program $(FSIM_WORK)/cross_program.pvec \
                  --jobs $(FSIM_THREADS)

fsim-crosscheck: $(FSIM_WORK)/cross_results.csv
	python3 $(FSIM_DIR)/fault_crosscheck.py $(FSIM_CROSS_ARGS) --results $< --count 8 --work $(FSIM_WORK)/cross

# A detection cycle moved by one must be caught
fsim-crosscheck-negative: $(FSIM_WORK)/cross_results.csv
	@awk -F, 'BEGIN { OFS = "," } NR > 1 && $$2 == 1 && !done { $$5 = $$5 + 1; done = 1 } { print }' $< \
	    > $(FSIM_WORK)/cross_moved.csv
	@if python3 $(FSIM_DIR)/fault_crosscheck.py $(FSIM_CROSS_ARGS) --results $(FSIM_WORK)/cross_moved.csv \
	    --count 1 --work $(FSIM_WORK)/cross_moved > $(FSIM_WORK)/cross_moved.txt; then \
	    cat $(FSIM_WORK)/cross_moved.txt; echo "FAIL  cross-check passed a moved detection"; exit 1; \
	fi
	@grep FAIL $(FSIM_WORK)/cross_moved.txt
	@echo "PASS  cross-check rejects a moved detection"

# Other thread counts give other groups, and the results must not change
fsim-repeat: $(FSIM_WORK)/cross_results.csv
	$(FSIM) faults --netlist $(FSIM_NETLIST) $(FSIM_LIBERTY) --program $(FSIM_WORK)/cross_program.pvec \
	    --faults $(FSIM_WORK)/cross_faults.txt --threads 3 --out $(FSIM_WORK)/cross_results_3.csv
	cmp $< $(FSIM_WORK)/cross_results_3.csv
	@echo "PASS  results repeat at 3 and $(FSIM_THREADS) threads"
