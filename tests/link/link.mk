LINK_DIR    := tests/link
LINK_BUILD  ?= $(BUILD)/link
LINK_BENCH  := $(LINK_BUILD)/link_cause_bench.vvp
LINK_RTL    ?= rtl/common/sync_bit.sv rtl/link/link_control.sv

.PHONY: link-cause-bench

$(LINK_BENCH): $(LINK_RTL) $(LINK_DIR)/link_cause_bench.sv $(LINK_DIR)/link.mk
	mkdir -p $(LINK_BUILD)
	iverilog -g2012 -s link_cause_bench -o $@ $(LINK_RTL) $(LINK_DIR)/link_cause_bench.sv \
	  > $(LINK_BUILD)/compile.log 2>&1 || { tail -30 $(LINK_BUILD)/compile.log; exit 1; }

# Every failing run is printed, each with its cause, phase and delays.
link-cause-bench: $(LINK_BENCH)
	vvp -n $(LINK_BENCH) > $(LINK_BUILD)/run.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|LINK CAUSE BENCH)' $(LINK_BUILD)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^LINK CAUSE BENCH PASS" $(LINK_BUILD)/run.log; then exit 1; fi
