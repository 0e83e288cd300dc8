# Smoke test of the synthesized netlist under Verilator with the ECP5 cell models
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/netlist
SHELL := /bin/bash
export TMPDIR := /tmp

CELLS := $(shell yosys-config --datdir)
JSON := $(ROOT)/build/top/nvmeof.json
TOP := $(ROOT)/tb/top
MODELS := $(wildcard $(ROOT)/tb/models/*.v) $(abspath DP16KD.v bram_core.v)
SOURCES := $(abspath smoke.cpp) $(TOP)/sim.cpp $(TOP)/rgmii.cpp $(TOP)/controller.cpp $(TOP)/spi.cpp
HEADERS := $(wildcard $(TOP)/*.h)
REFMODEL := $(BUILD)/refmodel/librefmodel.a
JOBS ?= 2

# The yosys cell libraries are read from where they are installed. NO_INCLUDES
# leaves out the Diamond wrapper cells, which the netlist does not use, and
# simcells.v gives the tristate buffer of the MDIO pin. The netlist comes out
# as about 200 MB of C++, so the fast code is compiled at -O1 and split into
# groups to keep the build near ten minutes on two cores.
VERILATOR_FLAGS := --cc --exe --build --timing -j $(JOBS) --top-module nvmeof_top \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+NO_INCLUDES \
  -I$(CURDIR) $(CELLS)/ecp5/common_sim.vh $(CELLS)/ecp5/ccu2c_sim.vh $(CELLS)/simcells.v \
  -CFLAGS "-std=c++17 -I$(ROOT)/model/ref -I$(TOP)" -LDFLAGS "$(REFMODEL)" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" --output-groups 24

NETLIST := $(BUILD)/nvmeof_netlist.v
BINARY := $(BUILD)/obj/Vnvmeof_top
PLANTED_NETLIST := $(BUILD)/plant/nvmeof_netlist.v
PLANTED_BINARY := $(BUILD)/plant/obj/Vnvmeof_top

.PHONY: run plant clean FORCE

# synthesis stays with the root Makefile, which knows when it is stale
$(JSON): FORCE
	$(MAKE) -C $(ROOT) synth BUILD=$(patsubst %/top/nvmeof.json,%,$(JSON))

# the production netlist, written out as Verilog in a run of its own
$(NETLIST): $(JSON)
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/write_verilog.log -p "read_json $(JSON); write_verilog -noattr $@"

$(REFMODEL): $(wildcard $(ROOT)/model/ref/*.cpp $(ROOT)/model/ref/*.h)
	$(MAKE) -C $(ROOT)/model/ref lib BUILD=$(BUILD)/refmodel

$(BINARY): $(NETLIST) $(MODELS) $(SOURCES) $(HEADERS) $(REFMODEL)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj $(NETLIST) $(MODELS) $(SOURCES)

run: $(BINARY)
	set -o pipefail; timeout 3600 $(BINARY) | tee $(BUILD)/smoke.log

# The same netlist with the truth table of one LUT inverted, which the
# smoke test must fail
$(PLANTED_NETLIST): $(NETLIST) plant.py
	@mkdir -p $(dir $@)
	python3 plant.py $(NETLIST) $@

$(PLANTED_BINARY): $(PLANTED_NETLIST) $(MODELS) $(SOURCES) $(HEADERS) $(REFMODEL)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/plant/obj $(PLANTED_NETLIST) $(MODELS) $(SOURCES)

plant: $(PLANTED_BINARY)
	timeout 3600 $(PLANTED_BINARY) | tee $(BUILD)/plant/smoke.log; \
	if grep -q "^FAIL" $(BUILD)/plant/smoke.log; then echo "planted netlist caught: 1 passed, 0 failed"; \
	else echo "planted netlist not caught: 0 passed, 1 failed"; exit 1; fi

clean:
	rm -rf $(BUILD)
