RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
BUILD ?= ../build/murphi

MODELS := ownership_msg ownership_pipe

# faulty variants: each one must be caught
VARIANTS := msg_bug1 msg_bug2 msg_bug3 msg_bug4 pipe_bug1 pipe_bug2 pipe_bug3 pipe_bug4 pipe_late_frame_go

.PHONY: model models variants clean FORCE
.SECONDARY:

model: models variants

models: $(MODELS:%=$(BUILD)/%.pass)

variants: $(VARIANTS:%=$(BUILD)/%.caught)

$(BUILD):
	mkdir -p $@

$(BUILD)/ownership_%.m: ownership_%.m | $(BUILD)
	cp $< $@

$(BUILD)/msg_bug%.m: ownership_msg.m | $(BUILD)
	sed 's/^  BUG: 0;/  BUG: $*;/' $< > $@

$(BUILD)/pipe_bug%.m: ownership_pipe.m | $(BUILD)
	sed 's/^  BUG: 0;/  BUG: $*;/' $< > $@

$(BUILD)/pipe_late_frame_go.m: ownership_pipe.m | $(BUILD)
	sed 's/^  FRAME_GO_DELAY: 2;/  FRAME_GO_DELAY: 3;/' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: install the Debian package rumur"; exit 1; }
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck $< -o $@

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier FORCE
	@echo "model $*"
	@if ! $< > $(BUILD)/$*.log 2>&1; then tail -60 $(BUILD)/$*.log; echo "model $* FAILED"; exit 1; fi
	@grep -q "No error found" $(BUILD)/$*.log
	@grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -1
	@touch $@

# a variant that passes, or stops for any reason other than a found error, fails the target
$(BUILD)/%.caught: $(BUILD)/%.verifier FORCE
	@echo "variant $*"
	@if $< > $(BUILD)/$*.log 2>&1; then echo "variant $* NOT CAUGHT"; exit 1; fi
	@grep -q "error(s) found" $(BUILD)/$*.log || { tail -20 $(BUILD)/$*.log; echo "variant $* stopped without a counterexample"; exit 1; }
	@grep -A2 "error trace for the error" $(BUILD)/$*.log | tail -1
	@touch $@

FORCE:

clean:
	rm -rf $(BUILD)
