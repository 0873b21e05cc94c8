# Lint, synthesis, place and route, packing and out-of-context timing. Each stage keeps a stamp
# holding the SHA-256 of its inputs, tools and settings, and runs again only when that changes.

.PHONY: lint synth area device-pack crossing-structure pnr pack pack-check signoff ooc FORCE

SEED        ?= 1
RTL_LIST    := syn/rtl.f
RTL_FILES   := $(addprefix syn/,$(shell grep -v '^\s*\(#\|$$\)' $(RTL_LIST)))
SIM_MODELS  := rtl/sim/ecp5_io_models.sv rtl/sim/ecp5_misc_models.sv
LPF         := constraints/chilkoot.lpf
PNR_HOOKS   := syn/eclk_unhook.py syn/pre_place.py syn/eclk_place.py syn/floorplan.py

# synth.ys names its outputs under build/, so the flow keeps to that folder.
ifneq ($(abspath $(BUILD)),$(abspath build))
$(error the implementation flow writes under build/, not $(BUILD))
endif

# Rewrite the stamp $@ only when the hash of the files $(1) and the text $(2) changes. A missing
# input stops the stage here. The scratch files carry the shell's PID because the seeds of the
# sign-off run check the same stamps at once.
define stamp
	@mkdir -p $(@D)
	@scratch=$@.$$$$; \
	  if ! sha256sum $(1) > $$scratch.files; then rm -f $$scratch.files; exit 1; fi; \
	  { echo '$(2)'; cat $$scratch.files; } | sha256sum > $$scratch.new; rm -f $$scratch.files; \
	  if cmp -s $$scratch.new $@; then rm -f $$scratch.new; else mv $$scratch.new $@; fi
endef

FORCE:

# LINT
LINT_FLAGS := --lint-only -Wall --timing --timescale 1ns/1ps +define+SIMULATION --top-module chilkoot_top

lint: build/lint/lint.done

build/lint/inputs.sha256: FORCE
	$(call stamp,$(RTL_LIST) $(RTL_FILES) $(SIM_MODELS) syn/lint.vlt,$(shell verilator --version) $(LINT_FLAGS))

build/lint/lint.done: build/lint/inputs.sha256
	verilator $(LINT_FLAGS) syn/lint.vlt -F $(RTL_LIST) $(SIM_MODELS) > build/lint/lint.log 2>&1; \
	  status=$$?; grep -v '^ ' build/lint/lint.log; exit $$status
	cp $< $@

# SYNTHESIS
YOSYS_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
YOSYS_MODELS := $(shell yosys-config --datdir)/ecp5/cells_sim.v

synth: build/syn/chilkoot.json

build/syn/inputs.sha256: FORCE
	$(call stamp,$(RTL_LIST) $(RTL_FILES) syn/synth.ys $(YOSYS_CELLS) $(YOSYS_MODELS),$(shell yosys -V))

build/syn/chilkoot.json: build/syn/inputs.sha256
	echo $(YOSYS_CELLS) > build/syn/ecp5_cells.f
	yosys -q -l build/syn/synth.log -s syn/synth.ys
	grep -A40 '=== chilkoot_top ===' build/syn/utilization.txt | grep -E 'LUT4|CCU2C|TRELLIS_FF|DP16KD|MULT18X18D'

# AREA BY UNIT
# The same synthesis without flattening, so each budget-table unit is counted on its own. The
# figures differ slightly from the flat netlist's, which optimizes across unit boundaries.
area: build/area/area.md

build/area/inputs.sha256: FORCE
	$(call stamp,$(RTL_LIST) $(RTL_FILES) syn/area.ys scripts/area_by_unit.py $(YOSYS_CELLS) $(YOSYS_MODELS),$(shell yosys -V))

build/area/area.md: build/area/inputs.sha256
	mkdir -p build/syn; echo $(YOSYS_CELLS) > build/syn/ecp5_cells.f
	yosys -q -l build/area/synth.log -s syn/area.ys
	$(PYTHON) scripts/area_by_unit.py build/area/chilkoot_hier.json > $@.new && mv $@.new $@
	cat $@

# DEVICE PACKING
# nextpnr's packer maps the synthesized chip onto the device's cells under the frozen constraints,
# and the summary judges the utilization. It takes under a minute, so CI runs it in place of the
# routed bitstream, which needs the whole place and route.
DEVICE_FLAGS := --85k --package CABGA554 --speed 7 --lpf $(LPF) --pre-pack syn/eclk_unhook.py
PACKED       := build/packed

