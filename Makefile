# piestewan-nvmeof build and test targets
BUILD ?= build
SHELL := /bin/bash
export TMPDIR := /tmp

RTL_DIRS := rtl/common rtl/mac rtl/parser rtl/engine rtl/queue rtl/link rtl/resp rtl/mgmt rtl/top
RTL := $(foreach d,$(RTL_DIRS),$(wildcard $(d)/*.v))
MODELS := $(wildcard tb/models/*.v)
SEEDS ?= 1 2 3 4

.PHONY: all lint cdc-check delayf-trial unit enginebench txdelay xcheck refmodel-test tb synth pack pinout-check mutants ci model full pnr hold-case growth growth-selfcheck results ooc-backend ooc-parser clean

all: ci

# static checks
lint:
	verilator --lint-only -Wall --timescale 1ns/1ps -Irtl/common --top-module nvmeof_top flow/lint.vlt $(RTL) $(MODELS)

cdc-check:
	python3 scripts/check_cdc.py --build $(BUILD)/cdc
	python3 scripts/check_cdc.py --planted tests/cases/cdc --build $(BUILD)/cdc-planted

pinout-check:
	python3 scripts/check_pinout.py constraints/nvmeof.lpf
	python3 scripts/check_pinout.py --planted tests/cases/pinout

# DELAYF on link receive pins with fabric-driven control, and a tied-off copy that must fail
delayf-trial:
	flow/delayf_trial.sh $(BUILD)/delayf-trial
	! flow/delayf_trial.sh $(BUILD)/delayf-tied tied

# unit tests of each block, one target a block so that CI can run them side by side
UNITS := $(sort $(notdir $(patsubst %/,%,$(dir $(wildcard tb/unit/*/Makefile)))))

unit: $(addprefix unit-,$(UNITS))

unit-%:
	$(MAKE) -C tb/unit/$* test

refmodel-test:
	$(MAKE) -C model/ref test

# context engine testbench
enginebench:
	$(MAKE) -C tb/engine run

# builder and transmit path, CNP delay to the pins, outside CI
txdelay:
	$(MAKE) -C tb/txdelay run

# top-level testbench, short run
TB_JOBS ?= 2

tb:
	$(MAKE) -C tb/top run JOBS=$(TB_JOBS)

# four-state run of the top level after reset (Icarus)
xcheck:
	$(MAKE) -C tb/xcheck run

# synthesis and packing
synth: $(BUILD)/top/nvmeof.json

$(BUILD)/top/nvmeof.json: $(RTL) flow/synth.sh
	flow/synth.sh $(BUILD)/top

pack: synth
	flow/pack.sh $(BUILD)/top

# Per-unit growth of parser, engine and builder over a reference commit,
# each synthesized alone, outside CI. GROWTH_NEW names a commit to compare
# instead of the working tree.
GROWTH_REF ?= 906e3d1
GROWTH_NEW ?=

growth:
	python3 scripts/growth.py --ref $(GROWTH_REF) $(if $(GROWTH_NEW),--new $(GROWTH_NEW)) --build $(BUILD)/growth

# The judge must pass counts just under the limit and fail each planted
# growth on its own unit alone.
GROWTH_CASES := tests/cases/growth

growth-selfcheck:
	@mkdir -p $(BUILD)/growth-selfcheck
	python3 scripts/growth.py --ref-counts $(GROWTH_CASES)/reference --new-counts $(GROWTH_CASES)/within_limit
	for planted in parser_cells_11_percent engine_rams_11_percent; do \
	  python3 scripts/growth.py --ref-counts $(GROWTH_CASES)/reference --new-counts $(GROWTH_CASES)/$$planted \
	    > $(BUILD)/growth-selfcheck/$$planted.out; status=$$?; cat $(BUILD)/growth-selfcheck/$$planted.out; \
	  test $$status -eq 1 && grep -q "^growth: 2 passed, 1 failed$$" $(BUILD)/growth-selfcheck/$$planted.out || \
	    { echo "growth-selfcheck: $$planted was not caught"; exit 1; }; \
	done

