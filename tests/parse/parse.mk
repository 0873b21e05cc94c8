PYTHON        ?= python3
BUILD         ?= build
PARSE_DIR     := tests/parse
PARSE_BUILD   ?= $(BUILD)/parse
PARSE_BINARY  := $(PARSE_BUILD)/bench/Vparse_bench
PARSE_RTL     ?= rtl/common/desc_pkg.sv rtl/parse/row_parser.sv
PARSE_VECTORS := tests/cases/parse/vectors.txt
PARSE_JOBS    ?= 4

.PHONY: parse-bench parse-vectors

$(PARSE_BINARY): $(PARSE_RTL) $(PARSE_DIR)/parse_bench.sv $(PARSE_DIR)/parse.mk
	mkdir -p $(PARSE_BUILD)/bench
	verilator --binary -O3 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	  --top-module parse_bench --Mdir $(PARSE_BUILD)/bench -o Vparse_bench -CFLAGS -O2 --build-jobs $(PARSE_JOBS) \
	  $(PARSE_RTL) $(PARSE_DIR)/parse_bench.sv > $(PARSE_BUILD)/bench.log 2>&1 || { tail -30 $(PARSE_BUILD)/bench.log; exit 1; }

parse-bench: $(PARSE_BINARY)
	$(PARSE_BINARY) +vectors=$(PARSE_VECTORS) $(if $(SEED),+seed=$(SEED)) > $(PARSE_BUILD)/run.log 2>&1; \
	  status=$$?; tail -n 25 $(PARSE_BUILD)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PARSE BENCH PASS" $(PARSE_BUILD)/run.log; then exit 1; fi

parse-vectors:
	$(PYTHON) $(PARSE_DIR)/vectors.py --out $(PARSE_VECTORS)