device-pack: $(PACKED)/report.json

$(PACKED)/inputs.sha256: FORCE
	$(call stamp,build/syn/chilkoot.json $(LPF) syn/eclk_unhook.py scripts/pnr_summary.py,$(shell nextpnr-ecp5 --version 2>&1) $(DEVICE_FLAGS) --write)

$(PACKED)/report.json: build/syn/chilkoot.json $(PACKED)/inputs.sha256
	rm -f $@ $(PACKED)/report.pending.json $(PACKED)/packed.json
	nextpnr-ecp5 $(DEVICE_FLAGS) --pack-only --json build/syn/chilkoot.json --write $(PACKED)/packed.json \
	  --report $(PACKED)/report.pending.json -l $(PACKED)/pnr.log > $(PACKED)/pnr.out 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(PACKED)/pnr.log; echo "nextpnr's packer failed (exit $$status)"; exit 1; fi; \
	  python3 scripts/pnr_summary.py --packed --log $(PACKED)/pnr.log $(PACKED)/report.pending.json
	mv $(PACKED)/report.pending.json $@

# CROSSINGS OF THE PACKED CHIP
# Every crossing of the packed netlist is matched with the crossing table, with no delay yet, so a
# crossing that the table lacks or a row that matches nothing shows before any place and route.
CROSSING_TABLE ?= syn/crossings.txt

crossing-structure: $(PACKED)/report.json
	$(PYTHON) scripts/crossings.py $(PACKED)/packed.json --table $(CROSSING_TABLE) \
	  --netlist build/syn/chilkoot.json --paths $(PACKED)/crossings.tsv

# PLACE AND ROUTE
# The static placer spreads the chip evenly over the die and legalizes it since the parser and
# expression units shrank (runs/pnr-route.md); the analytic placer packed it into clusters that
# router2 could not clear. The pre-place hook places the edge clocks and then the block RAMs and
# multipliers of the four links. router2 with its alternate weights kept lowering the overuse
# where its default weights turned back up after seven iterations. Two threads a seed let the four
# seeds of the sign-off share the build machine.
PNR         := build/pnr/seed$(SEED)
PNR_FLAGS   := $(DEVICE_FLAGS) --seed $(SEED) --placer static --router router2 --router2-alt-weights \
               --threads 2 --pre-place syn/pre_place.py --detailed-timing-report

pnr: $(PNR)/report.json

$(PNR)/inputs.sha256: FORCE
	$(call stamp,build/syn/chilkoot.json $(LPF) $(PNR_HOOKS) scripts/pnr_summary.py scripts/crossings.py $(CROSSING_TABLE),$(shell nextpnr-ecp5 --version 2>&1) $(PNR_FLAGS))

# nextpnr reports a missed clock as an error but still writes the routed design, so the run keeps
# the exit status of nextpnr, of the summary and of the crossing check, and the targets below
# judge them. Every file of an earlier run of the seed goes first, so nothing that this run did
# not write can be shown as its result.
# router2 keeps iterating while any wire is overused, so a run that cannot route is stopped after
# PNR_TIME_LIMIT. It then fails without marking the run done, and the next make starts it again.
PNR_TIME_LIMIT ?= 4h

$(PNR)/run.done: build/syn/chilkoot.json $(PNR)/inputs.sha256
	find $(PNR) -mindepth 1 ! -name inputs.sha256 -delete
	timeout $(PNR_TIME_LIMIT) nextpnr-ecp5 $(PNR_FLAGS) --json build/syn/chilkoot.json \
	  --report $(PNR)/report.pending.json --write $(PNR)/routed.json --sdf $(PNR)/chilkoot.sdf \
	  --textcfg $(PNR)/chilkoot.config -l $(PNR)/pnr.log > $(PNR)/pnr.out 2>&1; \
	  status=$$?; echo $$status > $(PNR)/nextpnr.status; \
	  if [ $$status = 124 ]; then echo "nextpnr stopped after $(PNR_TIME_LIMIT) without a routed design"; exit 1; fi
	python3 scripts/pnr_summary.py --log $(PNR)/pnr.log $(PNR)/report.pending.json > $(PNR)/summary.txt; \
	  echo $$? > $(PNR)/summary.status; cat $(PNR)/summary.txt
	python3 scripts/crossings.py $(PNR)/routed.json --table $(CROSSING_TABLE) --netlist build/syn/chilkoot.json \
	  --sdf $(PNR)/chilkoot.sdf --report $(PNR)/report.pending.json --paths $(PNR)/crossings.tsv \
	  > $(PNR)/crossings.txt 2>&1; \
	  echo $$? > $(PNR)/crossings.status; cat $(PNR)/crossings.txt
	cp $(PNR)/inputs.sha256 $@

