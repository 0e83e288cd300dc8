# Link and context pipeline models, checked with rumur

BUILD ?= ../../build/models
CC ?= cc
CFLAGS = -O2 -mcx16
RUN = timeout 300

.PHONY: model clean
.SECONDARY:

MODELS = link link_no_resume link_no_gate context context_depth2 context_cnp context_cnp_no_pending

model: $(addprefix $(BUILD)/,$(MODELS))
	$(RUN) $(BUILD)/link > $(BUILD)/link.log 2>&1
	grep -q 'No error found' $(BUILD)/link.log
	grep -A2 'State Space Explored' $(BUILD)/link.log

	! $(RUN) $(BUILD)/link_no_resume > $(BUILD)/link_no_resume.log 2>&1
	grep -q 'unit delivered twice' $(BUILD)/link_no_resume.log

	! $(RUN) $(BUILD)/link_no_gate > $(BUILD)/link_no_gate.log 2>&1
	grep -q 'TRAIN_BASE ahead of the controller' $(BUILD)/link_no_gate.log
	grep -q 'PRBS word taken as TRAIN_RESUME' $(BUILD)/link_no_gate.log

	$(RUN) $(BUILD)/context > $(BUILD)/context.log 2>&1
	grep -q 'No error found' $(BUILD)/context.log
	grep -A2 'State Space Explored' $(BUILD)/context.log

	! $(RUN) $(BUILD)/context_depth2 > $(BUILD)/context_depth2.log 2>&1
	grep -q 'differs from the one-at-a-time model' $(BUILD)/context_depth2.log

	$(RUN) $(BUILD)/context_cnp > $(BUILD)/context_cnp.log 2>&1
	grep -q 'No error found' $(BUILD)/context_cnp.log
	grep -A2 'State Space Explored' $(BUILD)/context_cnp.log

	! $(RUN) $(BUILD)/context_cnp_no_pending > $(BUILD)/context_cnp_no_pending.log 2>&1
	grep -q 'claim pushes only on the port that the CNP word names' $(BUILD)/context_cnp_no_pending.log
	@echo "model checks: all seven runs ended as expected"

# variants
$(BUILD)/link.m: link.m | $(BUILD)
	cp $< $@

$(BUILD)/link_no_resume.m: link.m | $(BUILD)
	sed 's/^  USE_RESUME: true;/  USE_RESUME: false;/' $< > $@
	grep -q '^  USE_RESUME: false;' $@

$(BUILD)/link_no_gate.m: link.m | $(BUILD)
	sed 's/^  GATE_RECEIVE: true;/  GATE_RECEIVE: false;/' $< > $@
	grep -q '^  GATE_RECEIVE: false;' $@

$(BUILD)/context.m: context.m | $(BUILD)
	cp $< $@

$(BUILD)/context_depth2.m: context.m | $(BUILD)
	sed 's/^  HISTORY_DEPTH: 3;/  HISTORY_DEPTH: 2;/' $< > $@
	grep -q '^  HISTORY_DEPTH: 2;' $@

# CNP words on, with one PSN a request and no masked write or read, in five slots
CNP_MENU = -e 's/^  SLOTS: 6;/  SLOTS: 5;/' -e 's/^  CNP_RULES: false;/  CNP_RULES: true;/' \
           -e 's/^  ALL_PSNS: true;/  ALL_PSNS: false;/' -e 's/^  FIELD_EDITS: true;/  FIELD_EDITS: false;/'

$(BUILD)/context_cnp.m: context.m | $(BUILD)
	sed $(CNP_MENU) $< > $@
	test $$(grep -c -e '^  SLOTS: 5;' -e '^  CNP_RULES: true;' -e '^  ALL_PSNS: false;' -e '^  FIELD_EDITS: false;' $@) = 4

$(BUILD)/context_cnp_no_pending.m: context.m | $(BUILD)
	sed $(CNP_MENU) -e 's/^  PENDING_CHECK: true;/  PENDING_CHECK: false;/' $< > $@
	test $$(grep -c -e '^  SLOTS: 5;' -e '^  CNP_RULES: true;' -e '^  ALL_PSNS: false;' -e '^  FIELD_EDITS: false;' -e '^  PENDING_CHECK: false;' $@) = 5

# verifiers
# The expected failures run on one thread, so the search is breadth first and
# the trace is a shortest one.
$(BUILD)/link.c $(BUILD)/link_no_resume.c $(BUILD)/link_no_gate.c: DEADLOCK = stuck
$(BUILD)/context.c $(BUILD)/context_depth2.c: DEADLOCK = off
$(BUILD)/context_cnp.c $(BUILD)/context_cnp_no_pending.c: DEADLOCK = off
$(BUILD)/link.c: THREADS = 2
$(BUILD)/context.c $(BUILD)/context_cnp.c: THREADS = 3
$(BUILD)/link_no_resume.c $(BUILD)/link_no_gate.c $(BUILD)/context_depth2.c $(BUILD)/context_cnp_no_pending.c: THREADS = 1

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.log
	rm -f $(addprefix $(BUILD)/,$(MODELS))
