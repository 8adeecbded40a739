# ============================================================================
# Makefile      Protocol and copy engine models, checked with rumur
# ============================================================================

BUILD   ?= ../build/voter/model
THREADS ?= 4

RUMUR  := rumur --threads $(THREADS) --deadlock-detection stuck
CC     := gcc
CFLAGS := -O2 -mcx16

MODELS := protocol protocol_second_fault copy_engine

.PHONY: model clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

# ----------------------------------------------------------------------------
# Sources: the second-fault run is the protocol model with two faults allowed
# ----------------------------------------------------------------------------

$(BUILD)/protocol.m: protocol.m | $(BUILD)
	cp $< $@

$(BUILD)/protocol_second_fault.m: protocol.m | $(BUILD)
	sed 's/^  MAX_OUTSTANDING : 1;/  MAX_OUTSTANDING : 2;/' $< > $@

$(BUILD)/copy_engine.m: copy_engine.m | $(BUILD)
	cp $< $@

# ----------------------------------------------------------------------------
# Verifiers and runs
# ----------------------------------------------------------------------------

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	@echo "model $*"
	@$< > $@.running 2>&1; status=$$?; \
	  sed -n '/^Status:/,$$p' $@.running | grep -v '^$$'; \
	  if [ $$status -ne 0 ]; then grep -A2 'error trace for' $@.running; exit 1; fi
	@mv $@.running $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
