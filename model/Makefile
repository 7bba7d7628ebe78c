BUILD ?= $(CURDIR)/../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS = -O2 -mcx16 -pthread
THREADS = 4
TIME_LIMIT = 300

MODELS = messages bank_pipeline

# Each rule, turned off, must give a counterexample
MESSAGES_RULES = RULE_CONTEXT_CREDIT RULE_LOAD_COMPLETION RULE_ORDERED_ERROR_COMPLETION \
  RULE_MARK_ONLY_COMMAND_END RULE_CREDITS_SURVIVE_AXI_RESET RULE_MARK_LOST_BURSTS \
  RULE_LOAD_CLEARS_BITMAP RULE_MARK_AT_HEAD
PIPELINE_RULES = RULE_WRITE_QUEUE RULE_FORWARD_WRITEBACK RULE_LOCK_FROM_READ \
  RULE_RETIRE_AT_TAKE

COUNTEREXAMPLES = $(MESSAGES_RULES:%=$(BUILD)/messages-%.trace) \
  $(PIPELINE_RULES:%=$(BUILD)/bank_pipeline-%.trace)

.PHONY: all counterexamples clean tools
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.result)

counterexamples: $(COUNTEREXAMPLES)

tools:
	command -v $(RUMUR) >/dev/null || apt-get install -y rumur

$(BUILD):
	mkdir -p $@

# The message model ends every run in a quiescent state that loops on
# itself, so only a state with no move at all is a deadlock there.
$(BUILD)/messages%: DEADLOCK = stuck
$(BUILD)/bank_pipeline%: DEADLOCK = stuttering

# VERIFIERS

$(BUILD)/%.c: %.m | $(BUILD) tools
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK) --output $@ $<

# One thread keeps the search breadth first, so each trace is a shortest one
$(BUILD)/%.c: $(BUILD)/%.m | tools
	$(RUMUR) --quiet --threads 1 --deadlock-detection $(DEADLOCK) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# CHECKED MODELS

$(BUILD)/%.result: $(BUILD)/%.verifier
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v '^	 thread' $(BUILD)/$*.log | grep -A3 'error trace for\|^Status' | grep -v '^--$$'; \
	if [ $$status -eq 124 ]; then echo "$*: not finished in $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: failed, full trace in $(BUILD)/$*.log"; exit 1; fi; \
	echo "$*: $$(grep 'states, ' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//; s/\.$$//'), $$((end - start)) s wall" | tee $@

# COUNTEREXAMPLES

$(BUILD)/messages-%.m: messages.m | $(BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(BUILD)/bank_pipeline-%.m: bank_pipeline.m | $(BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(BUILD)/%.trace: $(BUILD)/%.verifier
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'error trace for' $(BUILD)/$*.log; then \
	  echo "$*: no counterexample"; exit 1; fi; \
	grep -v '^	 thread' $(BUILD)/$*.log | sed -n '/error trace for/,/^End of the error trace/p' \
	  | grep -v '^$$' | grep -v '^[a-zA-Z].*:.*[^.]$$' | grep -v '^----' > $@; \
	echo "$*:"; sed 's/^/    /' $@

clean:
	rm -rf $(BUILD)
