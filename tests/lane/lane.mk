# Lane-level runs: lane-bench builds the bench, lane-sweep runs the sweep cases through it, and
# lane-random runs random update streams through it against the model.

PYTHON      ?= python3
BUILD       ?= build
LANE_DIR    := tests/lane
LANE_BUILD  := $(BUILD)/lane
LANE_BINARY := $(LANE_BUILD)/bench/Vlane_bench
LANE_RTL    := rtl/common/desc_pkg.sv $(wildcard rtl/lane/*.sv)
LANE_JOBS   ?= 4

.PHONY: lane-bench lane-sweep lane-random

lane-bench: $(LANE_BINARY)

$(LANE_BINARY): $(LANE_RTL) $(LANE_DIR)/lane_bench.sv $(LANE_DIR)/lane.mk
	mkdir -p $(LANE_BUILD)/bench
	verilator --binary -O3 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lane_bench --Mdir $(LANE_BUILD)/bench -o Vlane_bench -CFLAGS -O2 \
	  $(LANE_RTL) $(LANE_DIR)/lane_bench.sv > $(LANE_BUILD)/bench.log 2>&1 || { tail -30 $(LANE_BUILD)/bench.log; exit 1; }

lane-sweep: $(LANE_BINARY)
	$(PYTHON) $(LANE_DIR)/sweep.py --binary $(LANE_BINARY) --out $(LANE_BUILD)/sweep --jobs $(LANE_JOBS)

lane-random: $(LANE_BINARY)
	$(PYTHON) $(LANE_DIR)/random_streams.py --binary $(LANE_BINARY) --out $(LANE_BUILD)/random --seeds 240 --jobs $(LANE_JOBS)
