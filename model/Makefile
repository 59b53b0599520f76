SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
BUILD ?= ../build/model

RUNS := ingress_markers ingress_resets pattern_bank pattern_bank_undefined pattern_bank_any_polarity

.PHONY: all clean
.SECONDARY:

all: $(RUNS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# MODEL SOURCES
# The ingress runs once with marker faults and once with lane resets, to keep each run short.
$(BUILD)/ingress_markers.m: ingress.m | $(BUILD)
	sed 's/^  RESET_FAULTS: true;/  RESET_FAULTS: false;/' $< > $@
	grep -q '^  RESET_FAULTS: false;' $@

$(BUILD)/ingress_resets.m: ingress.m | $(BUILD)
	sed 's/^  MARKER_FAULTS: true;/  MARKER_FAULTS: false;/' $< > $@
	grep -q '^  MARKER_FAULTS: false;' $@

$(BUILD)/pattern_bank.m: pattern_bank.m | $(BUILD)
	cp $< $@

$(BUILD)/pattern_bank_undefined.m: pattern_bank.m | $(BUILD)
	sed 's/^  OLD_WORD: true;/  OLD_WORD: false;/' $< > $@
	grep -q '^  OLD_WORD: false;' $@

$(BUILD)/pattern_bank_any_polarity.m: pattern_bank.m | $(BUILD)
	sed 's/^  ALTERNATING: true;/  ALTERNATING: false;/' $< > $@
	grep -q '^  ALTERNATING: false;' $@

# VERIFIERS
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(RUNS:%=$(BUILD)/%): $(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# RUNS
# The verifier exits non-zero on a failed check or a deadlock, and timeout on the limit.
$(BUILD)/%.log: $(BUILD)/%
	rm -f $@
	status=0; timeout $(LIMIT) $< --colour off > $@.part || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: ran past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then sed -n '/error trace/,$$p' $@.part; echo "$*: failed"; exit 1; fi
	mv $@.part $@
	@echo "$*: $$(grep -E 'states, .* rules fired' $@ | sed 's/^[[:space:]]*//')"

clean:
	rm -rf $(BUILD)
