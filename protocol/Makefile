# Merge-table protocol models

BUILD ?= ../build/protocol
THREADS ?= 4
RUMUR ?= rumur
CC = gcc
CFLAGS = -O2 -mcx16 -pthread
TIME_LIMIT = 300

MODELS = merge_messages merge_pipeline
FAULTS = merge_messages.KEEP_ON_JOIN \
         merge_messages.CANCEL_OUTSTANDING \
         merge_messages.CANCEL_FREED \
         merge_pipeline.KEEP_ON_MATCH \
         merge_pipeline.CANCEL_OUTSTANDING \
         merge_pipeline.CANCEL_FREED \
         merge_pipeline.CLEAR_ON_FILL

.PHONY: all faults clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

faults: $(FAULTS:%=$(BUILD)/fault/%.log)

$(BUILD) $(BUILD)/fault:
	mkdir -p $@

# generate a fault variant by turning one switch off
$(BUILD)/fault/%.m: | $(BUILD)/fault
	sed 's/^  $(subst .,,$(suffix $*)): true;/  $(subst .,,$(suffix $*)): false;/' $(basename $*).m > $@
	grep -q '^  $(subst .,,$(suffix $*)): false;' $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --colour off --output $@ $<

$(BUILD)/fault/%.c: $(BUILD)/fault/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --colour off --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# the design must pass within the time limit
$(BUILD)/%.log: $(BUILD)/%.bin
	@echo "checking $*"
	@timeout $(TIME_LIMIT) $< > $@.run 2>&1 ; status=$$? ; \
	  tail -4 $@.run ; \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $@.run ; then mv $@.run $@ ; \
	  else echo "FAIL: $* (exit $$status)" ; exit 1 ; fi

# each fault variant must give a counterexample
$(BUILD)/fault/%.log: $(BUILD)/fault/%.bin
	@echo "checking that fault $* is found"
	@timeout $(TIME_LIMIT) $< > $@.run 2>&1 ; status=$$? ; \
	  grep -A2 'error trace for the error' $@.run | grep -v '^\s*$$' | tail -1 ; \
	  if [ $$status -eq 1 ] && grep -q 'error(s) found' $@.run ; then mv $@.run $@ ; \
	  else echo "FAIL: $* gave no counterexample (exit $$status)" ; exit 1 ; fi

clean:
	rm -rf $(BUILD)
