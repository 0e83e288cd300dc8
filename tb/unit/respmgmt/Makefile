# Unit tests of the response builder and the management block
ROOT := $(abspath ../../..)
OUT  ?= $(ROOT)/build/respmgmt/unit
RTL  ?= $(ROOT)/rtl

COMMON   = $(RTL)/common/sync_bit.v $(RTL)/common/crc32_update.v
RESP_RTL = $(wildcard $(RTL)/resp/*.v)
MGMT_RTL = $(RTL)/mgmt/mgmt_handshake.v $(RTL)/mgmt/mgmt_spi.v $(RTL)/mgmt/mgmt_mdio.v \
           $(RTL)/mgmt/mgmt_ram.v $(RTL)/mgmt/mgmt_regs.v $(RTL)/mgmt/mgmt_core.v \
           $(RTL)/mgmt/mgmt_stats.v $(RTL)/mgmt/mgmt_inject.v $(RTL)/mgmt/mgmt.v

IVERILOG = iverilog -g2005 -Wall -Wno-timescale

.PHONY: test lint resp mgmt mutants clean

# Every step leaves a log with an "N passed, M failed" line. A log without
# one counts as a failure, so a missing tool or a crash never passes.
test:
	@mkdir -p $(OUT)
	@rm -f $(OUT)/*.log
	-@$(MAKE) --no-print-directory lint > $(OUT)/lint.log 2>&1
	-@$(MAKE) --no-print-directory resp > $(OUT)/resp.log 2>&1
	-@$(MAKE) --no-print-directory mgmt > $(OUT)/mgmt.log 2>&1
	@python3 summary.py $(OUT)/lint.log $(OUT)/resp.log $(OUT)/mgmt.log

lint:
	verilator --lint-only -Wall $(RTL)/common/crc32_update.v $(RESP_RTL) --top-module resp_builder
	verilator --lint-only -Wall $(RTL)/common/sync_bit.v $(MGMT_RTL) --top-module mgmt
	@echo "lint: 2 passed, 0 failed"

resp:
	$(IVERILOG) -o $(OUT)/resp.vvp tb_resp_builder.v $(RESP_RTL) $(COMMON)
	cd $(OUT) && vvp -n resp.vvp
	python3 check_frames.py $(OUT)/resp_frames.hex

mgmt:
	$(IVERILOG) -o $(OUT)/mgmt.vvp tb_mgmt.v $(MGMT_RTL) $(COMMON)
	cd $(OUT) && vvp -n mgmt.vvp

# Planted faults, each of which the tests above must catch
mutants:
	@mkdir -p $(OUT)
	python3 mutants.py $(OUT)/mutants

clean:
	rm -rf $(OUT)
