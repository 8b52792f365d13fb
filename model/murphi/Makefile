# Murphi models of the pool protocol, checked with rumur

BUILD ?= ../../build/model_murphi
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering --pack-state off
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := pool_messages pool_pipeline

# The pipeline model has no liveness property, because rumur's liveness pass
# on its 42 million states runs far past the time limit. A deadlock there
# shows up as a stuttering state, since the clock rule always fires.
.PHONY: all broken clean
all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/broken_%.c: $(BUILD)/broken_%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only on rumur's own "No error found." line and a zero exit.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@echo "checking $* (limit $(TIME_LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E '^\s+[0-9]+ states' $(BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, time-out after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -A3 'error trace for' $(BUILD)/$*.log | head -4; \
	  grep 'not hit' $(BUILD)/$*.log; \
	  echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: pass in $$((end - start)) s"; \
	touch $@

# Each broken copy of the message model must fail with its own message.
BROKEN := PUBLISH_AFTER_WRITE RETIRE_FRAME_TAG

broken: $(BROKEN:%=$(BUILD)/broken_%.fail)

$(BUILD)/broken_%.m: pool_messages.m | $(BUILD)
	sed 's/^  $* : 1;/  $* : 0;/' $< > $@
	grep -q '^  $* : 0;' $@

$(BUILD)/broken_PUBLISH_AFTER_WRITE.fail: EXPECT := valid descriptor points at its complete tile
$(BUILD)/broken_RETIRE_FRAME_TAG.fail: EXPECT := deadlock

$(BUILD)/broken_%.fail: $(BUILD)/broken_%.verifier
	@rm -f $@
	@timeout $(TIME_LIMIT) $< > $(BUILD)/broken_$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "broken $*: FAIL, no error found"; exit 1; fi; \
	grep -A2 'error trace for' $(BUILD)/broken_$*.log | tail -1; \
	if ! grep -A2 'error trace for' $(BUILD)/broken_$*.log | grep -q '$(EXPECT)'; then \
	  echo "broken $*: FAIL, wrong error"; exit 1; fi; \
	echo "broken $*: fails as expected"; \
	touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
