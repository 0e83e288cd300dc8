BUILD ?= ../../../build/unit-common
RTL   := ../../../rtl/common

test:
	mkdir -p $(BUILD)
	iverilog -g2005 -I$(RTL) -o $(BUILD)/common_tb common_tb.v $(RTL)/crc32_update.v $(RTL)/secded72_enc.v $(RTL)/secded72_dec.v
	vvp -n $(BUILD)/common_tb
	iverilog -g2005 -o $(BUILD)/fifo_tb fifo_tb.v $(RTL)/async_fifo.v $(RTL)/fifo_reset.v $(RTL)/reset_sync.v $(RTL)/sync_bit.v
	vvp -n $(BUILD)/fifo_tb

.PHONY: test
