PYTHON       ?= python3
BUILD        ?= build
EXPR_DIR     := tests/expr
EXPR_BUILD   ?= $(BUILD)/expr
EXPR_BINARY  := $(EXPR_BUILD)/bench/Vexpr_bench
EXPR_RTL     ?= rtl/common/desc_pkg.sv $(wildcard rtl/expr/*.sv) rtl/lane/lane_hash.sv rtl/lane/lane_chain.sv
EXPR_VECTORS := tests/cases/expr/vectors.txt
EXPR_JOBS    ?= 4

.PHONY: expr-bench expr-vectors

$(EXPR_BINARY): $(EXPR_RTL) $(EXPR_DIR)/expr_bench.sv $(EXPR_DIR)/expr.mk
	mkdir -p $(EXPR_BUILD)/bench
	verilator --binary -O3 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	  --top-module expr_bench --Mdir $(EXPR_BUILD)/bench -o Vexpr_bench -CFLAGS -O2 --build-jobs $(EXPR_JOBS) \
	  $(EXPR_RTL) $(EXPR_DIR)/expr_bench.sv > $(EXPR_BUILD)/bench.log 2>&1 || { tail -30 $(EXPR_BUILD)/bench.log; exit 1; }

expr-bench: $(EXPR_BINARY)
	$(EXPR_BINARY) +vectors=$(EXPR_VECTORS) $(if $(SEED),+seed=$(SEED)) > $(EXPR_BUILD)/run.log 2>&1; \
	  status=$$?; tail -n 25 $(EXPR_BUILD)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^EXPR BENCH PASS" $(EXPR_BUILD)/run.log; then exit 1; fi

expr-vectors:
	$(PYTHON) $(EXPR_DIR)/vectors.py --out $(EXPR_VECTORS)
