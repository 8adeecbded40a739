# ============================================================================
# production_sims.mk      Poppy and laypnr runs of the production test
# ============================================================================

PRODUCTION_DIR        ?= build/production
PRODUCTION_SIM_DIR     = $(PRODUCTION_DIR)/sims
PRODUCTION_SDF_DIR     = $(PRODUCTION_DIR)/sdf
PRODUCTION_FAULT_DIR   = $(PRODUCTION_SIM_DIR)/faults

PRODUCTION_PROGRAM    ?= $(PRODUCTION_DIR)/program.pvec
PRODUCTION_NETLIST    ?= $(FINAL_DIR)/$(DESIGN_NAME).v
PRODUCTION_CHAINS     ?= $(RESULTS_DIR)/chains.txt
PRODUCTION_DATABASE   ?= $(RESULTS_DIR)/6_finish.odb
PRODUCTION_SLOW_SPEF  ?= $(FINAL_DIR)/$(DESIGN_NAME)_slow.spef
PRODUCTION_FAST_SPEF  ?= $(FINAL_DIR)/$(DESIGN_NAME)_fast.spef
PRODUCTION_SLOW_SDF   ?= $(PRODUCTION_SDF_DIR)/$(DESIGN_NAME)_slow.sdf
PRODUCTION_FAST_SDF   ?= $(PRODUCTION_SDF_DIR)/$(DESIGN_NAME)_fast.sdf

.PHONY: production-sdf production-sim-zero production-sim-slow production-sim-fast production-chain-check \
        production-sim-negatives production-sim-zero-flip production-sim-timed-flip production-sim-long-path \
        production-sim-tied-address production-chain-check-swap production-sdf-entries production-sdf-entries-planted \
        production-program-times production-program-times-planted production-sync-stages production-sync-stages-planted \
        production-sim-slow-pieces production-sim-fast-pieces

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

# One laypnr session a corner, on the finished database with that corner's
# Liberty and extraction. The database is not a prerequisite, because its
# rule would run the layout again wherever a key has changed; the finish
# stage writes the extraction with it.
define production_sdf
$(PRODUCTION_$(2)_SDF): $(PRODUCTION_$(2)_SPEF) flow/write_sdf.tcl flow/corners.tcl
	@test -f $(PRODUCTION_DATABASE) || { echo "no database $(PRODUCTION_DATABASE)"; exit 1; }
	@mkdir -p $$(@D) $(PRODUCTION_SIM_DIR)
	TIMING_CORNERS=$(1) SDF_DATABASE=$(PRODUCTION_DATABASE) SDF_SPEF=$(PRODUCTION_$(2)_SPEF) SDF_FILE=$$@ \
	    $(PNR_CMD) flow/write_sdf.tcl > $(PRODUCTION_SIM_DIR)/sdf_$(1).log 2>&1 || { tail -20 $(PRODUCTION_SIM_DIR)/sdf_$(1).log; exit 1; }
	@grep -E '^(Found|SDF) ' $(PRODUCTION_SIM_DIR)/sdf_$(1).log
endef

$(eval $(call production_sdf,slow,SLOW))
$(eval $(call production_sdf,fast,FAST))

production-sdf: $(PRODUCTION_SLOW_SDF) $(PRODUCTION_FAST_SDF)

# ----------------------------------------------------------------------------
# Simulator commands
# ----------------------------------------------------------------------------

PRODUCTION_BENCH       = tests/production/vector_tb.sv
PRODUCTION_ZERO_SIM    = $(GATESIM_TOOL) sim $(GATESIM_OPTIONS) $(GATESIM_MODELS)

# Timed runs take the kit's timing models, which FUNCTIONAL would replace
# in the macros. Negative limits need +neg_tchk, because the macro models
# feed their memories through the checks' delayed signals. A violation
# turns the flop's output to x (-tchk_xgen), and every row of the report
# fails the run, since the simulator's exit code does not count them.
PRODUCTION_TIMED_SIM_COMMAND = $(GATESIM_TOOL) sim --timescale 1ns/1ps -Wno-ASSIGNIN +neg_tchk -sdf_port_wires -tchk_xgen

# Slow paths at the slow corner, fast ones at the fast corner
PRODUCTION_SLOW_MTM    = max
PRODUCTION_FAST_MTM    = min

