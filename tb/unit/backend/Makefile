# backend unit testbench (Verilator, timing mode)
BUILD  ?= ../../../build/backend/unit
RTL    := ../../../rtl
MODELS := ../../models

RTL_SOURCES := $(RTL)/queue/backend.v $(RTL)/queue/backend_core.v $(RTL)/queue/queue_list.v \
               $(RTL)/queue/queue_pool.v $(RTL)/link/link_core.v $(RTL)/link/link_crc8.v $(RTL)/link/link_crc_step.v \
               $(RTL)/link/link_tx_phy.v $(RTL)/link/link_tx_word.v $(RTL)/link/link_rx_phy.v \
               $(RTL)/link/link_rx_word.v $(RTL)/link/link_rx_test.v $(RTL)/link/link_rx_delay.v \
               $(RTL)/link/link_rx_prbs.v $(RTL)/link/link_lane_regs.v $(RTL)/common/sync_bit.v $(RTL)/common/reset_sync.v \
               $(RTL)/common/async_fifo.v $(RTL)/common/fifo_reset.v $(RTL)/common/crc32_update.v \
               $(RTL)/common/secded72_enc.v $(RTL)/common/secded72_dec.v
MODEL_SOURCES := $(MODELS)/ECLKSYNCB.v $(MODELS)/CLKDIVF.v $(MODELS)/ODDRX2F.v $(MODELS)/IDDRX2F.v \
                 $(MODELS)/DELAYF.v

# With this define the bench drives the receive side's PRBS lock from a
# stand-in instead of the receive checkers.
BENCH_DEFINES ?= +define+RX_PRBS_STANDIN

# An engine that admits past the room, planted once for a queue and once for
# a link, must stop the bench at the pool assertion.
test: $(BUILD)/backend_tb
	$(BUILD)/backend_tb | tee $(BUILD)/backend_tb.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/backend_tb.log
	for plant in queue link; do \
	  if $(BUILD)/backend_tb +plant=$$plant > $(BUILD)/plant_$$plant.log 2>&1; then \
	    echo "planted $$plant overflow: the bench ran to its end"; exit 1; fi; \
	  grep "^ASSERTION pool_room: $$plant " $(BUILD)/plant_$$plant.log || \
	    { echo "planted $$plant overflow: no pool_room assertion"; exit 1; }; \
	done

$(BUILD)/backend_tb: backend_tb.sv link_controller.sv $(RTL_SOURCES) $(MODEL_SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -O2 --output-split-cfuncs 0 --output-split 0 -Wno-fatal -Wno-lint -Wno-style -I$(RTL)/common \
	  $(BENCH_DEFINES) \
	  --top-module backend_tb -Mdir $(BUILD)/obj -o ../backend_tb \
	  backend_tb.sv link_controller.sv $(RTL_SOURCES) $(MODEL_SOURCES)

# RTL lint against the synthesis tool's own primitive declarations
YOSYS_SHARE ?= $(shell yosys-config --datdir)

lint:
	verilator --lint-only -Wall -I$(RTL)/common --top-module backend \
	  primitives.vlt $(RTL_SOURCES) $(YOSYS_SHARE)/ecp5/cells_bb.v
	mkdir -p $(BUILD)
	iverilog -g2005 -I$(RTL)/common -s backend -o $(BUILD)/backend_elab $(RTL_SOURCES) $(MODEL_SOURCES)

.PHONY: test lint
