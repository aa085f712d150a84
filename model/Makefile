HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(HERE)../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4

MODELS := exchange ring ring_pipeline

.PHONY: model cases
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%)
	@status=0; \
	for m in $(MODELS); do \
	  $(BUILD)/$$m > $(BUILD)/$$m.log 2>&1; rc=$$?; \
	  verdict=$$(grep -A2 '^Status:' $(BUILD)/$$m.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  size=$$(grep -E 'states, .* rules fired' $(BUILD)/$$m.log | sed 's/^[[:space:]]*//'); \
	  echo "$$m: $${verdict:-no verdict} ($$size)"; \
	  if [ $$rc -ne 0 ]; then \
	    grep -A2 'error trace for' $(BUILD)/$$m.log | tail -1; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(BUILD)/%.c: $(HERE)%.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --quiet --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# each case replays an earlier or a broken rule in its model and must end in
# the verdict its file records
CASES := $(notdir $(basename $(wildcard $(HERE)cases/*.txt)))

cases: $(CASES:%=$(BUILD)/cases/%.checked)

$(BUILD)/cases/%.checked: $(HERE)cases/%.txt $(wildcard $(HERE)*.m)
	@mkdir -p $(BUILD)/cases
	@model=$$(sed -n 's/^Model: //p' $<); \
	edit=$$(sed -n 's/^Rule change: //p' $<); \
	verdict=$$(sed -n 's/^Verdict: //p' $<); \
	options=$$(sed -n 's/^Checker options: //p' $<); \
	sed "$$edit" $(HERE)$$model.m > $(BUILD)/cases/$*.m; \
	$(RUMUR) --threads $(THREADS) --quiet $$options --output $(BUILD)/cases/$*.c $(BUILD)/cases/$*.m; \
	$(CC) -O2 -mcx16 -o $(BUILD)/cases/$* $(BUILD)/cases/$*.c -lpthread; \
	if $(BUILD)/cases/$* > $(BUILD)/cases/$*.log 2>&1; then \
	  echo "$*: passed, expected: $$verdict"; exit 1; \
	fi; \
	found=$$(grep -A2 'error trace for' $(BUILD)/cases/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	found=$${found:-$$(grep -o 'liveness property ".*" violated' $(BUILD)/cases/$*.log)}; \
	if [ "$$found" != "$$verdict" ]; then \
	  echo "$*: $${found:-no verdict}, expected: $$verdict"; exit 1; \
	fi; \
	echo "$*: $$found, as recorded"; \
	touch $@
