# Unit testbench of the pool's store path with an armed fault: make test
BUILD ?= ../../../build/unit-pool
RTL   := ../../../rtl
POOL  ?= $(RTL)/queue/queue_pool.v

# A bench that does not build or stops early prints no count line and fails.
test:
	mkdir -p $(BUILD)
	iverilog -g2005 -I$(RTL)/common -o $(BUILD)/pool_tb pool_tb.v $(POOL) \
	  $(RTL)/common/secded72_enc.v $(RTL)/common/secded72_dec.v > $(BUILD)/build.log 2>&1 || \
	  { cat $(BUILD)/build.log; echo "0 passed, 1 failed"; exit 1; }
	vvp -n $(BUILD)/pool_tb | tee $(BUILD)/run.log
	grep -E '^[0-9]+ passed, 0 failed$$' $(BUILD)/run.log > /dev/null

.PHONY: test
