# Context engine unit testbench (Verilator): make test
BUILD  ?= ../../../build/engine/unit
RTL    := ../../../rtl
ENGINE ?= $(RTL)/engine/ctx_engine.v
SOURCES := ctx_engine_tb.v $(ENGINE) $(RTL)/engine/ctx_arbiter.v $(RTL)/engine/ctx_ram.v \
           $(RTL)/engine/ctx_syndrome.v $(RTL)/engine/ctx_correct.v \
           $(RTL)/common/secded72_enc.v $(RTL)/common/secded72_dec.v $(RTL)/mgmt/mgmt_inject.v

test:
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$(RTL)/common \
	  --top-module ctx_engine_tb -Mdir $(BUILD)/obj $(SOURCES) -o ctx_engine_tb > $(BUILD)/build.log 2>&1 || \
	  { tail -20 $(BUILD)/build.log; echo "0 passed, 1 failed"; exit 1; }
	$(BUILD)/obj/ctx_engine_tb > $(BUILD)/run.log 2>&1; \
	  grep -v '^- ' $(BUILD)/run.log; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/run.log | tail -1 | grep -q ' 0 failed$$'

.PHONY: test
