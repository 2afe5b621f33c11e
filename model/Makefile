# Protocol models, checked with rumur

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(MODEL_DIR)/../build/model)

RUMUR ?= rumur
CHECKER_CC ?= gcc
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off
CHECKER_CFLAGS := -std=gnu11 -O2 -mcx16

MODELS := messages admission

# Each variant turns over one switch of a model and must then fail on the
# property named here, so that its counterexample stays reproducible.
VARIANTS := keep_old_cells no_raise_refresh spec_pointer
keep_old_cells_SOURCE := messages
keep_old_cells_SWITCH := DISCARD_OLD_CELLS
keep_old_cells_EXPECT := invariant "cells within bound" failed
no_raise_refresh_SOURCE := messages
no_raise_refresh_SWITCH := REFRESH_ON_RAISE
no_raise_refresh_EXPECT := deadlock
spec_pointer_SOURCE := admission
spec_pointer_SWITCH := HOLD_POINTER_ON_MASK
spec_pointer_EXPECT := destination starved

.PHONY: all variants clean $(MODELS) $(VARIANTS)
.SECONDARY:

all: $(MODELS) variants

variants: $(VARIANTS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: $(MODEL_DIR)/%.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%_variant.c: $(MODEL_DIR)/messages.m $(MODEL_DIR)/admission.m | $(BUILD)
	sed 's/^\( *$($*_SWITCH):\) true;/\1 false;/' $(MODEL_DIR)/$($*_SOURCE).m > $(BUILD)/$*_variant.m
	grep -q '$($*_SWITCH): false;' $(BUILD)/$*_variant.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $(BUILD)/$*_variant.m

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CHECKER_CC) $(CHECKER_CFLAGS) -o $@ $< -lpthread

$(MODELS): %: $(BUILD)/%.checker
	@echo "checking $*"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: ran past $(TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  grep -E 'failed|deadlock|error' $(BUILD)/$*.log | head -5; \
	  echo "$*: FAILED, trace in $(BUILD)/$*.log"; exit 1; \
	fi
	@echo "$*: no error,$$(grep -E '^\s+[0-9]+ states' $(BUILD)/$*.log)"

$(VARIANTS): %: $(BUILD)/%_variant.checker
	@echo "checking $* (must fail)"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*_variant.log || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: ran past $(TIME_LIMIT) s"; exit 1; \
	elif [ $$status -eq 0 ]; then \
	  echo "$*: no counterexample found"; exit 1; \
	elif ! grep -q '$($*_EXPECT)' $(BUILD)/$*_variant.log; then \
	  grep -E 'failed|deadlock|error' $(BUILD)/$*_variant.log | head -5; \
	  echo "$*: failed on another property"; exit 1; \
	fi
	@echo "$*: $($*_EXPECT) as expected, trace in $(BUILD)/$*_variant.log"

clean:
	rm -rf $(BUILD)
