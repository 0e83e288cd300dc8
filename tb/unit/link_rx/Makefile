# receive link unit testbench (Verilator, timing mode)
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/link_rx/unit
RTL    := $(ROOT)/rtl
MODELS := $(ROOT)/tb/models
JOBS   ?= 3

RTL_SOURCES := $(RTL)/link/link_rx_phy.v $(RTL)/link/link_rx_word.v $(RTL)/link/link_rx_test.v \
               $(RTL)/link/link_rx_delay.v $(RTL)/link/link_rx_prbs.v $(RTL)/link/link_lane_regs.v \
               $(RTL)/common/sync_bit.v $(RTL)/common/reset_sync.v $(RTL)/common/async_fifo.v \
               $(RTL)/common/fifo_reset.v
MODEL_SOURCES := $(MODELS)/ECLKSYNCB.v $(MODELS)/CLKDIVF.v $(MODELS)/IDDRX2F.v $(MODELS)/DELAYF.v

VERILATE = verilator --binary --timing -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -I$(RTL)/common \
           --top-module link_rx_tb

# Each planted input must make exactly the check named after it fail.
PLANTS := stuck_lane:lock noise:zero_errors double_error:one_error short_saturation:error_saturation \
          no_word_preset:word_saturation skew_shift:scan_map move_while_up:no_move_while_up \
          no_reload:reload clock_running:stale

.PHONY: test planted

test: $(BUILD)/link_rx_tb
	$(BUILD)/link_rx_tb > $(BUILD)/link_rx_tb.log 2>&1; status=$$?; cat $(BUILD)/link_rx_tb.log; \
	  test $$status -eq 0 && grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/link_rx_tb.log

$(BUILD)/link_rx_tb: link_rx_tb.sv $(RTL_SOURCES) $(MODEL_SOURCES)
	mkdir -p $(BUILD)
	$(VERILATE) -Mdir $(BUILD)/obj -o ../link_rx_tb link_rx_tb.sv $(RTL_SOURCES) $(MODEL_SOURCES)

# The gate check runs on a copy of the word aligner whose FIFO write ignores
# the gate.
$(BUILD)/ungated/link_rx_tb: link_rx_tb.sv $(RTL_SOURCES) $(MODEL_SOURCES)
	mkdir -p $(BUILD)/ungated
	sed -e 's/assign fifo_write = word_valid \&\& !gate \&\&/assign fifo_write = word_valid \&\&/' \
	    -e 's/word_valid <= aligned \&\& !gate;/word_valid <= aligned;/' \
	    $(RTL)/link/link_rx_word.v > $(BUILD)/ungated/link_rx_word.v
	! cmp -s $(RTL)/link/link_rx_word.v $(BUILD)/ungated/link_rx_word.v
	$(VERILATE) -Mdir $(BUILD)/ungated/obj -o ../link_rx_tb link_rx_tb.sv \
	  $(filter-out %/link_rx_word.v,$(RTL_SOURCES)) $(BUILD)/ungated/link_rx_word.v $(MODEL_SOURCES)

planted: $(BUILD)/link_rx_tb $(BUILD)/ungated/link_rx_tb
	@caught=0; missed=0; \
	for entry in $(PLANTS) ungated:gate; do \
	  plant=$${entry%%:*}; name=$${entry##*:}; binary=$(BUILD)/link_rx_tb; \
	  test $$plant = ungated && binary=$(BUILD)/ungated/link_rx_tb; \
	  $$binary +plant=$$plant > $(BUILD)/planted_$$plant.log 2>&1; \
	  if grep -q "FAIL $$name:" $(BUILD)/planted_$$plant.log && ! grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/planted_$$plant.log; then \
	    caught=$$((caught + 1)); echo "$$plant: caught by $$name"; \
	  else \
	    missed=$$((missed + 1)); echo "$$plant: NOT caught by $$name"; \
	  fi; \
	done; \
	echo "planted: $$caught caught, $$missed missed"; test $$missed -eq 0