# The synchronizers' first stages get a copy of their cell whose timing
# checks follow the bench, which turns them off in the asynchronous parts.
# Three other copies give SDF entries a landing that the kit's models lack:
# the tdo pad gains its enable path, the supervisor's model is compiled as
# a cell so that its trim wires take their delays, and the SRAMs' BIST
# clock takes the functional clock's read delays from the same wire.
PRODUCTION_SUPERVISOR  = tb/models/supply_supervisor_model.sv
PRODUCTION_SYNC_STAGES = python3 tests/production/sync_stages.py $(SYNC_WRAPPER_OPTIONS) --expected $(PRODUCTION_FIRST_STAGES) \
                         --models $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                         --pad-models $(GATESIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                         --enable-path sg13g2_IOPadTriOut16mA c2p_en pad \
                         --cell-model $(PRODUCTION_SUPERVISOR) --bist-clock-paths

# Models of a timed run in its folder
production_timed_models = $(filter-out $(PRODUCTION_SUPERVISOR),$(GATESIM_MODELS)) $(1)/$(notdir $(PRODUCTION_SUPERVISOR)) \
                          $(1)/sync_stage_cells.v

# SDF entries without a landing, against the list of those allowed
SDF_ENTRIES            = python3 tests/production/sdf_entries.py
PRODUCTION_SDF_LIST    = tests/production/sdf_unapplied.txt

# Faulty copies
PROGRAM_FAULT          = python3 tests/production/program_fault.py
SDF_FAULT              = python3 tests/production/sdf_fault.py

# ----------------------------------------------------------------------------
# Program runs
# ----------------------------------------------------------------------------

# Each run writes its exit code, run time and, when timed, its count of
# violations into its log, from which the targets below judge it. Every net
# starts at x, and a clock net that settles to 1 counts as a rising edge for
# the kit's checks. Violations whose two events both lie before the first
# input change after time 0 come from that settling: they are listed in the
# log and not counted.
# Zero delay: program, netlist, log
define production_zero_run
	@mkdir -p $(dir $(3))
	@start=$$(date +%s); \
	$(PRODUCTION_ZERO_SIM) $(2) $(PRODUCTION_BENCH) --top vector_tb +program=$(1) > $(3) 2>&1; \
	status=$$?; echo "FIGURE exit $$status" >> $(3); echo "FIGURE run_time $$(( $$(date +%s) - start )) s" >> $(3)
endef

# The simulator's one-line account of the SDF, as counts that
# sdf_entries.py reads: log
define production_sdf_figures
	@sdf=$$(grep '^\[sdf\] ' $(1)); \
	if [ $$(grep -c '^\[sdf\] ' $(1)) -ne 1 ]; then echo "FIGURE sdf unknown"; else \
	    echo "$$sdf" | sed -E -n 's#.*: cells ([0-9]+)/([0-9]+) matched.*#FIGURE sdf cells \2 applied \1#p'; \
	    echo "$$sdf" | sed -E -n 's#.*; IOPATH ([0-9]+) \(([0-9]+) applied\).*#FIGURE sdf iopath \1 applied \2#p'; \
	    echo "$$sdf" | sed -E -n 's#.*; INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied.*#FIGURE sdf interconnect \1 applied \2#p'; \
	    echo "$$sdf" | sed -E -n 's#.*; TIMINGCHECK ([0-9]+) \(([0-9]+) applied\).*#FIGURE sdf timingcheck \1 applied \2#p'; \
	    echo "$$sdf" | sed -E -n 's#.*; empty selected delval components ([0-9]+);.*#FIGURE sdf empty-value \1 applied 0#p'; \
	    echo "$$sdf" | sed -E -n 's#.*; skipped constructs ([0-9]+);.*#FIGURE sdf skipped \1 applied 0#p'; \
	    echo "$$sdf" | sed -E -n 's#.*; parse errors ([0-9]+);.*#FIGURE sdf parse-errors \1 applied 0#p'; \
	fi >> $(1)
endef

# Timed: program, netlist, SDF, corner, run folder
define production_timed_run
	@mkdir -p $(5)
	$(PRODUCTION_SYNC_STAGES) --netlist $(2) --sdf $(3) --output $(5) --list $(5)/sync_stages.txt > $(5)/sync_stages.log 2>&1 \
	    || { cat $(5)/sync_stages.log; exit 1; }
	$(SDF_ENTRIES) trace --mtm $(PRODUCTION_$(4)_MTM) --sdf $(5)/$(notdir $(3)) --netlist $(5)/$(notdir $(2)) \
	    --models $(call production_timed_models,$(5)) --out $(5)/sdf_trace.txt
	@{ echo "SDF $(3), $(PRODUCTION_$(4)_MTM) values"; cat $(5)/sync_stages.txt; } > $(5)/program.log
	@rm -f $(5)/violations.txt; start=$$(date +%s); \
	$(PRODUCTION_TIMED_SIM_COMMAND) -sdf $(PRODUCTION_$(4)_MTM):vector_tb.dut=$(5)/$(notdir $(3)) -tchk_report $(5)/violations.txt \
	    $(call production_timed_models,$(5)) $(5)/$(notdir $(2)) $(PRODUCTION_BENCH) --top vector_tb +program=$(1) >> $(5)/program.log 2>&1; \
	status=$$?; echo "FIGURE exit $$status" >> $(5)/program.log; \
	echo "FIGURE run_time $$(( $$(date +%s) - start )) s" >> $(5)/program.log; \
	settled=$$(sed -n 's/^FIGURE settled \([0-9]*\) ps$$/\1/p' $(5)/program.log); \
	if [ -f $(5)/violations.txt ] && [ -n "$$settled" ]; then \
	    awk -F '\t' -v settled=$$settled 'NR > 1 && $$5 < settled && $$6 < settled { print "start-up violation  " $$0 }' \
	        $(5)/violations.txt; \
	    echo "FIGURE violations $$(awk -F '\t' -v settled=$$settled 'NR > 1 && ($$5 >= settled || $$6 >= settled)' $(5)/violations.txt | wc -l)"; \
	else echo "FIGURE violations unknown"; fi >> $(5)/program.log
	$(call production_sdf_figures,$(5)/program.log)
endef

# A run passes on exit 0 with the pass line, which the bench prints only
# after the last line of the program, and, when timed, with an empty report
# of violations
define production_judge
	@grep -E '^(sync stage|segment|FIGURE|read) ' $(1)
	@grep -q '^FIGURE exit 0$$' $(1) && grep -q '^PROGRAM PASS' $(1) && ! grep -q -E '^FIGURE violations ([1-9]|unknown)' $(1) \
	    || { grep -E '^(mismatch|FATAL|\[sdf\]|\[tchk\]|error)' $(1) | head -30; exit 1; }
	@echo "PROGRAM PASS"
endef

# A timed run passes as above, with every unapplied SDF entry in a listed group
define production_timed_judge
	$(call production_judge,$(1)/program.log)
	$(SDF_ENTRIES) check --trace $(1)/sdf_trace.txt --list $(PRODUCTION_SDF_LIST) --log $(1)/program.log
endef

production-sim-zero: $(PRODUCTION_PROGRAM) $(PRODUCTION_NETLIST)
	$(call production_zero_run,$(PRODUCTION_PROGRAM),$(PRODUCTION_NETLIST),$(PRODUCTION_SIM_DIR)/zero/program.log)
	$(call production_judge,$(PRODUCTION_SIM_DIR)/zero/program.log)

production-sim-slow: $(PRODUCTION_PROGRAM) $(PRODUCTION_NETLIST) $(PRODUCTION_SLOW_SDF)
	$(call production_timed_run,$(PRODUCTION_PROGRAM),$(PRODUCTION_NETLIST),$(PRODUCTION_SLOW_SDF),SLOW,$(PRODUCTION_SIM_DIR)/slow)
	@head -11 $(PRODUCTION_SIM_DIR)/slow/violations.txt
	$(call production_timed_judge,$(PRODUCTION_SIM_DIR)/slow)

production-sim-fast: $(PRODUCTION_PROGRAM) $(PRODUCTION_NETLIST) $(PRODUCTION_FAST_SDF)
	$(call production_timed_run,$(PRODUCTION_PROGRAM),$(PRODUCTION_NETLIST),$(PRODUCTION_FAST_SDF),FAST,$(PRODUCTION_SIM_DIR)/fast)
	@head -11 $(PRODUCTION_SIM_DIR)/fast/violations.txt
	$(call production_timed_judge,$(PRODUCTION_SIM_DIR)/fast)

# ----------------------------------------------------------------------------
# Timed runs in pieces
# ----------------------------------------------------------------------------

# The program cut at scan loads into PRODUCTION_PIECES pieces, each of which
# begins with the TAP entry and is timed on its own, so that make -j runs
# them side by side. The strobes of a piece's first load and of its entry
# are masked, since the piece before it compares them, and the pieces
# together must compare exactly the program's bits.
PRODUCTION_PIECES        ?= 2
PRODUCTION_PIECE_DIR      = $(PRODUCTION_SIM_DIR)/pieces
PRODUCTION_PIECE_NUMBERS  = $(shell seq 1 $(PRODUCTION_PIECES))

$(PRODUCTION_PIECE_DIR)/pieces.txt: $(PRODUCTION_PROGRAM) tests/production/split_program.py
	@mkdir -p $(@D)
	python3 tests/production/split_program.py --program $< --pieces $(PRODUCTION_PIECES) --out $(@D)

# Corner, piece number, corner's variable name
define production_piece_rule
production-sim-$(1)-piece-$(2): $(PRODUCTION_PIECE_DIR)/pieces.txt $(PRODUCTION_NETLIST) $(PRODUCTION_$(3)_SDF)
	$$(call production_timed_run,$(PRODUCTION_PIECE_DIR)/piece_$(2).pvec,$(PRODUCTION_NETLIST),$(PRODUCTION_$(3)_SDF),$(3),$(PRODUCTION_PIECE_DIR)/$(1)_$(2))
	$$(call production_timed_judge,$(PRODUCTION_PIECE_DIR)/$(1)_$(2))
endef

$(foreach number,$(PRODUCTION_PIECE_NUMBERS),$(eval $(call production_piece_rule,slow,$(number),SLOW)))
$(foreach number,$(PRODUCTION_PIECE_NUMBERS),$(eval $(call production_piece_rule,fast,$(number),FAST)))

# Corner
define production_pieces_total
	@whole=$$(sed -n 's/^whole .* compared *\([0-9]*\)$$/\1/p' $(PRODUCTION_PIECE_DIR)/pieces.txt); \
	sum=$$(cat $(foreach number,$(PRODUCTION_PIECE_NUMBERS),$(PRODUCTION_PIECE_DIR)/$(1)_$(number)/program.log) \
	    | sed -n 's/^read .*, \([0-9]*\) bits compared, .*/\1/p' | awk '{ sum += $$1 } END { print sum + 0 }'); \
	echo "pieces compared $$sum bits, the program holds $$whole"; \
	test -n "$$whole" && test "$$sum" = "$$whole" || { echo "FAIL: the pieces do not compare the program's bits"; exit 1; }
	@echo "PROGRAM PASS in $(PRODUCTION_PIECES) pieces"
endef

production-sim-slow-pieces: $(foreach number,$(PRODUCTION_PIECE_NUMBERS),production-sim-slow-piece-$(number))
	$(call production_pieces_total,slow)

production-sim-fast-pieces: $(foreach number,$(PRODUCTION_PIECE_NUMBERS),production-sim-fast-piece-$(number))
	$(call production_pieces_total,fast)

# ----------------------------------------------------------------------------
# SDF entries
# ----------------------------------------------------------------------------

# The TAP entry alone, at each corner. The simulator reads the whole SDF
# before the first cycle, so this run accounts for the entries as a whole
# run does, in seconds.
PRODUCTION_ENTRY_PROGRAM = $(PRODUCTION_SIM_DIR)/entry.pvec

$(PRODUCTION_ENTRY_PROGRAM): $(PRODUCTION_PROGRAM)
	@mkdir -p $(@D)
	awk '/^segment / && $$2 != "entry" { exit } { print }' $< > $@

production-sdf-entries: $(PRODUCTION_ENTRY_PROGRAM) $(PRODUCTION_NETLIST) $(PRODUCTION_SLOW_SDF) $(PRODUCTION_FAST_SDF)
	$(call production_timed_run,$(PRODUCTION_ENTRY_PROGRAM),$(PRODUCTION_NETLIST),$(PRODUCTION_SLOW_SDF),SLOW,$(PRODUCTION_SIM_DIR)/slow_entries)
	$(call production_timed_judge,$(PRODUCTION_SIM_DIR)/slow_entries)
	$(call production_timed_run,$(PRODUCTION_ENTRY_PROGRAM),$(PRODUCTION_NETLIST),$(PRODUCTION_FAST_SDF),FAST,$(PRODUCTION_SIM_DIR)/fast_entries)
	$(call production_timed_judge,$(PRODUCTION_SIM_DIR)/fast_entries)

# ----------------------------------------------------------------------------
# Tester times against the scan modes' constraints
# ----------------------------------------------------------------------------

PRODUCTION_TIMES_DIR = $(PRODUCTION_SIM_DIR)/times

# Program, report, log
define production_times_run
	@test -f $(PRODUCTION_DATABASE) || { echo "no database $(PRODUCTION_DATABASE)"; exit 1; }
	@mkdir -p $(dir $(2))
	TIMES_DATABASE=$(PRODUCTION_DATABASE) TIMES_SPEF_SLOW=$(PRODUCTION_SLOW_SPEF) TIMES_SPEF_FAST=$(PRODUCTION_FAST_SPEF) \
	    TIMES_PROGRAM=$(1) TIMES_REPORT=$(2) $(PNR_CMD) flow/program_times.tcl > $(3) 2>&1; echo "FIGURE exit $$?" >> $(3)
	@grep -E '^(program|PROGRAM TIMES)' $(3) || true
endef

production-program-times: $(PRODUCTION_PROGRAM) $(PRODUCTION_SLOW_SPEF) $(PRODUCTION_FAST_SPEF) flow/program_times.tcl
	$(call production_times_run,$(PRODUCTION_PROGRAM),$(PRODUCTION_TIMES_DIR)/program_times.rpt,$(PRODUCTION_TIMES_DIR)/program_times.log)
	@cat $(PRODUCTION_TIMES_DIR)/program_times.rpt
	@grep -q '^FIGURE exit 0$$' $(PRODUCTION_TIMES_DIR)/program_times.log && grep -q '^PROGRAM TIMES PASS' $(PRODUCTION_TIMES_DIR)/program_times.log \
	    || { tail -20 $(PRODUCTION_TIMES_DIR)/program_times.log; exit 1; }

# ----------------------------------------------------------------------------
# Chain description
# ----------------------------------------------------------------------------

PRODUCTION_CHAIN_BENCH = tests/production/chain_check_tb.sv

# Chains file, folder of the include and log
define production_chain_run
	@mkdir -p $(2)
	python3 tests/production/chain_cells.py $(1) $(2)/chain_cells.svh
	@$(PRODUCTION_ZERO_SIM) $(PRODUCTION_NETLIST) $(PRODUCTION_CHAIN_BENCH) +incdir+$(2) --top chain_check_tb > $(2)/chain_check.log 2>&1; \
	echo "FIGURE exit $$?" >> $(2)/chain_check.log
endef

production-chain-check: $(PRODUCTION_CHAINS) $(PRODUCTION_NETLIST)
	$(call production_chain_run,$(PRODUCTION_CHAINS),$(PRODUCTION_SIM_DIR)/chains)
	@grep -E '^(lockup|load|compared) ' $(PRODUCTION_SIM_DIR)/chains/chain_check.log
	@grep -q '^FIGURE exit 0$$' $(PRODUCTION_SIM_DIR)/chains/chain_check.log && grep -q '^CHAIN CHECK PASS' $(PRODUCTION_SIM_DIR)/chains/chain_check.log \
	    || { grep -E '^(mismatch|FATAL|error)' $(PRODUCTION_SIM_DIR)/chains/chain_check.log | head -30; exit 1; }
	@echo "CHAIN CHECK PASS"

# ----------------------------------------------------------------------------
# Runs that must fail
# ----------------------------------------------------------------------------

# Each target passes only when its run fails in the way that it plants:
# the mismatch count, the failing part, the failing scan output or the
# violation is read from the log
PRODUCTION_FLIP_SEGMENT     ?=
PRODUCTION_FLIP_CORNER      ?= slow
PRODUCTION_LONG_CHAIN       ?= 3
PRODUCTION_LONG_POSITION    ?= 300
PRODUCTION_LONG_ADD         ?= 40.0
PRODUCTION_TIED_INSTANCE    ?= u_core.u_cpu1.u_dmem.u_macro
PRODUCTION_TIED_PIN         ?= A_ADDR[3]
PRODUCTION_TIED_VALUE       ?= 0
PRODUCTION_SWAP_CHAIN       ?= 3
PRODUCTION_SWAP_POSITIONS   ?= 300 301

PRODUCTION_FLIPPED_PROGRAM   = $(PRODUCTION_FAULT_DIR)/flipped.pvec
PRODUCTION_UPPER_CORNER      = $(if $(filter fast,$(PRODUCTION_FLIP_CORNER)),FAST,SLOW)

production-sim-negatives: production-sim-zero-flip production-sim-timed-flip production-sim-long-path \
                          production-sim-tied-address production-chain-check-swap production-sdf-entries-planted \
                          production-program-times-planted production-sync-stages-planted

$(PRODUCTION_FLIPPED_PROGRAM): $(PRODUCTION_PROGRAM) tests/production/program_fault.py
	@mkdir -p $(@D)
	$(PROGRAM_FAULT) $< $@ $(if $(PRODUCTION_FLIP_SEGMENT),--segment $(PRODUCTION_FLIP_SEGMENT)) > $(@D)/flipped.txt
	@cat $(@D)/flipped.txt

production-sim-zero-flip: $(PRODUCTION_FLIPPED_PROGRAM) $(PRODUCTION_NETLIST)
	$(call production_zero_run,$(PRODUCTION_FLIPPED_PROGRAM),$(PRODUCTION_NETLIST),$(PRODUCTION_SIM_DIR)/zero_flip/program.log)
	@grep -E '^(mismatch|FIGURE exit)' $(PRODUCTION_SIM_DIR)/zero_flip/program.log || true
	@grep -q '^FIGURE exit 1$$' $(PRODUCTION_SIM_DIR)/zero_flip/program.log && grep -q 'PROGRAM FAIL: 1 mismatches$$' $(PRODUCTION_SIM_DIR)/zero_flip/program.log \
	    || { tail -20 $(PRODUCTION_SIM_DIR)/zero_flip/program.log; echo "FAIL: not failed on the flipped bit alone"; exit 1; }
	@echo "PASS: the flipped program fails on one bit"

production-sim-timed-flip: $(PRODUCTION_FLIPPED_PROGRAM) $(PRODUCTION_NETLIST) $(PRODUCTION_$(PRODUCTION_UPPER_CORNER)_SDF)
	$(call production_timed_run,$(PRODUCTION_FLIPPED_PROGRAM),$(PRODUCTION_NETLIST),$(PRODUCTION_$(PRODUCTION_UPPER_CORNER)_SDF),$(PRODUCTION_UPPER_CORNER),$(PRODUCTION_SIM_DIR)/$(PRODUCTION_FLIP_CORNER)_flip)
	@grep -E '^(mismatch|FIGURE exit|FIGURE violations)' $(PRODUCTION_SIM_DIR)/$(PRODUCTION_FLIP_CORNER)_flip/program.log || true
	@grep -q '^FIGURE exit 1$$' $(PRODUCTION_SIM_DIR)/$(PRODUCTION_FLIP_CORNER)_flip/program.log \
	    && grep -q 'PROGRAM FAIL: 1 mismatches$$' $(PRODUCTION_SIM_DIR)/$(PRODUCTION_FLIP_CORNER)_flip/program.log \
	    && grep -q '^FIGURE violations 0$$' $(PRODUCTION_SIM_DIR)/$(PRODUCTION_FLIP_CORNER)_flip/program.log \
	    || { tail -20 $(PRODUCTION_SIM_DIR)/$(PRODUCTION_FLIP_CORNER)_flip/program.log; echo "FAIL: not failed on the flipped bit alone"; exit 1; }
	@echo "PASS: the flipped program fails on one bit at the $(PRODUCTION_FLIP_CORNER) corner"

production-sim-long-path: $(PRODUCTION_PROGRAM) $(PRODUCTION_NETLIST) $(PRODUCTION_SLOW_SDF) $(PRODUCTION_CHAINS)
	@mkdir -p $(PRODUCTION_FAULT_DIR)
	$(SDF_FAULT) $(PRODUCTION_SLOW_SDF) $(PRODUCTION_FAULT_DIR)/long_path.sdf --chains $(PRODUCTION_CHAINS) \
	    --chain $(PRODUCTION_LONG_CHAIN) --position $(PRODUCTION_LONG_POSITION) --add $(PRODUCTION_LONG_ADD) > $(PRODUCTION_FAULT_DIR)/long_path.txt
	@cat $(PRODUCTION_FAULT_DIR)/long_path.txt
	$(call production_timed_run,$(PRODUCTION_PROGRAM),$(PRODUCTION_NETLIST),$(PRODUCTION_FAULT_DIR)/long_path.sdf,SLOW,$(PRODUCTION_SIM_DIR)/long_path)
	@grep -E '^(mismatch|FIGURE)' $(PRODUCTION_SIM_DIR)/long_path/program.log || true
	@flop=$$(sed -n 's/^long-path: chain [0-9]* position [0-9]* //p' $(PRODUCTION_FAULT_DIR)/long_path.txt); \
	grep -q -E '^FIGURE pin out_port\[$(PRODUCTION_LONG_CHAIN)\]  mismatches [1-9]' $(PRODUCTION_SIM_DIR)/long_path/program.log \
	    || grep -q -F "dut.$$flop" $(PRODUCTION_SIM_DIR)/long_path/violations.txt \
	    || { tail -20 $(PRODUCTION_SIM_DIR)/long_path/program.log; echo "FAIL: no mismatch at out_port[$(PRODUCTION_LONG_CHAIN)] and no violation at the flop"; exit 1; }
	@echo "PASS: the lengthened path fails"

production-sim-tied-address: $(PRODUCTION_PROGRAM) $(PRODUCTION_NETLIST)
	@mkdir -p $(PRODUCTION_FAULT_DIR)
	$(NETLIST_FAULT) tied-pin $(PRODUCTION_NETLIST) $(PRODUCTION_FAULT_DIR)/tied_address.v \
	    --instance $(PRODUCTION_TIED_INSTANCE) --pin "$(PRODUCTION_TIED_PIN)" --value $(PRODUCTION_TIED_VALUE)
	$(call production_zero_run,$(PRODUCTION_PROGRAM),$(PRODUCTION_FAULT_DIR)/tied_address.v,$(PRODUCTION_SIM_DIR)/tied_address/program.log)
	@grep -E '^(mismatch|FIGURE)' $(PRODUCTION_SIM_DIR)/tied_address/program.log || true
	@grep -q '^FIGURE exit 1$$' $(PRODUCTION_SIM_DIR)/tied_address/program.log \
	    && grep -q -E '^FIGURE segment functional .* mismatches [1-9]' $(PRODUCTION_SIM_DIR)/tied_address/program.log \
	    || { tail -20 $(PRODUCTION_SIM_DIR)/tied_address/program.log; echo "FAIL: the functional part did not fail"; exit 1; }
	@echo "PASS: the functional part fails on the tied address"

production-chain-check-swap: $(PRODUCTION_CHAINS) $(PRODUCTION_NETLIST)
	@mkdir -p $(PRODUCTION_FAULT_DIR)
	awk -v chain=$(PRODUCTION_SWAP_CHAIN) -v first=$(word 1,$(PRODUCTION_SWAP_POSITIONS)) -v second=$(word 2,$(PRODUCTION_SWAP_POSITIONS)) \
	    'NR == FNR { if ($$1 == chain && $$2 == first) a = $$4; if ($$1 == chain && $$2 == second) b = $$4; next } \
	     $$1 == chain && $$2 == first { $$4 = b } $$1 == chain && $$2 == second { $$4 = a } { print } \
	     END { if (a == "" || b == "") exit 1 }' \
	    $(PRODUCTION_CHAINS) $(PRODUCTION_CHAINS) > $(PRODUCTION_FAULT_DIR)/chains_swapped.txt
	@diff $(PRODUCTION_CHAINS) $(PRODUCTION_FAULT_DIR)/chains_swapped.txt || true
	$(call production_chain_run,$(PRODUCTION_FAULT_DIR)/chains_swapped.txt,$(PRODUCTION_SIM_DIR)/chains_swapped)
	@grep -E '^(mismatch|compared|FIGURE)' $(PRODUCTION_SIM_DIR)/chains_swapped/chain_check.log || true
	@grep -q '^FIGURE exit 1$$' $(PRODUCTION_SIM_DIR)/chains_swapped/chain_check.log \
	    && grep -q -E 'CHAIN CHECK FAIL: [0-9]+ mismatches' $(PRODUCTION_SIM_DIR)/chains_swapped/chain_check.log \
	    || { tail -20 $(PRODUCTION_SIM_DIR)/chains_swapped/chain_check.log; echo "FAIL: not failed on a mismatch"; exit 1; }
	@echo "PASS: the swapped description fails"

# One more interconnect entry left unapplied in the slow run's log, and a
# list without the bond pads, must each be refused
production-sdf-entries-planted: production-sdf-entries
	@mkdir -p $(PRODUCTION_FAULT_DIR)
	awk '$$1 == "FIGURE" && $$2 == "sdf" && $$3 == "interconnect" { $$6 = $$6 - 1 } { print }' \
	    $(PRODUCTION_SIM_DIR)/slow_entries/program.log > $(PRODUCTION_FAULT_DIR)/sdf_entries.log
	grep -v '^interconnect *load-without-function *bondpad_70x70 ' $(PRODUCTION_SDF_LIST) > $(PRODUCTION_FAULT_DIR)/sdf_unapplied.txt
	! $(SDF_ENTRIES) check --trace $(PRODUCTION_SIM_DIR)/slow_entries/sdf_trace.txt --list $(PRODUCTION_SDF_LIST) \
	    --log $(PRODUCTION_FAULT_DIR)/sdf_entries.log
	! $(SDF_ENTRIES) check --trace $(PRODUCTION_SIM_DIR)/slow_entries/sdf_trace.txt --list $(PRODUCTION_FAULT_DIR)/sdf_unapplied.txt \
	    --log $(PRODUCTION_SIM_DIR)/slow_entries/program.log
	@echo "PASS: an unapplied entry outside the list is refused, in the log and in the trace"

# spi_mosi changed 1 ns before the spi_sck fall that captures it
production-program-times-planted: $(PRODUCTION_PROGRAM) $(PRODUCTION_SLOW_SPEF) $(PRODUCTION_FAST_SPEF) flow/program_times.tcl
	@mkdir -p $(PRODUCTION_FAULT_DIR)
	awk '/^(V|R|segment) / { exit } $$1 == "timing" { set = $$2 } set == "scan" && $$1 == "strobe" { print "  nrz spi_mosi 29" } { print }' \
	    $(PRODUCTION_PROGRAM) > $(PRODUCTION_FAULT_DIR)/late_mosi.pvec
	$(call production_times_run,$(PRODUCTION_FAULT_DIR)/late_mosi.pvec,$(PRODUCTION_FAULT_DIR)/late_mosi.rpt,$(PRODUCTION_FAULT_DIR)/late_mosi.log)
	@grep -q '^FIGURE exit 1$$' $(PRODUCTION_FAULT_DIR)/late_mosi.log && grep -q '^PROGRAM TIMES FAIL: spi_mosi .* setup' $(PRODUCTION_FAULT_DIR)/late_mosi.log \
	    || { tail -20 $(PRODUCTION_FAULT_DIR)/late_mosi.log; echo "FAIL: the late spi_mosi was not refused"; exit 1; }
	@echo "PASS: spi_mosi 1 ns before the capturing fall is refused"

# The committed list against the netlist, without a timed run
production-sync-stages: $(PRODUCTION_NETLIST)
	@mkdir -p $(PRODUCTION_SIM_DIR)/sync_stages
	$(PRODUCTION_SYNC_STAGES) --netlist $(PRODUCTION_NETLIST) --output $(PRODUCTION_SIM_DIR)/sync_stages \
	    --list $(PRODUCTION_SIM_DIR)/sync_stages/sync_stages.txt
	@cat $(PRODUCTION_SIM_DIR)/sync_stages/sync_stages.txt

# A list of first stages without the TAP's must be refused
production-sync-stages-planted: $(PRODUCTION_NETLIST)
	@mkdir -p $(PRODUCTION_FAULT_DIR)/sync_stages
	grep -v 'u_tap\.u_done_sync' $(PRODUCTION_FIRST_STAGES) > $(PRODUCTION_FAULT_DIR)/sync_first_stages.txt
	! $(PRODUCTION_SYNC_STAGES) --expected $(PRODUCTION_FAULT_DIR)/sync_first_stages.txt --netlist $(PRODUCTION_NETLIST) \
	    --output $(PRODUCTION_FAULT_DIR)/sync_stages --list $(PRODUCTION_FAULT_DIR)/sync_stages/sync_stages.txt
	@echo "PASS: a first stage outside the list is refused"

