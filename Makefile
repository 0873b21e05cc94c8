# Build and test entry points. Results go to build/, which may be a link.

PYTHON ?= python3
BUILD  ?= build
export PYTHONPATH := $(CURDIR)/sw
export TMPDIR ?= /tmp

.PHONY: test pytest pinout model cases clean mutants mutant-check-rtl mutant-check-constraints

include syn/flow.mk
include tests/tb/tb.mk
include tests/lane/lane.mk
include tests/expr/expr.mk
include tests/parse/parse.mk
include tests/ctrl/stats.mk
include tests/mdio/mdio.mk
include tests/flash/flash.mk
include tests/link/link.mk
include tests/release/release.mk
include tests/rate/rate.mk

# CI TEST
# Synthesis is the longest step, so it starts first with the device packing behind it, and the
# rest runs beside them. Place, route and the bitstream (make pack-check) stay out of the test
# until the whole chip routes in well under an hour.
test:
	mkdir -p $(BUILD); $(MAKE) --no-print-directory device-pack > $(BUILD)/test-synth.log 2>&1 & synth=$$!; \
	  $(MAKE) --no-print-directory pytest pinout lint expr-bench parse-bench stats-bench mdio-bench \
	    flash-bench tb-smoke mutants link-cause-bench; status=$$?; \
	  wait $$synth; synth_status=$$?; tail -n 24 $(BUILD)/test-synth.log; \
	  if [ $$synth_status -ne 0 ]; then echo "synthesis or device packing failed"; exit 1; fi; \
	  exit $$status

# PLANTED BUGS
MUTANT_CASES = q1_four_links dr1_overflow crc_abort bank_collide

mutants:
	$(PYTHON) scripts/plant_bugs.py run --jobs 3

mutant-check-rtl: lint tb-build
	$(PYTHON) tests/tb/run_case.py --binary $(TB_BINARY) --out $(BUILD)/tb/runs --jobs 4 $(MUTANT_CASES)

mutant-check-constraints: pinout

pytest:
	$(PYTHON) -m pytest -q -p no:cacheprovider sw/tests tests/pinout tests/signoff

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