# Sign-off: every clock met, hold too, with no allow-fail option, and every crossing within its
# bound.
$(PNR)/report.json: $(PNR)/run.done
	@if [ "$$(cat $(PNR)/nextpnr.status)" != 0 ]; then echo "nextpnr failed (exit $$(cat $(PNR)/nextpnr.status)), see $(PNR)/pnr.log"; exit 1; fi
	@if [ "$$(cat $(PNR)/summary.status)" != 0 ]; then echo "timing or report check failed, see $(PNR)/summary.txt"; exit 1; fi
	@if [ "$$(cat $(PNR)/crossings.status)" != 0 ]; then echo "crossing check failed, see $(PNR)/crossings.txt"; exit 1; fi
	cp $(PNR)/report.pending.json $@

# PACKING
pack: $(PNR)/chilkoot.bit

$(PNR)/chilkoot.bit: $(PNR)/report.json
	ecppack --compress $(PNR)/chilkoot.config $@

# CI packs the routed design of seed 1 even when a clock misses its target, because the check is
# that the bitstream can be made. Any error other than a missed clock still fails it.
pack-check: $(PNR)/check.bit

$(PNR)/check.bit: $(PNR)/run.done
	@if [ "$$(cat $(PNR)/summary.status)" = 2 ]; then echo "the place-and-route report is incomplete"; exit 1; fi
	@if grep '^ERROR:' $(PNR)/pnr.log | grep -qv 'Max frequency for clock'; then \
	  grep '^ERROR:' $(PNR)/pnr.log | head -5; exit 1; fi
	@test -s $(PNR)/chilkoot.config || { echo "nextpnr wrote no configuration"; exit 1; }
	ecppack --compress $(PNR)/chilkoot.config $@
	@echo "packed $@ ($$(stat -c %s $@) bytes); timing: $$(grep -c FAIL $(PNR)/summary.txt) clock(s) below target"

# SIGN-OFF
# Four seeds side by side, each started afresh, then the picture and the bitstream of seed 1. The
# committed seed and at least one other must pass every check of make pnr.
SEEDS := 1 2 3 4

signoff: synth
	@for seed in $(SEEDS); do rm -f build/pnr/seed$$seed/run.done build/pnr-seed$$seed.out build/pnr-seed$$seed.status; done
	@pids=""; for seed in $(SEEDS); do \
	  { $(MAKE) --no-print-directory SEED=$$seed build/pnr/seed$$seed/report.json > build/pnr-seed$$seed.out 2>&1; \
	    echo $$? > build/pnr-seed$$seed.status; } & pids="$$pids $$!"; done; \
	  for pid in $$pids; do wait $$pid; done
	@passed=""; for seed in $(SEEDS); do \
	  echo "== seed $$seed"; \
	  if [ -f build/pnr/seed$$seed/run.done ]; then cat build/pnr/seed$$seed/summary.txt build/pnr/seed$$seed/crossings.txt; \
	  else echo "no finished run, see build/pnr-seed$$seed.out"; tail -n 3 build/pnr-seed$$seed.out; fi; \
	  status=$$(cat build/pnr-seed$$seed.status 2>/dev/null || echo missing); \
	  if [ "$$status" = 0 ]; then echo "seed $$seed: PASS"; passed="$$passed $$seed"; \
	  else echo "seed $$seed: FAIL (make exit $$status)"; tail -n 2 build/pnr-seed$$seed.out | head -n 1; fi; \
	  done; \
	  echo "seeds passing every check:$${passed:- none}"; \
	  case " $$passed " in *" 1 "*) ;; *) echo "sign-off failed: the committed seed 1 does not pass"; exit 1;; esac; \
	  if [ "$$(echo $$passed | wc -w)" -lt 2 ]; then echo "sign-off failed: none of seeds 2 to 4 passes"; exit 1; fi
	python3 scripts/placement_png.py build/pnr/seed1/routed.json build/pnr/seed1/placement.png
	$(MAKE) --no-print-directory SEED=1 pack

# OUT OF CONTEXT
# One unit on its own, with every clock port constrained a third above its clock. The crossing
# check takes the rows of the unit, whose two ends both lie inside it.
OOC := build/ooc/$(UNIT)

ooc: $(OOC)/report.json