# planted faults
mutants:
	python3 scripts/mutants.py run --table tests/mutants.tsv --build $(BUILD)/mutants

# whole CI sequence with a closing count
ci:
	python3 scripts/ci_steps.py

netlist-smoke: synth ; $(MAKE) -C tb/netlist run JSON=$(abspath $(BUILD)/top/nvmeof.json)

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi model

# full-size runs, outside CI
# Seed 1 is the committed seed. FLOORPLAN=flow/floorplan.py constrains units to regions.
SEED ?= 1
SEEDS ?= 1 2 3 4
FLOORPLAN ?=

pnr: synth
	FLOORPLAN=$(FLOORPLAN) flow/pnr.sh $(BUILD)/top $(SEED)

hold-case:
	flow/hold_case.sh $(BUILD)/hold-case

# Every seed runs to the end and is summarized even when another fails.
# The full-length bench and the netlist smoke test run beside the seeds.
full: synth hold-case
	for s in $(SEEDS); do FLOORPLAN=$(FLOORPLAN) flow/pnr.sh $(BUILD)/top $$s > $(BUILD)/top/pnr_seed$$s.out 2>&1 & done; \
	  $(MAKE) -C tb/top full JOBS=4 > $(BUILD)/top/bench_full.out 2>&1; bench=$$?; \
	  $(MAKE) netlist-smoke > $(BUILD)/top/netlist_smoke.out 2>&1; smoke=$$?; \
	  wait; cat $(BUILD)/top/bench_full.out $(BUILD)/top/netlist_smoke.out; \
	  python3 scripts/timing_summary.py --hold-case $(BUILD)/hold-case/pnr.log \
	  --markdown $(BUILD)/top/timing_summary.md $(foreach s,$(SEEDS),$(BUILD)/top/seed$(s)); timing=$$?; \
	  echo "timing exit $$timing, full bench exit $$bench, netlist smoke exit $$smoke"; \
	  test $$timing -eq 0 -a $$bench -eq 0 -a $$smoke -eq 0

# Every figure of a release from the committed files: the full-size runs,
# line coverage, the growth table, the protocol models and the engine and
# builder out of context. Each part runs even when an earlier one fails.
OOC_SEEDS := 1 2 3

results:
	$(MAKE) full; full=$$?; \
	  $(MAKE) -C tb/top coverage JOBS=4; coverage=$$?; \
	  $(MAKE) growth; growth=$$?; \
	  $(MAKE) model; model=$$?; \
	  pids=""; for s in $(OOC_SEEDS); do \
	    flow/ooc/engine.sh $(BUILD)/engine/ooc/seed$$s $$s > $(BUILD)/engine_ooc_seed$$s.out 2>&1 & pids="$$pids $$!"; \
	  done; \
	  flow/ooc/resp.sh $(OOC_SEEDS); builder=$$?; \
	  engine=0; for pid in $$pids; do wait $$pid || engine=1; done; \
	  grep -H "Max frequency" $(foreach s,$(OOC_SEEDS),$(BUILD)/engine/ooc/seed$(s)/pnr.log) | tail -n $(words $(OOC_SEEDS)); \
	  echo "full $$full, coverage $$coverage, growth $$growth, model $$model, engine $$engine, builder $$builder"; \
	  test $$full -eq 0 -a $$coverage -eq 0 -a $$growth -eq 0 -a $$model -eq 0 -a $$engine -eq 0 -a $$builder -eq 0

# backend and parser out of context on the same seeds, side by side, outside CI
ooc-backend:
	flow/ooc/backend.sh $(OOC_SEEDS)

ooc-parser:
	pids=""; for s in $(OOC_SEEDS); do flow/ooc/parser.sh $$s > $(BUILD)/parser_ooc_seed$$s.out 2>&1 & pids="$$pids $$!"; done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  for s in $(OOC_SEEDS); do line=$$(grep -h "Max frequency" $(BUILD)/parser/ooc/seed$$s/rx_parser_pnr.log | tail -n 1); \
	    test -n "$$line" || status=1; echo "rx_parser seed $$s: $${line:-no result}"; done; \
	  exit $$status

clean:
	rm -rf $(BUILD)/*
