# Top-level Verilator testbench with the reference model in the loop
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/topbench
SHELL := /bin/bash
export TMPDIR := /tmp

RTL_DIRS := rtl/common rtl/mac rtl/parser rtl/engine rtl/queue rtl/link rtl/resp rtl/mgmt rtl/top
RTL := $(foreach d,$(RTL_DIRS),$(wildcard $(ROOT)/$(d)/*.v))
MODELS := $(wildcard $(ROOT)/tb/models/*.v)
SOURCES := $(abspath main.cpp sim.cpp rgmii.cpp controller.cpp spi.cpp bench.cpp cases.cpp responses.cpp cnp.cpp cases_traffic.cpp cases_table.cpp cases_ecn.cpp cases_reset.cpp cases_pool.cpp cases_lane.cpp cases_inject.cpp mdio_phy.cpp)
HEADERS := $(wildcard *.h)
REFMODEL := $(BUILD)/refmodel/librefmodel.a
JOBS ?= 2

VERILATOR_FLAGS := --cc --exe --build --timing -j $(JOBS) --top-module nvmeof_top --pins-inout-enables \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O3 -I$(ROOT)/rtl/common \
  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/ref" -LDFLAGS "$(REFMODEL)" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1"

BINARY := $(BUILD)/obj/Vnvmeof_top
COVERAGE_BINARY := $(BUILD)/obj_coverage/Vnvmeof_top
TRACE_BINARY := $(BUILD)/obj_trace/Vnvmeof_top

CASES := $(sort $(wildcard $(ROOT)/tests/cases/top/*.case))
FULL_CASES := $(sort $(wildcard $(ROOT)/tests/cases/top/full/*.case))

.PHONY: all run full coverage trace clean

all: $(BINARY)

$(REFMODEL): $(wildcard $(ROOT)/model/ref/*.cpp $(ROOT)/model/ref/*.h)
	$(MAKE) -C $(ROOT)/model/ref lib BUILD=$(BUILD)/refmodel

$(BINARY): $(RTL) $(MODELS) $(SOURCES) $(HEADERS) top.vlt $(REFMODEL)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj top.vlt $(RTL) $(MODELS) $(SOURCES)

$(COVERAGE_BINARY): $(RTL) $(MODELS) $(SOURCES) $(HEADERS) top.vlt $(REFMODEL)
	verilator $(VERILATOR_FLAGS) --coverage-line --Mdir $(BUILD)/obj_coverage top.vlt $(RTL) $(MODELS) $(SOURCES)

# waveform build for debugging, run with --trace file.fst
trace: $(TRACE_BINARY)

$(TRACE_BINARY): $(RTL) $(MODELS) $(SOURCES) $(HEADERS) top.vlt $(REFMODEL)
	verilator $(VERILATOR_FLAGS) --trace --Mdir $(BUILD)/obj_trace top.vlt $(RTL) $(MODELS) $(SOURCES)

# short CI run: every case once, fixed seed
run: $(BINARY)
	python3 run_cases.py --binary $(BINARY) --jobs $(JOBS) --timeout 900 $(CASES)

# full-rate runs, outside CI
full: $(BINARY)
	python3 run_cases.py --binary $(BINARY) --jobs $(JOBS) --timeout 14400 $(FULL_CASES)

# Coverage is reported even when a case fails, and the target fails if
# either the cases or the coverage bar do
coverage: $(COVERAGE_BINARY)
	rm -rf $(BUILD)/coverage
	python3 run_cases.py --binary $(COVERAGE_BINARY) --jobs $(JOBS) --timeout 1800 \
	  --coverage-dir $(BUILD)/coverage $(CASES); cases=$$?; \
	python3 line_coverage.py --root $(ROOT) $(BUILD)/coverage/*.dat; bar=$$?; \
	test $$cases -eq 0 -a $$bar -eq 0

clean:
	rm -rf $(BUILD)/obj $(BUILD)/obj_coverage $(BUILD)/coverage $(BUILD)/refmodel
