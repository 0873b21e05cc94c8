# Build and test entry points. Results go to build/, which may be a link.

PYTHON ?= python3
BUILD  ?= build
export PYTHONPATH := $(CURDIR)/sw
export TMPDIR ?= /tmp

.PHONY: test pytest pinout model cases clean

include syn/flow.mk
include tests/tb/tb.mk

# CI TEST
test: pytest

pytest:
	$(PYTHON) -m pytest -q -p no:cacheprovider sw/tests tests/pinout

pinout:
	$(PYTHON) scripts/check_pinout.py constraints/chilkoot.lpf

cases:
	$(PYTHON) -m chilkoot.workload --out tests/cases

# MODEL CHECKING
RUMUR_CFLAGS = -O2 -mcx16 -std=gnu11
MURPHI_MODELS = drain lane

model: $(foreach m,$(MURPHI_MODELS),$(BUILD)/murphi/$(m).result)

$(BUILD)/murphi/%.result: model/murphi/%.m
	mkdir -p $(BUILD)/murphi
	rumur --deadlock-detection stuck --output $(BUILD)/murphi/$*.c $<
	gcc $(RUMUR_CFLAGS) -o $(BUILD)/murphi/$* $(BUILD)/murphi/$*.c -lpthread
	timeout 300 $(BUILD)/murphi/$* > $(BUILD)/murphi/$*.log 2>&1; \
	  status=$$?; tail -5 $(BUILD)/murphi/$*.log; \
	  if [ $$status -ne 0 ]; then echo "model $* failed (exit $$status)"; exit 1; fi
	grep -q "No error found" $(BUILD)/murphi/$*.log
	cp $(BUILD)/murphi/$*.log $@

clean:
	rm -rf $(BUILD)/*