$(OOC)/inputs.sha256: FORCE
	$(if $(UNIT),,$(error give the unit, as in make ooc UNIT=lane))
	$(call stamp,$(RTL_LIST) $(RTL_FILES) syn/ooc_clocks.py scripts/pnr_summary.py scripts/crossings.py $(CROSSING_TABLE) $(YOSYS_CELLS) $(YOSYS_MODELS),$(UNIT) $(shell yosys -V) $(shell nextpnr-ecp5 --version 2>&1))

$(OOC)/report.json: $(OOC)/inputs.sha256
	find $(OOC) -mindepth 1 ! -name inputs.sha256 -delete
	yosys -q -l $(OOC)/synth.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang $(YOSYS_CELLS) -F $(RTL_LIST) --top $(UNIT); \
	  synth_ecp5 -top $(UNIT) -nowidelut -json $(OOC)/$(UNIT).json; tee -o $(OOC)/utilization.txt stat"
	UNIT=$(UNIT) nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	  --pre-pack syn/ooc_clocks.py --json $(OOC)/$(UNIT).json --report $(OOC)/report.pending.json \
	  --detailed-timing-report --write $(OOC)/routed.json --sdf $(OOC)/$(UNIT).sdf \
	  -l $(OOC)/pnr.log > $(OOC)/pnr.out 2>&1; \
	  status=$$?; \
	  python3 scripts/pnr_summary.py --log $(OOC)/pnr.log --unit $(UNIT) $(OOC)/report.pending.json \
	    > $(OOC)/summary.txt; \
	  summary=$$?; cat $(OOC)/summary.txt; \
	  python3 scripts/crossings.py $(OOC)/routed.json --unit $(UNIT) --table $(CROSSING_TABLE) \
	    --netlist $(OOC)/$(UNIT).json --sdf $(OOC)/$(UNIT).sdf --report $(OOC)/report.pending.json \
	    --paths $(OOC)/crossings.tsv > $(OOC)/crossings.txt 2>&1; \
	  crossings=$$?; cat $(OOC)/crossings.txt; \
	  if [ $$status -ne 0 ]; then echo "nextpnr failed (exit $$status), see $(OOC)/pnr.log"; exit 1; fi; \
	  if [ $$crossings -ne 0 ]; then echo "crossing check failed, see $(OOC)/crossings.txt"; exit 1; fi; \
	  exit $$summary
	mv $(OOC)/report.pending.json $@

# FIELD AND GOLDEN IMAGES
# Both images are packed from the signed-off routed design of one seed, with the packer settings
# of the specification (Configuration flash and field update). The target never starts a place
# and route itself, because that takes hours, so a seed without a signed-off run stops here.
# ecppack reads the USERCODE in decimal only: 1128811334 is 0x43484B46 ("CHKF") and 1128811335
# is 0x43484B47 ("CHKG").
.PHONY: images

IMAGE_FLAGS := --compress --freq 38.8 --bootaddr 0

define signed_off_design
	@test -s $(PNR)/report.json || { echo "no signed-off routed design: $(PNR)/report.json is missing (make pnr SEED=$(SEED))"; exit 1; }
	@test -s $(PNR)/chilkoot.config || { echo "no routed configuration: $(PNR)/chilkoot.config is missing"; exit 1; }
endef

images: $(PNR)/field.bit $(PNR)/golden.bit $(PNR)/boot.bin

$(PNR)/field.bit: FORCE
	$(signed_off_design)
	ecppack $(IMAGE_FLAGS) --usercode 1128811334 $(PNR)/chilkoot.config $@

$(PNR)/golden.bit: FORCE
	$(signed_off_design)
	ecppack $(IMAGE_FLAGS) --usercode 1128811335 $(PNR)/chilkoot.config $@

# The jump command of the boot sector comes from Project Trellis' multi-boot assembler, which
# wants a second primary image; it is placed after the golden one and nothing of it is kept but
# the flash's last page, which the script checks for a jump to the golden image.
$(PNR)/boot.bin: $(PNR)/field.bit $(PNR)/golden.bit scripts/boot_sector.py
	ecpmulti --flashsize 128 --input $(PNR)/field.bit --input $(PNR)/field.bit --address 0xC00000 \
	  --golden $(PNR)/golden.bit --goldenaddr 0x800000 --output $(PNR)/multiboot.bin > $(PNR)/ecpmulti.log 2>&1 \
	  || { tail -5 $(PNR)/ecpmulti.log; exit 1; }
	$(PYTHON) scripts/boot_sector.py --golden 0x800000 $(PNR)/multiboot.bin $@
