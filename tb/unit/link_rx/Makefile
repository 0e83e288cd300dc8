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

# Each planted bench input must make the check named after it fail.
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

# Planted design faults, each on a copy of one RTL file, and the check that
# must catch it
MUTANTS := ungated aligns_while_moving no_timeout counts_in_scan no_return

ungated_file            := link_rx_word.v
ungated_edit            := s/word_valid \&\& !gate \&\&/word_valid \&\&/;s/word_valid <= aligned \&\& !gate;/word_valid <= aligned;/
ungated_check           := gate
aligns_while_moving_file  := link_rx_word.v
aligns_while_moving_edit  := s/wire realign = hold || /wire realign = /
aligns_while_moving_check := realign_on_move
no_timeout_file         := link_lane_regs.v
no_timeout_edit         := s/snapshot_busy\[l\] \&\& snapshot_timer/snapshot_busy[l] \&\& !snapshot_busy[l] \&\& snapshot_timer/
no_timeout_check        := stale
counts_in_scan_file     := link_rx_test.v
counts_in_scan_edit     := s/ \&\& !scan_busy \&\& all_locked;/ \&\& all_locked;/
counts_in_scan_check    := counts_frozen
no_return_file          := link_rx_test.v
no_return_edit          := s/target <= scan_owns ? scan_tap/target <= scan_owns || scan_done ? scan_tap/
no_return_check         := scan_return

$(BUILD)/mutant_%/link_rx_tb: link_rx_tb.sv $(RTL_SOURCES) $(MODEL_SOURCES)
	mkdir -p $(@D)
	sed -e '$($*_edit)' $(RTL)/link/$($*_file) > $(@D)/$($*_file)
	! cmp -s $(RTL)/link/$($*_file) $(@D)/$($*_file)
	$(VERILATE) -Mdir $(@D)/obj -o ../link_rx_tb link_rx_tb.sv \
	  $(filter-out %/$($*_file),$(RTL_SOURCES)) $(@D)/$($*_file) $(MODEL_SOURCES)

planted: $(BUILD)/link_rx_tb $(foreach m,$(MUTANTS),$(BUILD)/mutant_$(m)/link_rx_tb)
	@caught=0; missed=0; \
	for entry in $(PLANTS) $(foreach m,$(MUTANTS),mutant_$(m):$($(m)_check)); do \
	  plant=$${entry%%:*}; name=$${entry##*:}; binary=$(BUILD)/link_rx_tb; \
	  case $$plant in mutant_*) binary=$(BUILD)/$$plant/link_rx_tb;; esac; \
	  $$binary +plant=$$plant > $(BUILD)/planted_$$plant.log 2>&1; \
	  if grep -q "FAIL $$name:" $(BUILD)/planted_$$plant.log && ! grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/planted_$$plant.log; then \
	    caught=$$((caught + 1)); echo "$$plant: caught by $$name"; \
	  else \
	    missed=$$((missed + 1)); echo "$$plant: NOT caught by $$name"; \
	  fi; \
	done; \
	echo "planted: $$caught caught, $$missed missed"; test $$missed -eq 0
